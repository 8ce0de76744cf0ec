module sector_buffer
  import pi_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        epoch_rst,

  input  logic        lane_valid    [LANES],
  input  logic [71:0] lane_data     [LANES],
  input  logic [1:0]  lane_type     [LANES],
  input  logic        lane_slot     [LANES],
  output logic        lane_pop      [LANES],
  input  logic        lane_in_reset [LANES],

  input  logic        lane_open_valid [LANES],
  input  logic        lane_open_slot  [LANES],
  input  logic [15:0] lane_open_tag   [LANES],
  input  logic [7:0]  lane_open_epoch [LANES],

  input  logic        abort_end_valid,
  output logic        abort_end_ready,
  input  logic [2:0]  abort_end_lane,
  input  logic [15:0] abort_end_tag,
  input  logic [7:0]  abort_end_epoch,
  input  logic        abort_end_first,
  input  logic        announce_valid,
  output logic        announce_ready,
  input  logic [7:0]  announce_epoch,
  input  logic        restart_active,
  input  logic        credit_valid,
  output logic        credit_ready,
  input  logic [2:0]  credit_count,
  input  logic [15:0] credit_tag [4],
  input  logic [7:0]  credit_frames [4],
  input  logic [7:0]  credit_epoch,
  input  logic [7:0]  current_epoch,
  input  logic        locked,
  output logic        end_notice_valid,
  output logic [2:0]  end_notice_lane,
  output logic [15:0] end_notice_tag,

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic        tx_last,

  input  logic        inject_valid,
  input  inject_t     inject_request,

  output logic        ev_lane_corrected,
  output logic        ev_lane_uncorrectable,
  output logic        ev_buffer_corrected,
  output logic        ev_buffer_uncorrectable,
  output logic        ev_sector_sent,
  output logic        ev_sector_failed,
  output logic        ev_app_tag_mismatch,
  output logic        ev_extent_end,
  output logic        ev_extent_error,

  output logic        log_valid,
  output logic [35:0] log_entry,
  input  logic        log_ready
);

  localparam int BANKS = 4;
  localparam int RECORDS = 16;
  localparam int QUEUE_DEPTH = 32;
  localparam int CREDIT_BITS = 3 + 4 * 16 + 4 * 8 + 8;

  // A queue entry is held back for these cycles after it is written, so it
  // reaches the merger six cycles after its end notice. By then the
  // dispatcher has dropped the tag's grants from every CREDIT that can still
  // be offered ahead of the EXTENT_END.
  localparam int QUEUE_DELAY = 4;

  // dispatcher requests, each through a slice
  logic        abort_valid;
  logic        abort_ready;
  logic [2:0]  abort_lane;
  logic [LANES-1:0] abort_select;
  logic [LANES-1:0] abort_end_select;
  logic [15:0] abort_tag;
  logic [7:0]  abort_epoch;
  logic        abort_first;

  // the lane also goes through as a one-hot select, for the arbiter's reset check
  always_comb
    for (int lane = 0; lane < LANES; lane++) abort_end_select[lane] = abort_end_lane == 3'(lane);

  register_slice #(.WIDTH(28 + LANES)) u_abort_slice (
    .clk(core_clk), .rst(core_rst), .flush(1'b0),
    .in_valid(abort_end_valid), .in_ready(abort_end_ready),
    .in_data({abort_end_lane, abort_end_select, abort_end_tag, abort_end_epoch, abort_end_first}),
    .out_valid(abort_valid), .out_ready(abort_ready),
    .out_data({abort_lane, abort_select, abort_tag, abort_epoch, abort_first})
  );

  logic        announce_offer;
  logic        announce_taken;
  logic [7:0]  announce_offer_epoch;

  register_slice #(.WIDTH(8)) u_announce_slice (
    .clk(core_clk), .rst(core_rst), .flush(1'b0),
    .in_valid(announce_valid), .in_ready(announce_ready), .in_data(announce_epoch),
    .out_valid(announce_offer), .out_ready(announce_taken), .out_data(announce_offer_epoch)
  );

  logic                   grant_valid;
  logic                   grant_ready;
  logic [CREDIT_BITS-1:0] grant_data;
  logic [2:0]             grant_count;
  logic [15:0]            grant_tag [4];
  logic [7:0]             grant_frames [4];
  logic [7:0]             grant_epoch;

  register_slice #(.WIDTH(CREDIT_BITS)) u_credit_slice (
    .clk(core_clk), .rst(core_rst), .flush(1'b0),
    .in_valid(credit_valid), .in_ready(credit_ready),
    .in_data({credit_count, credit_tag[0], credit_tag[1], credit_tag[2], credit_tag[3],
              credit_frames[0], credit_frames[1], credit_frames[2], credit_frames[3], credit_epoch}),
    .out_valid(grant_valid), .out_ready(grant_ready), .out_data(grant_data)
  );

  assign {grant_count, grant_tag[0], grant_tag[1], grant_tag[2], grant_tag[3],
          grant_frames[0], grant_frames[1], grant_frames[2], grant_frames[3], grant_epoch} = grant_data;

  // levels and pulses from other units
  logic    credit_offered;
  logic    restart_seen;
  logic    locked_seen;
  logic    inject_buffer;
  logic    inject_slot;
  logic    inject_copy;
  logic    inject_low;
  inject_t inject_seen_request;
  logic [7:0] epoch_seen;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      credit_offered <= 1'b0;
      restart_seen <= 1'b0;
      locked_seen <= 1'b0;
      inject_buffer <= 1'b0;
      inject_slot <= 1'b0;
      inject_copy <= 1'b0;
      inject_low <= 1'b0;
      inject_seen_request <= '0;
      epoch_seen <= '0;
    end else begin
      credit_offered <= credit_valid;
      restart_seen <= restart_active;
      locked_seen <= locked;

      // address bit 4 of a slot request aims at the ready queue copy of the entry
      inject_buffer <= inject_valid && inject_request.memory == INJ_BUFFER;
      inject_slot <= inject_valid && inject_request.memory == INJ_SLOT && !inject_request.address[4];
      inject_copy <= inject_valid && inject_request.memory == INJ_SLOT && inject_request.address[4];
      inject_low <= inject_request.address[13:4] == '0;
      inject_seen_request <= inject_request;
      epoch_seen <= current_epoch;
    end

  logic        buffer_write_load;
  logic [3:0]  buffer_write_enable;
  logic [12:0] buffer_write_address;
  logic [71:0] buffer_write_data;
  logic        buffer_read_load;
  logic        buffer_read_enable;
  logic [12:0] buffer_read_address;
  logic [71:0] bank_read_data [BANKS];
  logic        pi_write_enable;
  logic        status_write_enable;
  logic [3:0]  table_write_slot;
  logic [71:0] pi_write_word;
  logic [71:0] status_write_word;
  logic [1:0]  status_write_flip;
  logic [3:0]  table_read_slot;
  logic [71:0] pi_read_word;
  logic [71:0] status_read_word;
  logic        queue_write_enable;
  logic [5:0]  queue_write_entry;
  logic [63:0] queue_write_copy;
  logic [2:0]  queue_write_lane;
  logic        queue_write_parity;
  logic        queue_write_flip;
  logic        queue_available;
  logic        queue_head_record;
  logic [5:0]  queue_head;
  logic [63:0] queue_head_copy;
  logic        queue_head_parity;
  logic        queue_pop;
  logic        record_write_enable;
  logic [71:0] record_write_word;
  logic [3:0]  record_read_address;
  logic [71:0] record_read_word;
  logic        record_release;
  logic        slot_release;
  logic [3:0]  slot_release_index;
  logic        lane_drop_valid;
  logic [2:0]  lane_drop_lane;
  logic [2:0]  slot_lane [BUFFER_SLOTS];
  logic        announce_filled;

  buffer_arbiter #(.RECORDS(RECORDS)) u_arbiter (
    .clk(core_clk), .rst(core_rst),
    .lane_valid, .lane_data, .lane_type, .lane_slot, .lane_pop, .lane_in_reset,
    .lane_open_valid, .lane_open_slot, .lane_open_tag, .lane_open_epoch,
    .abort_end_valid(abort_valid), .abort_end_ready(abort_ready), .abort_end_lane(abort_lane),
    .abort_end_select(abort_select),
    .abort_end_tag(abort_tag), .abort_end_epoch(abort_epoch), .abort_end_first(abort_first),
    .announce_valid(announce_offer), .announce_ready(announce_taken), .announce_epoch(announce_offer_epoch),
    .announce_filled,
    .end_notice_valid, .end_notice_lane, .end_notice_tag,
    .slot_release, .slot_release_index, .record_release,
    .buffer_write_load, .buffer_write_enable, .buffer_write_address, .buffer_write_data,
    .pi_write_enable, .status_write_enable, .table_write_slot, .pi_write_word, .status_write_word,
    .status_write_flip,
    .queue_write_enable, .queue_write_entry, .queue_write_copy, .queue_write_lane, .queue_write_parity,
    .queue_write_flip,
    .record_write_enable, .record_write_word,
    .inject_buffer, .inject_slot, .inject_copy, .inject_low, .inject_request(inject_seen_request),
    .ev_lane_corrected, .ev_lane_uncorrectable,
    .lane_drop_valid, .lane_drop_lane
  );

  // checked-sector buffer, four banks of four slots
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    buffer_bank u_bank (
      .clk(core_clk), .rst(core_rst),
      .write_load(buffer_write_load && buffer_write_address[12:11] == 2'(bank)),
      .write_enable(buffer_write_enable[bank]),
      .write_address(buffer_write_address[10:0]),
      .write_data(buffer_write_data),
      .read_load(buffer_read_load && buffer_read_address[12:11] == 2'(bank)),
      .read_enable(buffer_read_enable && buffer_read_address[12:11] == 2'(bank)),
      .read_address(buffer_read_address[10:0]),
      .read_data(bank_read_data[bank])
    );
  end

  // slot table
  logic [71:0] pi_table [BUFFER_SLOTS];
  logic [71:0] status_table [BUFFER_SLOTS];

  always_ff @(posedge core_clk) begin
    if (pi_write_enable) pi_table[table_write_slot] <= pi_write_word;
    if (status_write_enable) status_table[table_write_slot] <= status_write_word ^ 72'(status_write_flip);
  end

  // The lane of every queued sector is also kept in flip-flops, so a sector
  // whose slot-table entry and queue copy are both bad still names its lane.
  always_ff @(posedge core_clk)
    if (queue_write_enable && !queue_write_entry[5]) slot_lane[queue_write_entry[3:0]] <= queue_write_lane;

  assign pi_read_word = pi_table[table_read_slot];
  assign status_read_word = status_table[table_read_slot];

  // end and announce records
  logic [71:0] record_memory [RECORDS];
  logic [3:0]  record_write_pointer;

  always_ff @(posedge core_clk)
    if (record_write_enable) record_memory[record_write_pointer] <= record_write_word;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) record_write_pointer <= '0;
    else if (record_write_enable) record_write_pointer <= record_write_pointer + 4'd1;

  assign record_read_word = record_memory[record_read_address];

  // Ready queue. It holds at most 16 slots and 16 records, so it never fills.
  // Each entry keeps a parity-checked copy of the header fields of its
  // frame, which stands in when the slot table or record word is
  // uncorrectable.
  logic [55:0]            queue_memory [QUEUE_DEPTH];
  logic [54:0]            queue_write_packed;
  logic [55:0]            queue_read_packed;
  logic [5:0]             queue_write_pointer;
  logic [5:0]             queue_visible_pointer;
  logic [5:0]             queue_read_pointer;
  logic [QUEUE_DELAY-1:0] queue_written;

  assign queue_write_packed = {queue_write_entry, queue_write_copy[63], queue_write_copy[58:32],
                                queue_write_copy[20:0]};

  always_ff @(posedge core_clk)
    if (queue_write_enable)
      queue_memory[queue_write_pointer[4:0]] <= {queue_write_parity ^ queue_write_flip, queue_write_packed};

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      queue_write_pointer <= '0;
      queue_visible_pointer <= '0;
      queue_read_pointer <= '0;
      queue_written <= '0;
      queue_available <= 1'b0;
      queue_head_record <= 1'b0;
    end else begin
      if (queue_write_enable) queue_write_pointer <= queue_write_pointer + 6'd1;
      queue_written <= {queue_written[QUEUE_DELAY-2:0], queue_write_enable};
      if (queue_written[QUEUE_DELAY-2]) queue_visible_pointer <= queue_visible_pointer + 6'd1;
      if (queue_pop) queue_read_pointer <= queue_read_pointer + 6'd1;

      // Registered, so it lags a pop by a cycle. The merger pops only between
      // frames, and no frame is shorter than three cycles.
      queue_available <= queue_visible_pointer != queue_read_pointer;
      queue_head_record <= queue_read_packed[54];
    end

  assign queue_read_packed = queue_memory[queue_read_pointer[4:0]];
  assign queue_head = queue_read_packed[54:49];
  assign queue_head_copy = {queue_read_packed[48], 4'h0, queue_read_packed[47:21], 11'h000, queue_read_packed[20:0]};
  assign queue_head_parity = queue_read_packed[55];

  buffer_merger u_merger (
    .clk(core_clk), .rst(core_rst), .epoch_rst,
    .credit_valid(grant_valid), .credit_ready(grant_ready), .credit_count(grant_count), .credit_tag(grant_tag),
    .credit_frames(grant_frames), .credit_epoch(grant_epoch), .credit_offered,
    .locked(locked_seen), .restart_active(restart_seen), .current_epoch(epoch_seen), .announce_filled,
    .queue_available, .queue_head, .queue_head_record, .queue_head_copy, .queue_head_parity, .queue_pop, .slot_lane,
    .record_read_address, .record_read_word, .record_release,
    .table_read_slot, .status_read_word, .pi_read_word,
    .buffer_read_load, .buffer_read_enable, .buffer_read_address, .bank_read_data,
    .slot_release, .slot_release_index,
    .tx_valid, .tx_ready, .tx_data, .tx_last,
    .ev_buffer_corrected, .ev_buffer_uncorrectable,
    .ev_sector_sent, .ev_sector_failed, .ev_app_tag_mismatch, .ev_extent_end, .ev_extent_error,
    .lane_drop_valid, .lane_drop_lane,
    .log_valid, .log_entry
  );

  // The error log feed takes no back pressure, so an entry offered while
  // log_ready is low is lost.
  logic unused;

  assign unused = &{1'b0, log_ready, queue_write_copy[62:59], queue_write_copy[31:21]};

endmodule
