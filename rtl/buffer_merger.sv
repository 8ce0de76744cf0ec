module buffer_merger
  import pi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        epoch_rst,

  input  logic        credit_valid,
  output logic        credit_ready,
  input  logic [2:0]  credit_count,
  input  logic [15:0] credit_tag [4],
  input  logic [7:0]  credit_frames [4],
  input  logic [7:0]  credit_epoch,
  input  logic        credit_offered,
  input  logic        locked,
  input  logic        restart_active,
  input  logic [7:0]  current_epoch,
  output logic        announce_filled,

  input  logic        queue_available,
  input  logic [5:0]  queue_head,
  input  logic        queue_head_record,
  input  logic [63:0] queue_head_copy,
  input  logic        queue_head_parity,
  output logic        queue_pop,
  input  logic [2:0]  slot_lane [BUFFER_SLOTS],
  output logic [3:0]  record_read_address,
  input  logic [71:0] record_read_word,
  output logic        record_release,
  output logic [3:0]  table_read_slot,
  input  logic [71:0] status_read_word,
  input  logic [71:0] pi_read_word,
  output logic        buffer_read_load,
  output logic        buffer_read_enable,
  output logic [12:0] buffer_read_address,
  input  logic [71:0] bank_read_data [4],
  output logic        slot_release,
  output logic [3:0]  slot_release_index,

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic        tx_last,

  output logic        ev_buffer_corrected,
  output logic        ev_buffer_uncorrectable,
  output logic        ev_sector_sent,
  output logic        ev_sector_failed,
  output logic        ev_app_tag_mismatch,
  output logic        ev_extent_end,
  output logic        ev_extent_error,
  input  logic        lane_drop_valid,
  input  logic [2:0]  lane_drop_lane,
  output logic        log_valid,
  output logic [35:0] log_entry
);

  localparam int STATUS_PERIOD = 16384;
  localparam int OUTPUT_DEPTH  = 32;

  // error log entry types, not yet in pi_pkg
  localparam logic [3:0] LOG_SECTOR    = 4'd1;
  localparam logic [3:0] LOG_EXTENT    = 4'd2;
  localparam logic [3:0] LOG_BUFFER    = 4'd3;
  localparam logic [3:0] LOG_LANE_WORD = 4'd4;

  typedef enum logic [3:0] {
    FETCH_STATUS,
    FETCH_RECORD,
    SECTOR_HEADER,
    SECTOR_DATA,
    SECTOR_PI,
    SECTOR_STATUS,
    RECORD_HEADER,
    RECORD_PAYLOAD,
    CREDIT_HEADER,
    CREDIT_ENTRY,
    LINK_HEADER,
    LINK_PAYLOAD
  } operation_code_t;

  typedef struct packed {
    operation_code_t code;
    logic [1:0]      entry;
    logic            last;
    logic            failed;
    logic [3:0]      slot;
    logic [3:0]      record;
  } operation_t;

  logic running;

  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else running <= 1'b1;

  // control frames waiting
  logic        credit_held;
  logic        credit_taken;
  logic        credit_done;
  logic [2:0]  held_count;
  logic [15:0] held_tag [4];
  logic [7:0]  held_frames [4];
  logic [7:0]  held_epoch;
  logic [13:0] period_count;
  logic        period_end;
  logic        link_pending;
  logic        link_taken;
  logic        restart_was;

  // the ready is registered, as it enables the whole width of the credit slice
  always_ff @(posedge clk or posedge rst)
    if (rst) credit_ready <= 1'b0;
    else credit_ready <= running && !(credit_valid && credit_ready) && (!credit_held || credit_done);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      credit_held <= 1'b0;
      period_count <= '0;
      period_end <= 1'b0;
      link_pending <= 1'b0;
      restart_was <= 1'b0;
    end else begin
      if (credit_valid && credit_ready) credit_held <= 1'b1;
      else if (credit_done) credit_held <= 1'b0;
      period_count <= period_count + 14'd1;
      period_end <= period_count == 14'(STATUS_PERIOD - 2);
      restart_was <= restart_active;
      if (period_end || (restart_active && !restart_was)) link_pending <= 1'b1;
      else if (link_taken) link_pending <= 1'b0;
    end

  always_ff @(posedge clk)
    if (credit_valid && credit_ready) begin
      held_count <= credit_count;
      for (int entry_index = 0; entry_index < 4; entry_index++) begin
        held_tag[entry_index] <= credit_tag[entry_index];
        held_frames[entry_index] <= credit_frames[entry_index];
      end
      held_epoch <= credit_epoch;
    end

  // issue one operation a cycle, the code held one-hot
  logic [11:0]     current;
  logic [11:0]     next_current;
  logic [11:0]     start_current;
  logic            frame_sector;
  operation_code_t code;
  logic            active;
  logic            frame_end;
  logic [1:0]      entry;
  logic [3:0]      entries_left;
  logic [8:0]      data_index;
  logic            data_last;
  logic [3:0]      frame_slot;
  logic            frame_failed;
  (* keep *) logic credit_busy;
  logic [3:0]      record_pointer;
  logic            credit_ok;
  logic            pushes;
  logic            issue;
  logic            start_credit;
  logic            choose_credit;
  logic            choose_link;
  logic            choose_queue;
  logic            next_end;
  operation_t      issue_operation;
  logic            code_data;
  logic            code_entry;
  logic            code_fetch_record;
  logic            code_status;

  assign code_data = current[SECTOR_DATA];
  assign code_entry = current[CREDIT_ENTRY];
  assign code_fetch_record = current[FETCH_RECORD];
  assign code_status = current[SECTOR_STATUS];
  assign issue = active && (!pushes || credit_ok);

  // Every code belongs to one frame type, so the code alone gives the next
  // one. The last data word is flagged when the word before it issues. A
  // sector frame issues exactly 512 data words, so the word count and the
  // flag are back at zero when it ends.
  always_comb begin
    next_current = '0;
    next_current[SECTOR_HEADER] = current[FETCH_STATUS];
    next_current[SECTOR_DATA] = current[SECTOR_HEADER] || (current[SECTOR_DATA] && !data_last);
    next_current[SECTOR_PI] = current[SECTOR_DATA] && data_last;
    next_current[SECTOR_STATUS] = current[SECTOR_PI];
    next_current[RECORD_HEADER] = current[FETCH_RECORD];
    next_current[RECORD_PAYLOAD] = current[RECORD_HEADER];
    next_current[CREDIT_ENTRY] = current[CREDIT_HEADER] || current[CREDIT_ENTRY];
    next_current[LINK_PAYLOAD] = current[LINK_HEADER];
    next_end = current[SECTOR_PI] || current[RECORD_HEADER] || current[LINK_HEADER]
               || (current[CREDIT_HEADER] && !entries_left[1]) || (current[CREDIT_ENTRY] && !entries_left[2]);

    start_current = '0;
    start_current[CREDIT_HEADER] = choose_credit;
    start_current[LINK_HEADER] = choose_link;
    start_current[FETCH_RECORD] = choose_queue && queue_head_record;
    start_current[FETCH_STATUS] = choose_queue && !queue_head_record;

    code = FETCH_STATUS;
    for (int index = 0; index < 12; index++)
      if (current[index]) code = operation_code_t'(code | 4'(index));
  end

  // Control frames go first at every frame boundary. A record at the head
  // also waits until no CREDIT is on its way from the dispatcher, or until
  // five CREDIT frames have left since it reached the head, because the two
  // slices and the held frame can hold no more. So no grant that was offered
  // before an EXTENT_END became visible can follow it.
  logic [2:0] credits_passed;
  logic       credits_full;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      credits_passed <= '0;
      credits_full <= 1'b0;
    end else if (!(queue_available && queue_head_record) || queue_pop) begin
      credits_passed <= '0;
      credits_full <= 1'b0;
    end else if (credit_done && !credits_full) begin
      credits_passed <= credits_passed + 3'd1;
      credits_full <= credits_passed == 3'd4;
    end

  // The frame to start is chosen a cycle ahead from one snapshot of the
  // queue and the credit state, so a record that reaches the head is seen
  // together with the CREDITs on their way at that time. A frame lasts at
  // least three cycles, which is as long as a start takes to show in the
  // snapshot.
  (* keep *) logic control_idle;

  assign credit_busy = (credit_offered || credit_valid || credit_held) && !credits_full;
  assign control_idle = !(credit_held && !credit_taken) && !link_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      choose_credit <= 1'b0;
      choose_link <= 1'b0;
      choose_queue <= 1'b0;
    end else begin
      choose_credit <= running && credit_held && !credit_taken;
      choose_link <= running && !(credit_held && !credit_taken) && link_pending;
      choose_queue <= control_idle && queue_available && !(queue_head_record && credit_busy);
    end

  assign start_credit = !active && choose_credit;
  assign link_taken = !active && choose_link;
  assign queue_pop = !active && choose_queue;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      current <= '0;
      pushes <= 1'b1;
      frame_sector <= 1'b0;
      active <= 1'b0;
      frame_end <= 1'b0;
      entry <= '0;
      entries_left <= '0;
      data_index <= '0;
      data_last <= 1'b0;
      frame_slot <= '0;
      frame_failed <= 1'b0;
      record_pointer <= '0;
      credit_taken <= 1'b0;
    end else begin
      if (!active) begin
        current <= start_current;
        pushes <= !choose_queue;
        entry <= '0;

        // a CREDIT carries one to four entries, one a grant
        entries_left <= {held_count >= 3'd4, held_count >= 3'd3, held_count >= 3'd2, 1'b1};
        frame_end <= 1'b0;
        active <= choose_credit || choose_link || choose_queue;
        frame_sector <= choose_queue && !queue_head_record;
        if (start_credit) credit_taken <= 1'b1;
        if (queue_pop) begin
          frame_failed <= queue_head[4];
          frame_slot <= queue_head[3:0];
        end
      end else if (issue) begin
        if (code_entry) begin
          entry <= entry + 2'd1;
          entries_left <= entries_left >> 1;
        end
        if (code_data) begin
          data_index <= data_index + 9'd1;
          data_last <= data_index == 9'(SECTOR_WORDS - 2);
        end
        if (code_fetch_record) record_pointer <= record_pointer + 4'd1;
        current <= next_current;
        pushes <= 1'b1;
        frame_end <= next_end;
        if (frame_end) begin
          active <= 1'b0;
          frame_sector <= 1'b0;
        end
      end
      if (credit_done) credit_taken <= 1'b0;
    end

  always_comb begin
    issue_operation.code = code;
    issue_operation.entry = entry;
    issue_operation.last = frame_end;
    issue_operation.failed = frame_failed;
    issue_operation.slot = frame_slot;
    issue_operation.record = record_pointer;
  end

  // releases leave registered, as their users only count them
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_release <= 1'b0;
      slot_release <= 1'b0;
      slot_release_index <= '0;
    end else begin
      record_release <= issue && code_fetch_record;
      slot_release <= issue && code_status;
      slot_release_index <= frame_slot;
    end
  // The reads leave registered, so the long wires to the four banks start
  // at a register of their own and the issue logic stays together.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      buffer_read_load <= 1'b0;
      buffer_read_enable <= 1'b0;
    end else begin
      buffer_read_load <= frame_sector;
      buffer_read_enable <= issue && code_data;
    end

  always_ff @(posedge clk) buffer_read_address <= {frame_slot, data_index};

  // read pipeline: read registers, bank copies, EBR array, EBR output register, bank register
  logic        read_valid [5];
  operation_t  read_operation [5];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int stage = 0; stage < 5; stage++) read_valid[stage] <= 1'b0;
    end else begin
      read_valid[0] <= issue;
      for (int stage = 1; stage < 5; stage++) read_valid[stage] <= read_valid[stage - 1];
    end

  always_ff @(posedge clk) begin
    read_operation[0] <= issue_operation;
    for (int stage = 1; stage < 5; stage++) read_operation[stage] <= read_operation[stage - 1];
  end

  // bank select, from the one bank that was read
  logic        bank_valid;
  operation_t  bank_operation;
  logic [71:0] bank_word;
  logic        bank_pi;
  logic        bank_status;
  logic        bank_record;
  operation_t  read_last;

  assign read_last = read_operation[4];

  always_ff @(posedge clk or posedge rst)
    if (rst) bank_valid <= 1'b0;
    else bank_valid <= read_valid[4];

  always_ff @(posedge clk) begin
    bank_operation <= read_last;
    bank_word <= bank_read_data[0] | bank_read_data[1] | bank_read_data[2] | bank_read_data[3];
    bank_pi <= read_last.code == SECTOR_PI;
    bank_status <= read_last.code == FETCH_STATUS;
    bank_record <= read_last.code == FETCH_RECORD;
  end

  // source select
  operation_t  source_operation;
  logic [71:0] source_word;

  assign source_operation = bank_operation;
  assign table_read_slot = source_operation.slot;
  assign record_read_address = source_operation.record;

  // the bank word reads as zero for every other code
  assign source_word = bank_word | (bank_pi ? pi_read_word : '0) | (bank_status ? status_read_word : '0)
                       | (bank_record ? record_read_word : '0);

  // ecc check at read-out
  logic        check_valid;
  logic [71:0] check_word;
  operation_t  check_operation;
  logic        check_corrected;
  logic        check_uncorrectable;
  logic        check_stage_valid [3];
  operation_t  check_stage_side [3];
  logic [71:0] check_stage_word [3];

  buffer_secded_decode #(.SIDE_BITS($bits(operation_t))) u_read_check (
    .clk, .rst,
    .in_valid(bank_valid), .in_word(source_word), .in_side(source_operation),
    .out_valid(check_valid), .out_word(check_word), .out_side(check_operation),
    .out_corrected(check_corrected), .out_uncorrectable(check_uncorrectable),
    .stage_valid(check_stage_valid), .stage_side(check_stage_side), .stage_word(check_stage_word)
  );

  // A register stage ahead of the formatter for 200 MHz. The lane of the
  // sector and the credit entry are looked up on the way in.
  logic        format_valid;
  logic [71:0] format_word;
  operation_t  format_operation;
  logic        format_corrected;
  logic        format_uncorrectable;
  logic [11:0] format_select;
  logic        format_sector_push;
  logic        format_control_push;
  logic        format_header;
  logic [2:0]  format_lane;
  logic [63:0] format_entry;
  (* keep *) logic word_status_zero;
  logic        word_status_set;
  logic        word_end_error;
  logic        word_end_ok;
  logic [15:0] word_index;

  assign word_status_zero = check_word[7:0] == 8'h00;

  // The lane of the slot is looked up over the two stages ahead of the
  // check. A slot's lane is written when it is queued, long before it is read
  // out, and stays until the slot is given back at its status word.
  operation_t         middle_operation;
  logic [4 * 3 - 1:0] lane_part;
  logic [2:0]         lane_of_slot;

  assign middle_operation = check_stage_side[1];

  always_ff @(posedge clk) begin
    lane_part <= '0;
    for (int slot = 0; slot < BUFFER_SLOTS; slot++)
      if (middle_operation.slot == 4'(slot)) lane_part[3 * (slot / 4) +: 3] <= slot_lane[slot];
    lane_of_slot <= lane_part[2:0] | lane_part[5:3] | lane_part[8:6] | lane_part[11:9];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      format_valid <= 1'b0;
      format_select <= '0;
      format_sector_push <= 1'b0;
      format_control_push <= 1'b0;
      format_header <= 1'b0;
    end else begin
      format_valid <= check_valid;
      format_select <= check_valid ? 12'(1) << check_operation.code : '0;
      format_sector_push <= check_valid && check_operation.code >= SECTOR_HEADER && check_operation.code <= RECORD_PAYLOAD;
      format_control_push <= check_valid && check_operation.code >= CREDIT_HEADER;
      format_header <= check_valid && (check_operation.code == SECTOR_HEADER || check_operation.code == RECORD_HEADER
                                       || check_operation.code == CREDIT_HEADER || check_operation.code == LINK_HEADER);
    end

  always_ff @(posedge clk) begin
    format_word <= check_word;
    format_operation <= check_operation;
    format_corrected <= check_corrected;
    format_uncorrectable <= check_uncorrectable;
    format_lane <= lane_of_slot;
    format_entry <= {32'h0, held_tag[check_operation.entry], 8'h00, held_frames[check_operation.entry]};
    word_status_set <= !word_status_zero;
    word_end_error <= !check_word[63] && !word_status_zero;
    word_end_ok <= word_status_zero;
    for (int index = 0; index < 16; index++) word_index[index] <= check_word[11:8] == 4'(index);
  end

  // format
  logic [7:0]  tx_sequence;
  logic        drop;
  logic        readout_failed;
  logic [15:0] sector_tag;
  logic [7:0]  sector_epoch;
  logic [3:0]  sector_index;
  logic [7:0]  sector_status;
  logic [15:0] sector_guard;
  logic        sector_failed;
  logic        sector_flagged;
  logic [LANES-1:0] sector_lane;
  logic [15:0] sector_slot;
  logic        record_announce;
  logic        record_repeat;
  logic [LANES-1:0] record_lane;
  logic [15:0] record_tag;
  logic [7:0]  record_epoch;
  logic [7:0]  record_status;
  logic [7:0]  record_detail;
  logic [4:0]  record_delivered;
  logic        record_error;
  logic        record_ok;
  logic        record_short;
  logic [4:0]  record_lost_sectors;
  logic [15:0] record_lane_sent;
  logic [63:0] record_payload;
  logic [7:0]  end_status;
  logic [7:0]  end_detail;
  logic        end_error;
  logic [15:0] sent_mask  [LANES];
  logic [4:0]  lost_count [LANES];
  logic        lost_any   [LANES];
  logic [7:0]  last_announced;
  logic [7:0]  epoch_now;
  logic        epoch_repeat;

  logic        from_memory;
  logic        push;
  logic [63:0] push_data;
  logic        push_header;
  logic [7:0]  final_status;
  logic        log_now;
  logic [35:0] log_now_entry;

  always_comb begin
    from_memory = format_select[FETCH_STATUS] || format_select[FETCH_RECORD] || format_select[SECTOR_DATA] || format_select[SECTOR_PI];
    final_status = sector_status | 8'((sector_failed || readout_failed) << ST_ECC);
    push_header = format_header;
    push = (format_sector_push && !drop) || format_control_push;

    push_data = '0;
    if (format_select[SECTOR_HEADER])
      push_data |= {TX_SECTOR, tx_sequence, sector_epoch, 12'd514, sector_tag, 12'h000, sector_index};
    if (format_select[SECTOR_DATA] || format_select[SECTOR_PI]) push_data |= format_word[63:0];
    if (format_select[SECTOR_STATUS]) push_data |= {32'h0, sector_guard, 8'h00, final_status};
    if (format_select[RECORD_HEADER])
      push_data |= {record_announce ? TX_LINK_STATUS : TX_EXTENT_END, tx_sequence, record_epoch, 12'd1,
                    record_announce ? 16'h0000 : record_tag, 16'h0000};
    if (format_select[RECORD_PAYLOAD]) push_data |= record_payload;
    if (format_select[CREDIT_HEADER]) push_data |= {TX_CREDIT, tx_sequence, held_epoch, 9'h000, held_count, 32'h0};
    if (format_select[CREDIT_ENTRY]) push_data |= format_entry;
    if (format_select[LINK_HEADER]) push_data |= {TX_LINK_STATUS, tx_sequence, last_announced, 12'd1, 32'h0};
    if (format_select[LINK_PAYLOAD]) push_data |= {53'h0, restart_active, 1'b0, locked, last_announced};

    log_now = ((format_select[FETCH_STATUS] || format_select[FETCH_RECORD]) && format_uncorrectable)
              || (format_select[SECTOR_STATUS] && !drop && (sector_flagged || readout_failed))
              || (format_select[RECORD_PAYLOAD] && !drop && end_error);
    if (format_select[SECTOR_STATUS]) log_now_entry = {LOG_SECTOR, final_status, sector_tag, 4'h0, sector_index};
    else if (format_select[RECORD_PAYLOAD]) log_now_entry = {LOG_EXTENT, end_status, record_tag, end_detail};
    else log_now_entry = {LOG_BUFFER, 8'h00, 16'h0000, 4'h0,
                          format_select[FETCH_STATUS] ? format_operation.slot : format_operation.record};
  end

  assign credit_done = format_select[CREDIT_ENTRY] && format_operation.last;

  // Header copies from the ready queue, in frame order. At most three frames
  // are between the issue and the formatter, so four entries do. A copy is
  // checked and stored three cycles after its pop, long before its fetch
  // reaches this stage. The parity covers the entry and the copy, whose
  // unused bits read as zero.
  logic [64:0] copies [4];
  logic [70:0] popped_copy;
  logic [63:0] checked_copy;
  logic [4:0]  checked_parity;
  logic        popped;
  logic        checked;
  logic [1:0]  copy_write;
  logic [1:0]  copy_read;
  logic [64:0] copy_head;
  logic [63:0] copy;
  logic        fallback;
  logic        copy_end_error;
  logic        copy_end_ok;
  logic [15:0] copy_index;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      popped <= 1'b0;
      checked <= 1'b0;
      copy_write <= '0;
      copy_read <= '0;
    end else begin
      popped <= queue_pop;
      checked <= popped;
      if (checked) copy_write <= copy_write + 2'd1;
      if (format_select[FETCH_STATUS] || format_select[FETCH_RECORD]) copy_read <= copy_read + 2'd1;
    end

  always_ff @(posedge clk) begin
    if (queue_pop) popped_copy <= {queue_head_parity, queue_head, queue_head_copy};
    if (popped) begin
      checked_copy <= popped_copy[63:0];
      checked_parity <= {^popped_copy[70:64], ^popped_copy[63:48], ^popped_copy[47:32], ^popped_copy[31:16], ^popped_copy[15:0]};
    end
    if (checked) copies[copy_write] <= {!(^checked_parity), checked_copy};
  end

  // The head copy follows the read pointer a cycle late. It was stored long
  // before its fetch, and fetches are at least four cycles apart.
  always_ff @(posedge clk) begin
    copy_head <= copies[copy_read];
    copy_end_error <= !copy_head[63] && copy_head[7:0] != END_OK;
    copy_end_ok <= copy_head[7:0] == END_OK;
    for (int index = 0; index < 16; index++) copy_index[index] <= copy_head[19:16] == 4'(index);
  end

  assign copy = copy_head[63:0];
  assign fallback = format_uncorrectable && copy_head[64];

  // The lane of a record is looked up here for both its word and its queue
  // copy, two cycles ahead of the header that uses it. The sector counts of
  // the lane already hold every sector that left before the record, because
  // a record is fetched at least two cycles after the status word of the
  // sector ahead of it.
  logic [LANES-1:0] word_lane;
  logic [LANES-1:0] copy_lane;
  logic             word_lost;
  logic             copy_lost;
  logic [4:0]       word_lost_sectors;
  logic [4:0]       copy_lost_sectors;
  logic [15:0]      word_sent;
  logic [15:0]      copy_sent;

  always_ff @(posedge clk) begin
    word_lost <= 1'b0;
    copy_lost <= 1'b0;
    word_lost_sectors <= '0;
    copy_lost_sectors <= '0;
    word_sent <= '0;
    copy_sent <= '0;
    for (int lane = 0; lane < LANES; lane++) begin
      word_lane[lane] <= check_word[58:56] == 3'(lane);
      copy_lane[lane] <= copy_head[58:56] == 3'(lane);
      if (check_word[58:56] == 3'(lane)) begin
        word_lost <= lost_any[lane];
        word_lost_sectors <= lost_count[lane];
        word_sent <= sent_mask[lane];
      end
      if (copy_head[58:56] == 3'(lane)) begin
        copy_lost <= lost_any[lane];
        copy_lost_sectors <= lost_count[lane];
        copy_sent <= sent_mask[lane];
      end
    end
  end

  // An announce takes the epoch current when it is formatted, so epochs started while it waited
  // ride on it. One that would repeat the epoch of the last announce leaves as a plain LINK_STATUS.
  // The epoch and its comparison are taken a cycle earlier, which no announce record can follow
  // closer than two cycles.
  logic announce_now;

  assign announce_now = fallback ? copy[63] : format_word[63];

  always_ff @(posedge clk) begin
    epoch_now <= current_epoch;
    epoch_repeat <= current_epoch == last_announced;
  end

  // the write arbiter queues no second announce until this one has its epoch, or is lost
  always_ff @(posedge clk or posedge rst)
    if (rst) announce_filled <= 1'b0;
    else announce_filled <= format_valid && format_select[FETCH_RECORD]
                            && (announce_now || (format_uncorrectable && !fallback));

  // check bits leave the design here
  logic unused;

  assign unused = &{1'b0, format_word[71:64], copy[62:56], copy[31:21], check_stage_valid[0], check_stage_valid[1],
                    check_stage_valid[2], check_stage_side[0], check_stage_side[1], check_stage_side[2],
                    check_stage_word[0], check_stage_word[1], check_stage_word[2], format_entry[63:32],
                    format_operation.code, format_operation.entry, middle_operation};

  // the sequence number survives a soft core reset, so frames lost to it show as a gap
  always_ff @(posedge clk or posedge epoch_rst)
    if (epoch_rst) tx_sequence <= '0;
    else if (format_valid && push && push_header) tx_sequence <= tx_sequence + 8'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drop <= 1'b0;
      readout_failed <= 1'b0;
    end else begin
      if (format_select[FETCH_STATUS]) begin
        drop <= format_uncorrectable && !fallback;
        readout_failed <= 1'b0;
      end
      if (format_select[FETCH_RECORD]) drop <= format_uncorrectable && !fallback;
      if ((format_select[SECTOR_DATA] || format_select[SECTOR_PI]) && format_uncorrectable) readout_failed <= 1'b1;
    end

  // the announced epoch survives a soft core reset, as the epoch register does
  always_ff @(posedge clk or posedge epoch_rst)
    if (epoch_rst) last_announced <= '0;
    else if (format_select[RECORD_PAYLOAD] && push && record_announce)
      last_announced <= record_epoch;

  // An extent that lost a sector at read-out reports the sectors sent. Its
  // payload fields are formed with the header, one cycle ahead of their use.
  always_ff @(posedge clk) begin
    if (format_select[FETCH_STATUS]) begin
      sector_failed <= format_operation.failed;
      for (int lane = 0; lane < LANES; lane++) sector_lane[lane] <= format_lane == 3'(lane);
      if (fallback) begin
        sector_tag <= copy[47:32];
        sector_epoch <= copy[55:48];
        sector_index <= copy[19:16];
        sector_status <= 8'(1 << ST_ECC);
        sector_guard <= 16'h0000;
        sector_flagged <= 1'b1;
      end else begin
        sector_tag <= format_word[31:16];
        sector_epoch <= format_word[55:48];
        sector_index <= format_word[11:8];
        sector_status <= format_word[7:0];
        sector_guard <= format_word[47:32];
        sector_flagged <= format_operation.failed || word_status_set;
      end
      sector_slot <= fallback ? copy_index : word_index;
    end

    if (format_select[FETCH_RECORD]) begin
      record_announce <= announce_now;
      record_repeat <= announce_now && epoch_repeat;
      record_lane <= fallback ? copy_lane : word_lane;
      record_short <= !announce_now && (fallback ? copy_lost : word_lost);
      record_lost_sectors <= fallback ? copy_lost_sectors : word_lost_sectors;
      record_lane_sent <= fallback ? copy_sent : word_sent;
      record_epoch <= announce_now ? epoch_now : fallback ? copy[55:48] : format_word[55:48];
      record_tag <= fallback ? copy[47:32] : format_word[47:32];
      record_delivered <= fallback ? copy[20:16] : format_word[20:16];
      record_detail <= fallback ? copy[15:8] : format_word[15:8];
      record_status <= fallback ? copy[7:0] : format_word[7:0];
      record_error <= fallback ? copy_end_error : word_end_error;
      record_ok <= fallback ? copy_end_ok : word_end_ok;
    end

    if (format_select[RECORD_HEADER]) begin
      logic [7:0] status;
      logic [7:0] detail;
      status = record_short && record_ok ? END_ECC : record_status;
      detail = record_short && record_ok ? DET_SLOT_ECC : record_detail;
      end_status <= status;
      end_detail <= detail;
      end_error <= record_error || record_short;
      record_payload <= record_announce ? {53'h0, 1'b0, !record_repeat, locked, record_epoch}
                                        : {16'h0, record_short ? record_lane_sent : 16'h0000, 10'h000, record_short,
                                           record_delivered - record_lost_sectors, detail, status};
    end
  end

  // Sectors sent and lost at read-out, for each lane. The ready queue keeps
  // the entries of one lane in extent order, so the lane's next EXTENT_END
  // is the one of these sectors. A loss is counted a cycle late, long before
  // the header of that EXTENT_END is formatted.
  logic             lost_event;
  logic [LANES-1:0] lost_lane;
  logic [LANES-1:0] lane_send;
  logic [LANES-1:0] lane_clear;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lost_event <= 1'b0;
      lost_lane <= '0;
      lane_send <= '0;
      lane_clear <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        sent_mask[lane] <= '0;
        lost_count[lane] <= '0;
        lost_any[lane] <= 1'b0;
      end
    end else begin
      lost_event <= format_select[FETCH_STATUS] && format_uncorrectable && !fallback;
      for (int lane = 0; lane < LANES; lane++) lost_lane[lane] <= format_lane == 3'(lane);

      // the frame's own fields are set at its first word, long before these are used
      lane_send <= drop ? '0 : sector_lane;
      lane_clear <= drop || record_announce ? '0 : record_lane;

      for (int lane = 0; lane < LANES; lane++) begin
        if (lost_event && lost_lane[lane]) begin
          lost_count[lane] <= lost_count[lane] + 5'd1;
          lost_any[lane] <= 1'b1;
        end
        for (int index = 0; index < 16; index++)
          if (format_select[SECTOR_STATUS] && lane_send[lane] && sector_slot[index]) sent_mask[lane][index] <= 1'b1;
        if (format_select[RECORD_PAYLOAD] && lane_clear[lane]) begin
          sent_mask[lane] <= '0;
          lost_count[lane] <= '0;
          lost_any[lane] <= 1'b0;
        end
      end
    end

  // events and error log
  logic        lane_log_pending;
  logic [2:0]  lane_log_lane;
  logic        read_log;
  logic [35:0] read_log_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ev_buffer_corrected <= 1'b0;
      ev_buffer_uncorrectable <= 1'b0;
      ev_sector_sent <= 1'b0;
      ev_sector_failed <= 1'b0;
      ev_app_tag_mismatch <= 1'b0;
      ev_extent_end <= 1'b0;
      ev_extent_error <= 1'b0;
      log_valid <= 1'b0;
      log_entry <= '0;
      read_log <= 1'b0;
      read_log_entry <= '0;
      lane_log_pending <= 1'b0;
      lane_log_lane <= '0;
    end else begin
      ev_buffer_corrected <= from_memory && format_corrected;
      ev_buffer_uncorrectable <= from_memory && format_uncorrectable;
      ev_sector_sent <= format_select[SECTOR_STATUS] && !drop;
      ev_sector_failed <= format_select[SECTOR_STATUS] && !drop && (sector_flagged || readout_failed);
      ev_app_tag_mismatch <= format_select[SECTOR_STATUS] && !drop && sector_status[ST_APP_TAG];
      ev_extent_end <= format_select[RECORD_PAYLOAD] && !drop && !record_announce;
      ev_extent_error <= format_select[RECORD_PAYLOAD] && !drop && end_error;

      // a lane entry waits one slot when it meets a read-out entry
      read_log <= log_now;
      read_log_entry <= log_now_entry;
      log_valid <= read_log || lane_log_pending || lane_drop_valid;
      if (read_log) log_entry <= read_log_entry;
      else if (lane_log_pending) log_entry <= {LOG_LANE_WORD, 8'h00, 16'h0000, 5'h00, lane_log_lane};
      else log_entry <= {LOG_LANE_WORD, 8'h00, 16'h0000, 5'h00, lane_drop_lane};
      if (lane_drop_valid && (read_log || lane_log_pending)) begin
        lane_log_pending <= 1'b1;
        lane_log_lane <= lane_drop_lane;
      end else if (!read_log) begin
        lane_log_pending <= 1'b0;
      end
    end

  // output fifo, so that the transmit link can stall the read pipeline
  logic        store_push;
  logic [64:0] store_word;
  logic [64:0] output_memory [OUTPUT_DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        credit_less;
  logic        credit_keep;
  logic        credit_more;
  logic        credit_two;
  logic        move;
  logic        consumed;
  logic        output_ready;
  logic        dropped;

  // The fill and the credit are kept as thermometer codes, bit k set while
  // the count is above k, so each step reads two neighbouring bits and no
  // carry chain follows the late moves.
  logic [OUTPUT_DEPTH-1:0] stored;
  logic [OUTPUT_DEPTH-1:0] output_credit;
  logic                    stored_any;

  assign stored_any = stored[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      store_push <= 1'b0;
      dropped <= 1'b0;
      credit_less <= 1'b0;
      credit_keep <= 1'b1;
      credit_more <= 1'b0;
      credit_two <= 1'b0;
    end else begin
      store_push <= push;

      // the step of the credit, one-hot
      credit_less <= consumed && !move && !dropped;
      credit_keep <= consumed ? move ^ dropped : !move && !dropped;
      credit_more <= consumed ? move && dropped : move ^ dropped;
      credit_two <= !consumed && move && dropped;
      dropped <= format_valid && !push && !format_select[FETCH_STATUS] && !format_select[FETCH_RECORD];
    end

  always_ff @(posedge clk)
    store_word <= {format_operation.last, push_data};

  always_ff @(posedge clk)
    if (store_push) output_memory[write_pointer] <= store_word;

  register_slice #(.WIDTH(65)) u_output_slice (
    .clk, .rst, .flush(1'b0),
    .in_valid(stored_any), .in_ready(output_ready), .in_data(output_memory[read_pointer]),
    .out_valid(tx_valid), .out_ready(tx_ready), .out_data({tx_last, tx_data})
  );

  assign move = stored_any && output_ready;
  assign consumed = issue && pushes;

  // The credit counts an issue, a move and a dropped word a cycle late, as a
  // one-hot step, so only registers feed it and the transmit link's ready
  // stops at a register.
  logic [OUTPUT_DEPTH+2:0] credit_levels;

  assign credit_levels = {1'b0, output_credit, 2'b11};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      output_credit <= '1;
      credit_ok <= 1'b0;
    end else begin
      if (store_push) write_pointer <= write_pointer + 5'd1;
      if (move) read_pointer <= read_pointer + 5'd1;
      case ({store_push, move})
        2'b10: stored <= {stored[OUTPUT_DEPTH-2:0], 1'b1};
        2'b01: stored <= {1'b0, stored[OUTPUT_DEPTH-1:1]};
        default: ;
      endcase
      for (int index = 0; index < OUTPUT_DEPTH; index++)
        output_credit[index] <= credit_less && credit_levels[index + 3] || credit_keep && credit_levels[index + 2]
                                || credit_more && credit_levels[index + 1] || credit_two && credit_levels[index];

      // Issue sees the credit a cycle late and the credit counts an issue a
      // cycle late, so two entries are kept back for the operations issued
      // meanwhile.
      credit_ok <= output_credit[2];
    end

endmodule
