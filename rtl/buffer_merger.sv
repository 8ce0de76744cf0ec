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
  output logic        ev_extent_end,
  output logic        ev_extent_error,
  input  logic        lane_drop_valid,
  input  logic [2:0]  lane_drop_lane,
  output logic        log_valid,
  output logic [35:0] log_entry
);

  localparam int STATUS_PERIOD = 16384;
  localparam int OUTPUT_DEPTH  = 16;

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

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_SECTOR,
    FRAME_RECORD,
    FRAME_CREDIT,
    FRAME_LINK
  } frame_t;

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
  logic        link_pending;
  logic        link_taken;
  logic        restart_was;

  assign credit_ready = running && !credit_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      credit_held <= 1'b0;
      period_count <= '0;
      link_pending <= 1'b0;
      restart_was <= 1'b0;
    end else begin
      if (credit_valid && credit_ready) credit_held <= 1'b1;
      else if (credit_done) credit_held <= 1'b0;
      period_count <= period_count + 14'd1;
      restart_was <= restart_active;
      if (period_count == 14'(STATUS_PERIOD - 1) || (restart_active && !restart_was)) link_pending <= 1'b1;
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

  // issue one operation a cycle
  frame_t          frame;
  operation_code_t code;
  logic            active;
  logic            frame_end;
  logic [9:0]      step;
  logic [1:0]      entry;
  logic [8:0]      data_index;
  logic [3:0]      frame_slot;
  logic            frame_failed;
  logic            credit_busy;
  logic [3:0]      record_pointer;
  logic [4:0]      output_credit;
  logic            credit_ok;
  logic            pushes;
  logic            issue;
  logic            start_credit;
  operation_code_t next_code;
  logic            next_end;
  operation_t      issue_operation;

  // flags of the registered operation code, set with it
  logic            code_data;
  logic            code_entry;
  logic            code_fetch_record;
  logic            code_status;

  assign issue = active && (!pushes || credit_ok);

  always_comb begin
    next_code = code;
    next_end = 1'b0;
    case (frame)
      FRAME_SECTOR:
        if (step == 10'd0) next_code = SECTOR_HEADER;
        else if (step == 10'(SECTOR_WORDS + 1)) next_code = SECTOR_PI;
        else if (step == 10'(SECTOR_WORDS + 2)) begin
          next_code = SECTOR_STATUS;
          next_end = 1'b1;
        end else next_code = SECTOR_DATA;
      FRAME_RECORD:
        if (step == 10'd0) next_code = RECORD_HEADER;
        else begin
          next_code = RECORD_PAYLOAD;
          next_end = 1'b1;
        end
      FRAME_CREDIT: begin
        next_code = CREDIT_ENTRY;
        next_end = step[2:0] + 3'd1 >= held_count || step[2:0] == 3'd3;
      end
      default: begin
        next_code = LINK_PAYLOAD;
        next_end = 1'b1;
      end
    endcase
  end

  // Control frames go first at every frame boundary. A record at the head
  // also waits until no CREDIT is on its way from the dispatcher, or until
  // five CREDIT frames have left since it reached the head, because the two
  // slices and the held frame can hold no more. So no grant that was offered
  // before an EXTENT_END became visible can follow it.
  logic [2:0] credits_passed;

  always_ff @(posedge clk or posedge rst)
    if (rst) credits_passed <= '0;
    else if (!(queue_available && queue_head_record) || queue_pop) credits_passed <= '0;
    else if (credit_done && credits_passed != 3'd5) credits_passed <= credits_passed + 3'd1;

  assign credit_busy = (credit_offered || credit_valid || credit_held) && credits_passed != 3'd5;
  assign start_credit = running && !active && credit_held && !credit_taken;
  assign link_taken = running && !active && !start_credit && link_pending;
  assign queue_pop = running && !active && !start_credit && !link_pending && queue_available
                     && !(queue_head_record && credit_busy);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame <= FRAME_IDLE;
      code <= LINK_HEADER;
      pushes <= 1'b1;
      code_data <= 1'b0;
      code_entry <= 1'b0;
      code_fetch_record <= 1'b0;
      code_status <= 1'b0;
      active <= 1'b0;
      frame_end <= 1'b0;
      step <= '0;
      entry <= '0;
      data_index <= '0;
      frame_slot <= '0;
      frame_failed <= 1'b0;
      record_pointer <= '0;
      credit_taken <= 1'b0;
    end else begin
      if (!active) begin
        step <= '0;
        entry <= '0;
        data_index <= '0;
        frame_end <= 1'b0;
        code_data <= 1'b0;
        code_entry <= 1'b0;
        code_status <= 1'b0;
        if (start_credit) begin
          frame <= FRAME_CREDIT;
          code <= CREDIT_HEADER;
          pushes <= 1'b1;
          code_fetch_record <= 1'b0;
          active <= 1'b1;
          credit_taken <= 1'b1;
        end else if (link_taken) begin
          frame <= FRAME_LINK;
          code <= LINK_HEADER;
          pushes <= 1'b1;
          code_fetch_record <= 1'b0;
          active <= 1'b1;
        end else if (queue_pop) begin
          if (queue_head[5]) begin
            frame <= FRAME_RECORD;
            code <= FETCH_RECORD;
          end else begin
            frame <= FRAME_SECTOR;
            code <= FETCH_STATUS;
          end
          pushes <= 1'b0;
          code_fetch_record <= queue_head[5];
          active <= 1'b1;
          frame_failed <= queue_head[4];
          frame_slot <= queue_head[3:0];
        end
      end else if (issue) begin
        step <= step + 10'd1;
        if (code_entry) entry <= entry + 2'd1;
        if (code_data) data_index <= data_index + 9'd1;
        if (code_fetch_record) record_pointer <= record_pointer + 4'd1;
        code <= next_code;
        pushes <= 1'b1;
        code_data <= next_code == SECTOR_DATA;
        code_entry <= next_code == CREDIT_ENTRY;
        code_fetch_record <= 1'b0;
        code_status <= next_code == SECTOR_STATUS;
        frame_end <= next_end;
        if (frame_end) begin
          active <= 1'b0;
          frame <= FRAME_IDLE;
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

  assign record_release = issue && code_fetch_record;
  assign slot_release = issue && code_status;
  assign slot_release_index = frame_slot;
  assign buffer_read_load = frame == FRAME_SECTOR;
  assign buffer_read_enable = issue && code_data;
  assign buffer_read_address = {frame_slot, data_index};

  // read pipeline: bank copies, EBR array, EBR output register, bank register
  logic        read_valid [4];
  operation_t  read_operation [4];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int stage = 0; stage < 4; stage++) read_valid[stage] <= 1'b0;
    end else begin
      read_valid[0] <= issue;
      for (int stage = 1; stage < 4; stage++) read_valid[stage] <= read_valid[stage - 1];
    end

  always_ff @(posedge clk) begin
    read_operation[0] <= issue_operation;
    for (int stage = 1; stage < 4; stage++) read_operation[stage] <= read_operation[stage - 1];
  end

  // bank select
  logic        bank_valid;
  operation_t  bank_operation;
  logic [71:0] bank_word;
  operation_t  read_last;
  logic [1:0]  bank;

  assign read_last = read_operation[3];
  assign bank = read_last.slot[3:2];

  always_ff @(posedge clk or posedge rst)
    if (rst) bank_valid <= 1'b0;
    else bank_valid <= read_valid[3];

  always_ff @(posedge clk) begin
    bank_operation <= read_last;
    case (bank)
      2'd0: bank_word <= bank_read_data[0];
      2'd1: bank_word <= bank_read_data[1];
      2'd2: bank_word <= bank_read_data[2];
      default: bank_word <= bank_read_data[3];
    endcase
  end

  // source select
  operation_t  source_operation;
  logic [71:0] source_word;

  assign source_operation = bank_operation;
  assign table_read_slot = source_operation.slot;
  assign record_read_address = source_operation.record;

  always_comb
    case (source_operation.code)
      SECTOR_DATA: source_word = bank_word;
      SECTOR_PI: source_word = pi_read_word;
      FETCH_STATUS: source_word = status_read_word;
      FETCH_RECORD: source_word = record_read_word;
      default: source_word = '0;
    endcase

  // ecc check at read-out
  logic        check_valid;
  logic [71:0] check_word;
  operation_t  check_operation;
  logic        check_corrected;
  logic        check_uncorrectable;

  buffer_secded_decode #(.SIDE_BITS($bits(operation_t))) u_read_check (
    .clk, .rst,
    .in_valid(bank_valid), .in_word(source_word), .in_side(source_operation),
    .out_valid(check_valid), .out_word(check_word), .out_side(check_operation),
    .out_corrected(check_corrected), .out_uncorrectable(check_uncorrectable)
  );

  // a register stage ahead of the formatter for 200 MHz
  logic        format_valid;
  logic [71:0] format_word;
  operation_t  format_operation;
  logic        format_corrected;
  logic        format_uncorrectable;
  logic [11:0] format_select;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      format_valid <= 1'b0;
      format_select <= '0;
    end else begin
      format_valid <= check_valid;
      format_select <= check_valid ? 12'(1) << check_operation.code : '0;
    end

  always_ff @(posedge clk) begin
    format_word <= check_word;
    format_operation <= check_operation;
    format_corrected <= check_corrected;
    format_uncorrectable <= check_uncorrectable;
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
  logic [2:0]  sector_lane;
  logic        record_announce;
  logic        record_repeat;
  logic [2:0]  record_lane;
  logic [15:0] record_tag;
  logic [7:0]  record_epoch;
  logic [7:0]  record_status;
  logic [7:0]  record_detail;
  logic [4:0]  record_delivered;
  logic        record_error;
  logic        record_ok;
  logic        record_short;
  logic [4:0]  record_lost;
  logic [15:0] record_sent;
  logic [7:0]  end_status;
  logic [7:0]  end_detail;
  logic        end_error;
  logic [15:0] sent_mask  [LANES];
  logic [4:0]  lost_count [LANES];
  logic        lost_any   [LANES];
  logic [7:0]  last_announced;

  operation_code_t format_code;
  logic        from_memory;
  logic        push;
  logic [63:0] push_data;
  logic        push_header;
  logic [7:0]  final_status;
  logic        log_now;
  logic [35:0] log_now_entry;

  // an extent that lost a sector at read-out reports the sectors sent
  always_comb begin
    end_status = record_short && record_ok ? END_ECC : record_status;
    end_detail = record_short && record_ok ? DET_SLOT_ECC : record_detail;
    end_error = record_error || record_short;
  end

  always_comb begin
    format_code = format_operation.code;
    from_memory = format_select[FETCH_STATUS] || format_select[FETCH_RECORD] || format_select[SECTOR_DATA] || format_select[SECTOR_PI];
    final_status = sector_status | 8'((sector_failed || readout_failed) << ST_ECC);
    push_header = format_select[SECTOR_HEADER] || format_select[RECORD_HEADER] || format_select[CREDIT_HEADER] || format_select[LINK_HEADER];
    push = ((format_select[SECTOR_HEADER] || format_select[SECTOR_DATA] || format_select[SECTOR_PI] || format_select[SECTOR_STATUS]
             || format_select[RECORD_HEADER] || format_select[RECORD_PAYLOAD]) && !drop)
           || format_select[CREDIT_HEADER] || format_select[CREDIT_ENTRY] || format_select[LINK_HEADER] || format_select[LINK_PAYLOAD];

    push_data = '0;
    if (format_select[SECTOR_HEADER])
      push_data |= {TX_SECTOR, tx_sequence, sector_epoch, 12'd514, sector_tag, 12'h000, sector_index};
    if (format_select[SECTOR_DATA] || format_select[SECTOR_PI]) push_data |= format_word[63:0];
    if (format_select[SECTOR_STATUS]) push_data |= {32'h0, sector_guard, 8'h00, final_status};
    if (format_select[RECORD_HEADER])
      push_data |= record_announce ? {TX_LINK_STATUS, tx_sequence, record_epoch, 12'd1, 32'h0}
                                   : {TX_EXTENT_END, tx_sequence, record_epoch, 12'd1, record_tag, 16'h0000};
    if (format_select[RECORD_PAYLOAD])
      push_data |= record_announce ? {53'h0, 1'b0, !record_repeat, locked, record_epoch}
                                   : {16'h0, record_short ? record_sent : 16'h0000, 10'h000, record_short,
                                      record_delivered - record_lost, end_detail, end_status};
    if (format_select[CREDIT_HEADER]) push_data |= {TX_CREDIT, tx_sequence, held_epoch, 9'h000, held_count, 32'h0};
    if (format_select[CREDIT_ENTRY])
      push_data |= {32'h0, held_tag[format_operation.entry], 8'h00, held_frames[format_operation.entry]};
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
  // checked and stored two cycles after its pop, long before its fetch
  // reaches this stage. The parity covers the entry and the copy, whose
  // unused bits read as zero.
  logic [64:0] copies [4];
  logic [70:0] popped_copy;
  logic [63:0] checked_copy;
  logic        intact;
  logic        popped;
  logic        checked;
  logic [1:0]  copy_write;
  logic [1:0]  copy_read;
  logic [1:0]  copy_read_next;
  logic [64:0] copy_head;
  logic [63:0] copy;
  logic        fallback;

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
      copy_read <= copy_read_next;
    end

  always_ff @(posedge clk) begin
    if (queue_pop) popped_copy <= {queue_head_parity, queue_head, queue_head_copy};
    if (popped) begin
      checked_copy <= popped_copy[63:0];
      intact <= !(^popped_copy);
    end
    if (checked) copies[copy_write] <= {intact, checked_copy};
  end

  // The head copy is read a cycle ahead. It was stored long before its
  // fetch, and two fetches are never in consecutive cycles.
  assign copy_read_next = copy_read + 2'(format_select[FETCH_STATUS] || format_select[FETCH_RECORD]);

  always_ff @(posedge clk) copy_head <= copies[copy_read_next];

  assign copy = copy_head[63:0];
  assign fallback = format_uncorrectable && copy_head[64];

  // An announce takes the epoch current when it is formatted, so epochs started while it waited
  // ride on it. One that would repeat the epoch of the last announce leaves as a plain LINK_STATUS.
  logic announce_now;

  assign announce_now = fallback ? copy[63] : format_word[63];

  // the write arbiter queues no second announce until this one has its epoch, or is lost
  always_ff @(posedge clk or posedge rst)
    if (rst) announce_filled <= 1'b0;
    else announce_filled <= format_valid && format_select[FETCH_RECORD]
                            && (announce_now || (format_uncorrectable && !fallback));

  // check bits leave the design here
  logic unused;

  assign unused = &{1'b0, format_word[71:64], copy[62:59], copy[31:21]};

  // the sequence number survives a soft core reset, so frames lost to it show as a gap
  always_ff @(posedge clk or posedge epoch_rst)
    if (epoch_rst) tx_sequence <= '0;
    else if (format_valid && push && push_header) tx_sequence <= tx_sequence + 8'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drop <= 1'b0;
      readout_failed <= 1'b0;
    end else if (format_valid) begin
      case (format_code)
        FETCH_STATUS: begin
          drop <= format_uncorrectable && !fallback;
          readout_failed <= 1'b0;
        end
        FETCH_RECORD: drop <= format_uncorrectable && !fallback;
        SECTOR_DATA, SECTOR_PI: if (format_uncorrectable) readout_failed <= 1'b1;
        default: ;
      endcase
    end

  // the announced epoch survives a soft core reset, as the epoch register does
  always_ff @(posedge clk or posedge epoch_rst)
    if (epoch_rst) last_announced <= '0;
    else if (format_valid && format_code == RECORD_PAYLOAD && push && record_announce)
      last_announced <= record_epoch;

  always_ff @(posedge clk)
    if (format_valid)
      case (format_code)
        FETCH_STATUS: begin
          sector_failed <= format_operation.failed;
          sector_lane <= slot_lane[format_operation.slot];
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
            sector_flagged <= format_operation.failed || format_word[7:0] != 8'h00;
          end
        end
        FETCH_RECORD: begin
          record_announce <= announce_now;
          record_repeat <= announce_now && current_epoch == last_announced;
          record_lane <= fallback ? copy[58:56] : format_word[58:56];
          record_epoch <= announce_now ? current_epoch : fallback ? copy[55:48] : format_word[55:48];
          record_tag <= fallback ? copy[47:32] : format_word[47:32];
          record_delivered <= fallback ? copy[20:16] : format_word[20:16];
          record_detail <= fallback ? copy[15:8] : format_word[15:8];
          record_status <= fallback ? copy[7:0] : format_word[7:0];
          record_error <= fallback ? !copy[63] && copy[7:0] != END_OK : !format_word[63] && format_word[7:0] != END_OK;
          record_ok <= fallback ? copy[7:0] == END_OK : format_word[7:0] == END_OK;
        end

        RECORD_HEADER: begin
          record_short <= !record_announce && lost_any[record_lane];
          record_lost <= lost_count[record_lane];
          record_sent <= sent_mask[record_lane];
        end
        default: ;
      endcase

  // Sectors sent and lost at read-out, for each lane. The ready queue keeps
  // the entries of one lane in extent order, so the lane's next EXTENT_END
  // is the one of these sectors. A loss is counted a cycle late, long before
  // the header of that EXTENT_END is formatted.
  logic       lost_event;
  logic [2:0] lost_lane;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lost_event <= 1'b0;
      lost_lane <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        sent_mask[lane] <= '0;
        lost_count[lane] <= '0;
        lost_any[lane] <= 1'b0;
      end
    end else begin
      lost_event <= format_valid && format_select[FETCH_STATUS] && format_uncorrectable && !fallback;
      lost_lane <= slot_lane[format_operation.slot];
      for (int lane = 0; lane < LANES; lane++)
        if (lost_event && lost_lane == 3'(lane)) begin
          lost_count[lane] <= lost_count[lane] + 5'd1;
          lost_any[lane] <= 1'b1;
        end
      if (format_valid && format_select[SECTOR_STATUS] && !drop) sent_mask[sector_lane][sector_index] <= 1'b1;
      if (format_valid && format_select[RECORD_PAYLOAD] && !drop && !record_announce) begin
        sent_mask[record_lane] <= '0;
        lost_count[record_lane] <= '0;
        lost_any[record_lane] <= 1'b0;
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
      ev_extent_end <= 1'b0;
      ev_extent_error <= 1'b0;
      log_valid <= 1'b0;
      log_entry <= '0;
      read_log <= 1'b0;
      read_log_entry <= '0;
      lane_log_pending <= 1'b0;
      lane_log_lane <= '0;
    end else begin
      ev_buffer_corrected <= format_valid && from_memory && format_corrected;
      ev_buffer_uncorrectable <= format_valid && from_memory && format_uncorrectable;
      ev_sector_sent <= format_select[SECTOR_STATUS] && !drop;
      ev_sector_failed <= format_select[SECTOR_STATUS] && !drop && (sector_flagged || readout_failed);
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
  logic        move;
  logic        output_ready;
  logic        dropped;
  logic [4:0]  stored;
  logic        stored_any;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      store_push <= 1'b0;
      dropped <= 1'b0;
    end else begin
      store_push <= push;
      dropped <= format_valid && !push && !format_select[FETCH_STATUS] && !format_select[FETCH_RECORD];
    end

  always_ff @(posedge clk)
    store_word <= {format_operation.last, push_data};

  always_ff @(posedge clk)
    if (store_push) output_memory[write_pointer[3:0]] <= store_word;

  register_slice #(.WIDTH(65)) u_output_slice (
    .clk, .rst, .flush(1'b0),
    .in_valid(stored_any), .in_ready(output_ready), .in_data(output_memory[read_pointer[3:0]]),
    .out_valid(tx_valid), .out_ready(tx_ready), .out_data({tx_last, tx_data})
  );

  assign move = stored_any && output_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      stored_any <= 1'b0;
      output_credit <= 5'(OUTPUT_DEPTH);
      credit_ok <= 1'b0;
    end else begin
      if (store_push) write_pointer <= write_pointer + 5'd1;
      if (move) read_pointer <= read_pointer + 5'd1;
      stored <= stored + 5'(store_push) - 5'(move);
      stored_any <= store_push || stored > 5'd1 || (stored == 5'd1 && !move);
      output_credit <= output_credit - 5'(issue && pushes) + 5'(move) + 5'(dropped);

      // issue sees the credit a cycle late, so one entry is kept back for
      // the operation issued meanwhile
      credit_ok <= |output_credit[4:1];
    end

endmodule
