`timescale 1ns/1ps
module tb_sector_buffer;
  import pi_pkg::*;

  localparam int EXTENTS = 400;
  localparam int PER_LANE = 96;
  localparam int PERIOD = 16384;

  // lane word errors
  localparam int ERROR_NONE          = 0;
  localparam int ERROR_DATA_SINGLE   = 1;
  localparam int ERROR_DATA_DOUBLE   = 2;
  localparam int ERROR_PI_DOUBLE     = 3;
  localparam int ERROR_STATUS_SINGLE = 4;
  localparam int ERROR_STATUS_DOUBLE = 5;
  localparam int ERROR_END_SINGLE    = 6;
  localparam int ERROR_END_DOUBLE    = 7;
  localparam int ERROR_PI_SINGLE     = 8;
  localparam int ERROR_END_EARLY     = 9;
  localparam int ERROR_STATUS_END    = 10;

  localparam logic [71:0] SINGLE_FLIP = 72'h20;
  localparam logic [71:0] DOUBLE_FLIP = (72'd1 << 3) | (72'd1 << 40);
  localparam logic [71:0] END_DOUBLE_FLIP = (72'd1 << 17) | (72'd1 << 50);
  localparam logic [7:0]  DET_LANE_ECC = 8'd14;
  localparam logic [7:0]  DET_SLOT_ECC = 8'd15;

  localparam logic [3:0] LOG_SECTOR    = 4'd1;
  localparam logic [3:0] LOG_EXTENT    = 4'd2;
  localparam logic [3:0] LOG_BUFFER    = 4'd3;
  localparam logic [3:0] LOG_LANE_WORD = 4'd4;

  // dut
  logic        core_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        epoch_rst = 1'b1;
  logic        lane_valid    [LANES];
  logic [71:0] lane_data     [LANES];
  logic [1:0]  lane_type     [LANES];
  logic        lane_slot     [LANES];
  logic        lane_pop      [LANES];
  logic        lane_in_reset [LANES];
  logic        lane_open_valid [LANES];
  logic        lane_open_slot  [LANES];
  logic [15:0] lane_open_tag   [LANES];
  logic [7:0]  lane_open_epoch [LANES];
  logic        abort_end_valid = 1'b0;
  logic        abort_end_ready;
  logic [2:0]  abort_end_lane = '0;
  logic [15:0] abort_end_tag = '0;
  logic [7:0]  abort_end_epoch = '0;
  logic        abort_end_first = 1'b0;
  logic        announce_valid = 1'b0;
  logic        announce_ready;
  logic [7:0]  announce_epoch = '0;
  logic        restart_active = 1'b0;
  logic        credit_valid = 1'b0;
  logic        credit_ready;
  logic [2:0]  credit_count = 3'd1;
  logic [15:0] credit_tag [4];
  logic [7:0]  credit_frames [4];
  logic [7:0]  credit_epoch = '0;
  logic [7:0]  current_epoch = '0;
  logic        locked = 1'b1;
  logic        end_notice_valid;
  logic [2:0]  end_notice_lane;
  logic [15:0] end_notice_tag;
  logic        tx_valid;
  logic        tx_ready = 1'b0;
  logic [63:0] tx_data;
  logic        tx_last;
  logic        inject_valid = 1'b0;
  inject_t     inject_request = '0;
  logic        ev_lane_corrected;
  logic        ev_lane_uncorrectable;
  logic        ev_buffer_corrected;
  logic        ev_buffer_uncorrectable;
  logic        ev_sector_sent;
  logic        ev_sector_failed;
  logic        ev_app_tag_mismatch;
  logic        ev_extent_end;
  logic        ev_extent_error;
  logic        log_valid;
  logic [35:0] log_entry;
  logic        log_ready = 1'b1;

  always #3.333 core_clk = ~core_clk;

  sector_buffer dut (.*);

  // extents
  int ext_lane [EXTENTS];
  int ext_tag [EXTENTS];
  int ext_epoch [EXTENTS];
  int ext_sectors [EXTENTS];
  int ext_partial [EXTENTS];
  int ext_error [EXTENTS];
  int ext_error_sector [EXTENTS];
  int ext_error_word [EXTENTS];
  int ext_expect_delivered [EXTENTS];
  int ext_expect_status [EXTENTS];
  int ext_expect_detail [EXTENTS];
  int ext_received [EXTENTS];
  bit ext_ended [EXTENTS];
  bit ext_noticed [EXTENTS];
  bit ext_aborting [EXTENTS];
  bit ext_abandoned [EXTENTS];
  int ext_notice_credits [EXTENTS];
  int ext_notice_cycle [EXTENTS];
  int ext_slot [EXTENTS];
  int ext_drop_index [EXTENTS];
  int ext_sent_mask [EXTENTS];
  int ext_of_tag [65536];
  int extents = 0;
  int next_tag = 16'h0100;

  // lane sources
  int lane_list [LANES][PER_LANE];
  int lane_count [LANES];
  int lane_position [LANES];
  int lane_open [LANES];
  int phase [LANES];
  int sector [LANES];
  int word [LANES];
  int stall_percent = 0;
  int reset_cycles [LANES];
  int reset_step [LANES];
  int abort_queue_lane [16];
  int abort_queue_extent [16];
  int abort_queue_first [16];
  int abort_count = 0;
  int reset_on [LANES];
  int reset_delay [LANES];
  int reset_pending [LANES];
  int resets_behind = 0;
  int open_due [LANES];
  int open_wait [LANES];

  // sink
  int       cycle = 0;
  int       errors = 0;
  int       expected_sequence = 0;
  bit       in_frame = 1'b0;
  int       frame_type;
  int       frame_count;
  int       frame_index;
  logic [63:0] frame_header;
  logic [63:0] payload [514];
  int       link_mode = 0;
  int       ready_percent = 100;
  int       gap = 0;
  int       last_announced = 0;
  int       last_periodic = -1;
  int       skip_spacing = 0;
  int       restart_rise_cycle = -1;
  int       restart_fall_cycle = -1;
  int       restart_statuses = 0;
  int       restart_immediate = 0;
  bit       sequence_free = 1'b0;
  int       sequence_gap = -1;
  int       sectors_received = 0;
  int       sectors_failed = 0;
  int       ends_received = 0;
  int       ends_failed = 0;
  int       buffer_doubles_open = 0;
  int       last_sector_cycle = -1;
  bit       only_sectors = 1'b0;
  int       sector_gap_max = 0;
  longint   sector_gap_sum = 0;
  int       sector_gaps = 0;
  bit       measure = 1'b0;

  // dispatcher side
  int       credits_accepted = 0;
  int       credits_received = 0;
  int       credit_sent_count [256];
  int       credit_sent_tag [256][4];
  int       credit_sent_frames [256][4];
  int       credit_sent_epoch [256];
  int       announces_accepted = 0;
  int       announces_received = 0;
  int       announces_resolved = 0;
  int       announced_counter = 0;
  int       repeats_possible = 0;
  int       announce_delay = -1;
  int       first_announce = 0;
  int       announce_sent_epoch [64];
  int       announce_notices [64];
  int       notices = 0;
  int       credit_rate = 0;
  int       aborts_sent = 0;
  int       ends_aborted = 0;
  int       aborted_delivered = 0;
  int       announce_rate = 0;
  int       announce_counter = 1;

  // events
  int count_lane_corrected = 0;
  int count_lane_uncorrectable = 0;
  int count_buffer_corrected = 0;
  int count_buffer_uncorrectable = 0;
  int count_sector_sent = 0;
  int count_sector_failed = 0;
  int count_extent_end = 0;
  int count_extent_error = 0;
  int count_log_sector = 0;
  int count_log_extent = 0;
  int count_log_lane = 0;
  int count_log_buffer = 0;

  // faults planted straight into the slot table and the record store
  int  fault_status_tag = -1;
  int  fault_single_tag = -1;
  int  fault_record_tag = -1;
  int  fault_both_tag = -1;
  int  fault_both_pending = 0;
  int  fault_both_slot;
  int  fault_both_entry;
  int  fault_status_pending = 0;
  int  fault_record_pending = 0;
  int  fault_slot;
  int  fault_record;
  logic [71:0] fault_flip;
  int count_log_other = 0;

  // victims of the injections aimed at the buffer and the slot table
  int  buffer_double_word = -1;
  int  slot_status_tag = -1;
  int  slot_status_index = -1;
  int  copy_flip_slot = -1;

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hff51_afd7_ed55_8ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ce_b9fe_1a85_ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic logic [63:0] data_of(input int e, input int s, input int w);
    return mix({16'(ext_tag[e]), 8'(s), 16'(w), 24'h5a5a5a});
  endfunction

  function automatic logic [63:0] pi_of(input int e, input int s);
    return mix({16'(ext_tag[e]), 8'(s), 16'hffff, 24'h3c3c3c});
  endfunction

  function automatic logic [15:0] guard_of(input int e, input int s);
    logic [63:0] x;
    x = mix({16'(ext_tag[e]), 8'(s), 16'heeee, 24'h111111});
    return x[15:0];
  endfunction

  function automatic logic [7:0] status_of(input int e, input int s);
    logic [63:0] x;
    x = mix({16'(ext_tag[e]), 8'(s), 16'hdddd, 24'h222222});
    if (x[7:0] < 8'd20) return 8'(1 << ST_GUARD);
    if (x[7:0] < 8'd30) return 8'(1 << ST_REFTAG);
    return 8'h00;
  endfunction

  function automatic logic [7:0] expected_status(input int e, input int s);
    logic [7:0] status;
    status = status_of(e, s);
    if ((ext_error[e] == ERROR_DATA_DOUBLE || ext_error[e] == ERROR_PI_DOUBLE) && ext_error_sector[e] == s)
      status = status | 8'(1 << ST_ECC);
    if (ext_error[e] == ERROR_STATUS_DOUBLE && ext_error_sector[e] == s) status = 8'(1 << ST_ECC);
    if (ext_tag[e] == fault_status_tag && s == 0) status = 8'(1 << ST_ECC);
    if (ext_tag[e] == slot_status_tag && s == slot_status_index) status = 8'(1 << ST_ECC);
    return status;
  endfunction

  // current head word of a lane source, with its planted error
  function automatic logic [73:0] head_of(input int lane);
    int e;
    logic [63:0] value;
    logic [71:0] code;
    logic [1:0]  kind;
    logic [71:0] flip;
    e = lane_list[lane][lane_position[lane]];
    flip = '0;
    case (phase[lane])
      0: begin
        kind = LW_DATA;
        value = data_of(e, sector[lane], word[lane]);
        if (sector[lane] == ext_error_sector[e] && word[lane] == ext_error_word[e]) begin
          if (ext_error[e] == ERROR_DATA_SINGLE) flip = SINGLE_FLIP;
          if (ext_error[e] == ERROR_DATA_DOUBLE) flip = DOUBLE_FLIP;
        end
      end
      1: begin
        kind = LW_PI;
        value = pi_of(e, sector[lane]);
        if (sector[lane] == ext_error_sector[e]) begin
          if (ext_error[e] == ERROR_PI_DOUBLE) flip = DOUBLE_FLIP;
          if (ext_error[e] == ERROR_PI_SINGLE) flip = SINGLE_FLIP;
        end
      end
      2: begin
        kind = LW_STATUS;
        value = {8'h00, 8'(ext_epoch[e]), guard_of(e, sector[lane]), 16'(ext_tag[e]), 4'h0, 4'(sector[lane]),
                 status_of(e, sector[lane])};
        if (sector[lane] == ext_error_sector[e]) begin
          if (ext_error[e] == ERROR_STATUS_SINGLE) flip = SINGLE_FLIP;
          if (ext_error[e] == ERROR_STATUS_DOUBLE || ext_error[e] == ERROR_STATUS_END) flip = DOUBLE_FLIP;
        end
      end
      default: begin
        kind = LW_END;
        value = {8'h00, 8'(ext_epoch[e]), 16'h0000, 16'(ext_tag[e]),
                 ext_partial[e] >= 0 ? DET_LITERAL_OVER : DET_NONE, ext_partial[e] >= 0 ? END_DECODE : END_OK};
        if (ext_error[e] == ERROR_END_SINGLE) flip = SINGLE_FLIP;
        // an END word loses its tag and epoch, so its record must take them from the extent table
        if (ext_error[e] == ERROR_END_DOUBLE || ext_error[e] == ERROR_END_EARLY || ext_error[e] == ERROR_STATUS_END)
          flip = END_DOUBLE_FLIP;
      end
    endcase
    code = secded_encode(value) ^ flip;
    return {kind, code};
  endfunction

  // step a lane source past its head word
  task automatic advance(input int lane);
    int e;
    e = lane_list[lane][lane_position[lane]];
    case (phase[lane])
      0: begin
        word[lane]++;
        if (sector[lane] == ext_sectors[e]) begin
          if (word[lane] >= ext_partial[e]) phase[lane] = 3;
        end else if (word[lane] == SECTOR_WORDS) phase[lane] = 1;
      end
      1: phase[lane] = 2;
      2: begin
        sector[lane]++;
        word[lane] = 0;
        if (sector[lane] < ext_sectors[e] || ext_partial[e] > 0) phase[lane] = 0;
        else phase[lane] = 3;
      end
      default: next_extent(lane);
    endcase
  endtask

  task automatic next_extent(input int lane);
    lane_position[lane]++;
    start_extent(lane);
  endtask

  task automatic start_extent(input int lane);
    sector[lane] = 0;
    word[lane] = 0;
    if (lane_position[lane] < lane_count[lane]) open_due[lane] = 1;
    if (lane_position[lane] >= lane_count[lane]) phase[lane] = 4;
    else if (ext_sectors[lane_list[lane][lane_position[lane]]] == 0 && ext_partial[lane_list[lane][lane_position[lane]]] <= 0)
      phase[lane] = 3;
    else phase[lane] = 0;
  endtask

  // add an extent with its expected outcome
  task automatic add_extent(input int lane, input int sectors, input int partial, input int error,
                            input int error_sector);
    int e;
    e = extents;
    extents++;
    ext_lane[e] = lane;
    ext_tag[e] = next_tag;
    ext_of_tag[next_tag] = e;
    next_tag++;
    ext_epoch[e] = 8'h40 + lane;
    ext_sectors[e] = sectors;
    ext_partial[e] = partial;
    ext_error[e] = error;
    ext_error_sector[e] = error_sector;
    ext_error_word[e] = ($urandom % SECTOR_WORDS);
    ext_received[e] = 0;
    ext_ended[e] = 1'b0;
    ext_noticed[e] = 1'b0;
    ext_aborting[e] = 1'b0;
    ext_abandoned[e] = 1'b0;
    ext_notice_credits[e] = 0;
    ext_notice_cycle[e] = -1;
    ext_slot[e] = lane_count[lane] % 2;
    ext_drop_index[e] = -1;
    ext_sent_mask[e] = 0;
    ext_expect_delivered[e] = sectors;
    ext_expect_status[e] = partial >= 0 ? END_DECODE : END_OK;
    ext_expect_detail[e] = partial >= 0 ? DET_LITERAL_OVER : DET_NONE;
    if (error == ERROR_STATUS_DOUBLE && error_sector == 0) begin
      ext_expect_delivered[e] = 0;
      if (partial < 0) begin
        ext_expect_status[e] = END_ECC;
        ext_expect_detail[e] = DET_LANE_ECC;
      end
    end
    if (error == ERROR_END_DOUBLE || error == ERROR_END_EARLY || error == ERROR_STATUS_END) begin
      ext_expect_status[e] = END_ECC;
      ext_expect_detail[e] = DET_LANE_ECC;
    end
    if (error == ERROR_STATUS_END) ext_expect_delivered[e] = 0;
    lane_list[lane][lane_count[lane]] = e;
    lane_count[lane]++;
    if (lane_count[lane] == lane_position[lane] + 1 && phase[lane] == 4) start_extent(lane);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // end of a frame
  task automatic finish_frame();
    int e;
    int tag;
    int index;
    int expect_index;
    logic [63:0] expect_word;
    logic [7:0]  status;
    logic [15:0] guard;
    bit          buffer_double;
    tag = int'(frame_header[31:16]);
    case (frame_type)
      TX_SECTOR: begin
        index = int'(frame_header[3:0]);
        e = ext_of_tag[tag];
        sectors_received++;
        if (e < 0) fail($sformatf("SECTOR for unknown tag %h", tag));
        else if (ext_abandoned[e]) begin
        end else begin
          if (ext_ended[e]) fail($sformatf("SECTOR of tag %h after its EXTENT_END", tag));
          expect_index = ext_received[e];
          if (ext_drop_index[e] >= 0 && expect_index >= ext_drop_index[e]) expect_index++;
          if (index != expect_index % 16) fail($sformatf("tag %h sector %0d, expected %0d", tag, index, expect_index));
          if (ext_expect_delivered[e] >= 0 && ext_received[e] >= ext_expect_delivered[e])
            fail($sformatf("tag %h sector %0d beyond the %0d expected", tag, index, ext_expect_delivered[e]));
          if (frame_header[51:44] != 8'(ext_epoch[e])) fail($sformatf("tag %h sector epoch %h", tag, frame_header[51:44]));
          index = expect_index;
          ext_received[e]++;
          ext_sent_mask[e] |= 1 << index;
          buffer_double = 1'b0;
          for (int w = 0; w < SECTOR_WORDS; w++) begin
            expect_word = data_of(e, index, w);
            if (ext_error[e] == ERROR_DATA_DOUBLE && ext_error_sector[e] == index && ext_error_word[e] == w)
              expect_word = expect_word ^ DOUBLE_FLIP[63:0];
            if (payload[w] != expect_word) begin
              if ((payload[w] ^ expect_word) == 64'h3 && buffer_doubles_open > 0 && !buffer_double && w == buffer_double_word) begin
                buffer_double = 1'b1;
                buffer_doubles_open--;
              end else fail($sformatf("tag %h sector %0d word %0d: %h, expected %h", tag, index, w, payload[w], expect_word));
            end
          end
          expect_word = pi_of(e, index);
          if (ext_error[e] == ERROR_PI_DOUBLE && ext_error_sector[e] == index) expect_word = expect_word ^ DOUBLE_FLIP[63:0];
          if (payload[512] != expect_word) fail($sformatf("tag %h sector %0d PI %h, expected %h", tag, index, payload[512], expect_word));
          status = expected_status(e, index) | (buffer_double ? 8'(1 << ST_ECC) : 8'h00);
          guard = (ext_error[e] == ERROR_STATUS_DOUBLE && ext_error_sector[e] == index)
                  || (ext_tag[e] == fault_status_tag && index == 0)
                  || (ext_tag[e] == slot_status_tag && index == slot_status_index) ? 16'h0000 : guard_of(e, index);
          if (payload[513] != {32'h0, guard, 8'h00, status})
            fail($sformatf("tag %h sector %0d status word %h, expected status %h guard %h", tag, index, payload[513], status, guard));
          if (payload[513][7:0] != 8'h00) sectors_failed++;
        end
      end
      TX_EXTENT_END: begin
        e = ext_of_tag[tag];
        ends_received++;
        if (payload[0][7:0] != END_OK) ends_failed++;
        if (payload[0][7:0] == END_ABORT) begin
          ends_aborted++;
          aborted_delivered += int'(payload[0][20:16]);
        end
        if (e < 0) fail($sformatf("EXTENT_END for unknown tag %h", tag));
        else if (ext_abandoned[e]) begin
        end else begin
          if (ext_ended[e]) fail($sformatf("second EXTENT_END for tag %h", tag));
          ext_ended[e] = 1'b1;
          if (frame_header[51:44] != 8'(ext_epoch[e])) fail($sformatf("tag %h end epoch %h", tag, frame_header[51:44]));
          if (int'(payload[0][20:16]) != ext_received[e])
            fail($sformatf("tag %h delivered %0d, %0d sectors received", tag, payload[0][20:16], ext_received[e]));
          if (ext_expect_delivered[e] >= 0 && int'(payload[0][20:16]) != ext_expect_delivered[e])
            fail($sformatf("tag %h delivered %0d, expected %0d", tag, payload[0][20:16], ext_expect_delivered[e]));
          if (ext_expect_status[e] >= 0 && (int'(payload[0][7:0]) != ext_expect_status[e]
                                            || int'(payload[0][15:8]) != ext_expect_detail[e]))
            fail($sformatf("tag %h end status %0d detail %0d, expected %0d %0d", tag, payload[0][7:0],
                           payload[0][15:8], ext_expect_status[e], ext_expect_detail[e]));
          if (ext_drop_index[e] >= 0) begin
            if (!payload[0][21] || int'(payload[0][47:32]) != ext_sent_mask[e])
              fail($sformatf("tag %h EXTENT_END sent flag %b mask %h, expected mask %h", tag, payload[0][21],
                             payload[0][47:32], ext_sent_mask[e]));
            if (payload[0][63:48] != '0 || payload[0][31:22] != '0) fail("EXTENT_END reserved bits");
          end else if (payload[0][63:21] != '0) fail("EXTENT_END reserved bits");
          if (ext_notice_cycle[e] < 0 || credits_received < ext_notice_credits[e])
            fail($sformatf("tag %h EXTENT_END ahead of a CREDIT offered up to five cycles after its end notice", tag));
        end
      end
      TX_CREDIT: begin
        if (credits_received >= credits_accepted) fail("CREDIT not sent by the dispatcher");
        else begin
          index = credits_received % 256;
          if (frame_count != credit_sent_count[index]) fail("CREDIT count");
          if (frame_header[51:44] != 8'(credit_sent_epoch[index]) || frame_header[31:0] != 32'h0) fail("CREDIT header");
          for (int entry = 0; entry < credit_sent_count[index] && entry < frame_count; entry++)
            if (payload[entry] != {32'h0, 16'(credit_sent_tag[index][entry]), 8'h00, 8'(credit_sent_frames[index][entry])})
              fail($sformatf("CREDIT entry %0d: %h", entry, payload[entry]));
        end
        credits_received++;
      end
      TX_LINK_STATUS: begin
        if (frame_header[31:0] != 32'h0 || frame_header[51:44] != payload[0][7:0]) fail("LINK_STATUS header");
        if (payload[0][63:11] != '0) fail("LINK_STATUS reserved bits");
        if (payload[0][8] != locked) fail("LINK_STATUS lock");
        // the merger gives an announce the epoch that is current when it leaves, which resolves every
        // announce taken up to that epoch, and a later one that would repeat it leaves without the flag
        if (payload[0][9]) begin
          index = announces_resolved % 64;
          if (announces_resolved >= announces_accepted) fail("announce not asked for");
          else begin
            int carried;
            carried = -1;
            for (int k = announce_counter - 1; k >= announce_sent_epoch[index] && carried < 0; k--)
              if (payload[0][7:0] == 8'(k)) carried = k;
            if (payload[0][10] || carried < 0 || int'(payload[0][7:0]) == last_announced)
              fail($sformatf("announce epoch %h restart %b, oldest waiting %h, current %h", payload[0][7:0], payload[0][10],
                             8'(announce_sent_epoch[index]), 8'(announce_counter - 1)));
            if (ends_received < announce_notices[index]) fail("announce ahead of an EXTENT_END queued before it");
            if (carried >= 0) announced_counter = carried;
            announces_resolved++;
            while (announces_resolved < announces_accepted && announce_sent_epoch[announces_resolved % 64] <= announced_counter) begin
              repeats_possible++;
              announces_resolved++;
            end
          end
          last_announced = int'(payload[0][7:0]);
          announces_received++;
        end else if (repeats_possible > 0 && last_periodic >= 0 && cycle - last_periodic < PERIOD - 600) begin
          if (int'(payload[0][7:0]) != last_announced || payload[0][10]) fail($sformatf("repeated announce epoch %h", payload[0][7:0]));
          repeats_possible--;
        end else begin
          if (int'(payload[0][7:0]) != last_announced) fail($sformatf("periodic LINK_STATUS epoch %h", payload[0][7:0]));
          if (payload[0][10]) begin
            restart_statuses++;
            if (restart_rise_cycle < 0 || (restart_fall_cycle > restart_rise_cycle && cycle - restart_fall_cycle > 60))
              fail("LINK_STATUS with the restart flag while no restart is active");
            if (restart_rise_cycle >= 0 && cycle - restart_rise_cycle < 100) restart_immediate++;
          end else if (restart_rise_cycle >= 0 && restart_fall_cycle < restart_rise_cycle && cycle - restart_rise_cycle > 60)
            fail("LINK_STATUS without the restart flag while a restart is active");
          if (skip_spacing > 0) skip_spacing--;
          else if (last_periodic >= 0 && (cycle - last_periodic > PERIOD + 600 || cycle - last_periodic < PERIOD - 600))
            fail($sformatf("periodic LINK_STATUS after %0d cycles", cycle - last_periodic));
          last_periodic = cycle;
        end
      end
      default: fail("frame type");
    endcase
  endtask

  // one clock of sources, dispatcher and sink
  always @(posedge core_clk) begin
    cycle++;

    // events
    if (ev_lane_corrected) count_lane_corrected++;
    if (ev_lane_uncorrectable) count_lane_uncorrectable++;
    if (ev_buffer_corrected) count_buffer_corrected++;
    if (ev_buffer_uncorrectable) count_buffer_uncorrectable++;
    if (ev_sector_sent) count_sector_sent++;
    if (ev_sector_failed) count_sector_failed++;
    if (ev_extent_end) count_extent_end++;
    if (ev_extent_error) count_extent_error++;
    if (log_valid && log_ready)
      case (log_entry[35:32])
        LOG_SECTOR: count_log_sector++;
        LOG_EXTENT: count_log_extent++;
        LOG_LANE_WORD: count_log_lane++;
        LOG_BUFFER: count_log_buffer++;
        default: count_log_other++;
      endcase

    if (dut.status_write_enable && dut.status_write_word[11:8] == 4'd0
        && (int'(dut.status_write_word[31:16]) == fault_status_tag || int'(dut.status_write_word[31:16]) == fault_single_tag)) begin
      fault_status_pending = 1;
      fault_slot = int'(dut.table_write_slot);
      fault_flip = int'(dut.status_write_word[31:16]) == fault_status_tag ? DOUBLE_FLIP : SINGLE_FLIP;
    end
    if (dut.record_write_enable && int'(dut.record_write_word[47:32]) == fault_record_tag) begin
      fault_record_pending = 1;
      fault_record = int'(dut.record_write_pointer);
    end
    if (dut.status_write_enable && dut.status_write_word[11:8] == 4'd1 && int'(dut.status_write_word[31:16]) == fault_both_tag) begin
      fault_both_pending = 1;
      fault_both_slot = int'(dut.table_write_slot);
      fault_both_entry = int'(dut.queue_write_pointer[4:0]);
      if (!dut.queue_write_enable) fail("slot table and ready queue not written together");
    end

    // the words that the aimed injections reached
    if (dut.queue_write_enable && dut.queue_write_flip) begin
      copy_flip_slot = int'(dut.queue_write_entry[3:0]);
      if (dut.queue_write_entry[5] || !dut.status_write_enable) fail("queue copy flip not on a sector entry");
    end
    if (dut.status_write_enable && dut.status_write_flip == 2'b11) begin
      slot_status_tag = int'(dut.status_write_word[31:16]);
      slot_status_index = int'(dut.status_write_word[11:8]);
    end

    if (core_rst) begin
      if (tx_valid) fail("tx_valid in reset");
      for (int lane = 0; lane < LANES; lane++)
        if (lane_pop[lane]) fail("lane_pop in reset");
    end

    // lane sources
    for (int lane = 0; lane < LANES; lane++) begin
      // a lane reset a given number of cycles behind a word taken by the buffer
      if (reset_pending[lane] > 0) begin
        reset_pending[lane]--;
        if (reset_pending[lane] == 0) reset_cycles[lane] = 4;
      end
      if (reset_on[lane] != 0 && lane_pop[lane] && lane_valid[lane]
          && ((reset_on[lane] == 1 && lane_type[lane] == LW_END) || (reset_on[lane] == 2 && lane_type[lane] == LW_STATUS))) begin
        if (reset_delay[lane] == 0) reset_cycles[lane] = 4;
        else reset_pending[lane] = reset_delay[lane];
        reset_on[lane] = 0;
        resets_behind++;
      end
      if (lane_pop[lane] && lane_valid[lane]) begin
        advance(lane);
        lane_valid[lane] <= 1'b0;
      end else if (lane_valid[lane]) begin
        lane_valid[lane] <= !lane_in_reset[lane];
      end

      // the open command of an extent reaches the buffer before its first word
      lane_open_valid[lane] <= 1'b0;
      if (open_wait[lane] > 0) open_wait[lane]--;
      if (open_due[lane] != 0 && !core_rst) begin
        int e;
        e = lane_list[lane][lane_position[lane]];
        lane_open_valid[lane] <= 1'b1;
        lane_open_slot[lane] <= ext_slot[e] != 0;
        lane_open_tag[lane] <= 16'(ext_tag[e]);
        lane_open_epoch[lane] <= 8'(ext_epoch[e]);
        open_due[lane] = 0;
        open_wait[lane] = 3;
      end

      // a word once shown stays until it is popped, as from the lane FIFO
      if ((lane_pop[lane] || !lane_valid[lane]) && !core_rst && !lane_in_reset[lane] && reset_cycles[lane] == 0
          && reset_pending[lane] == 0 && phase[lane] != 4 && open_wait[lane] == 0 && open_due[lane] == 0
          && $urandom % 100 >= stall_percent) begin
        lane_valid[lane] <= 1'b1;
        {lane_type[lane], lane_data[lane]} <= head_of(lane);
        lane_slot[lane] <= ext_slot[lane_list[lane][lane_position[lane]]] != 0;
      end
    end

    // end notices
    if (end_notice_valid) begin
      int e;
      e = ext_of_tag[end_notice_tag];
      notices++;
      if (e < 0) fail($sformatf("end notice for unknown tag %h", end_notice_tag));
      else if (!ext_abandoned[e]) begin
        if (ext_noticed[e]) fail($sformatf("second end notice for tag %h", end_notice_tag));
        if (ext_lane[e] != int'(end_notice_lane)) fail($sformatf("end notice of tag %h on lane %0d", end_notice_tag, end_notice_lane));
        ext_noticed[e] = 1'b1;
        ext_notice_cycle[e] = cycle;
      end
    end

    // every CREDIT first offered up to five cycles after an end notice must leave before that EXTENT_END
    for (int e = 0; e < extents; e++)
      if (ext_noticed[e] && ext_notice_cycle[e] == cycle - 5) ext_notice_credits[e] = credits_accepted + int'(credit_valid);

    // lane resets, with the dispatcher's aborts from the second cycle on
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset_cycles[lane] > 0) begin
        if (!lane_in_reset[lane]) begin
          lane_in_reset[lane] <= 1'b1;
          lane_valid[lane] <= 1'b0;
          reset_step[lane] = 0;
        end else begin
          reset_step[lane]++;
          // the dispatcher ends its running and queued extents of the lane
          // as the dispatcher, which waits 16 cycles after it sees the reset for notices still on their way
          if (reset_step[lane] == 17) begin
            int first;
            first = 1;
            while (lane_open[lane] < lane_count[lane] && (ext_noticed[lane_list[lane][lane_open[lane]]]
                                                          || ext_aborting[lane_list[lane][lane_open[lane]]]))
              lane_open[lane]++;
            for (int k = lane_open[lane]; k < lane_count[lane] && k < lane_open[lane] + 2; k++) begin
              int e;
              e = lane_list[lane][k];
              abort_queue_lane[abort_count] = lane;
              abort_queue_extent[abort_count] = e;
              abort_queue_first[abort_count] = first;
              abort_count++;
              ext_aborting[e] = 1'b1;
              ext_expect_delivered[e] = -1;
              ext_expect_status[e] = END_ABORT;
              ext_expect_detail[e] = DET_LANE_RESET;
              first = 0;
              if (lane_position[lane] < k + 1) lane_position[lane] = k + 1;
            end
            start_extent(lane);
          end
          if (reset_step[lane] > 17) begin
            bit waiting;
            waiting = 1'b0;
            for (int k = 0; k < abort_count; k++) if (abort_queue_lane[k] == lane) waiting = 1'b1;
            if (!waiting) reset_cycles[lane]--;
            if (reset_cycles[lane] == 0) lane_in_reset[lane] <= 1'b0;
          end
        end
      end
    end

    if (abort_end_valid && abort_end_ready) begin
      aborts_sent++;
      for (int k = 0; k + 1 < abort_count; k++) begin
        abort_queue_lane[k] = abort_queue_lane[k + 1];
        abort_queue_extent[k] = abort_queue_extent[k + 1];
        abort_queue_first[k] = abort_queue_first[k + 1];
      end
      abort_count--;
    end
    if (abort_count > 0) begin
      abort_end_valid <= 1'b1;
      abort_end_lane <= 3'(abort_queue_lane[0]);
      abort_end_tag <= 16'(ext_tag[abort_queue_extent[0]]);
      abort_end_epoch <= 8'(ext_epoch[abort_queue_extent[0]]);
      abort_end_first <= abort_queue_first[0] != 0;
    end else abort_end_valid <= 1'b0;

    // credits
    if (credit_valid && credit_ready) begin
      int index;
      index = credits_accepted % 256;
      credit_sent_count[index] = int'(credit_count);
      credit_sent_epoch[index] = int'(credit_epoch);
      for (int entry = 0; entry < 4; entry++) begin
        credit_sent_tag[index][entry] = int'(credit_tag[entry]);
        credit_sent_frames[index][entry] = int'(credit_frames[entry]);
      end
      credits_accepted++;
      credit_valid <= 1'b0;
    end else if (!credit_valid && !core_rst && $urandom % 1000 < credit_rate) begin
      credit_valid <= 1'b1;
      credit_count <= 3'(1 + $urandom % 4);
      credit_epoch <= 8'($urandom);
      for (int entry = 0; entry < 4; entry++) begin
        credit_tag[entry] <= 16'($urandom);
        credit_frames[entry] <= 8'(1 + $urandom % 4);
      end
    end

    // announces
    // the dispatcher steps its epoch six cycles before it offers the announce, and never to zero here
    if (announce_valid && announce_ready) begin
      int index;
      index = announces_accepted % 64;
      announce_sent_epoch[index] = announce_counter - 1;
      announce_notices[index] = notices;
      if (announce_counter - 1 <= announced_counter) begin
        repeats_possible++;
        announces_resolved++;
      end
      announces_accepted++;
      announce_valid <= 1'b0;
    end else if (announce_delay > 0) begin
      announce_delay--;
    end else if (announce_delay == 0) begin
      announce_delay = -1;
      announce_valid <= 1'b1;
      announce_epoch <= 8'(announce_counter - 1);
    end else if (!announce_valid && !core_rst && $urandom % 1000 < announce_rate) begin
      if (8'(announce_counter) == 8'd0) announce_counter++;
      current_epoch <= 8'(announce_counter);
      announce_counter++;
      announce_delay = 5;
    end

    // transmit sink
    if (tx_valid && tx_ready) begin
      if (!in_frame) begin
        frame_header = tx_data;
        frame_type = int'(tx_data[63:60]);
        frame_count = int'(tx_data[43:32]);
        frame_index = 0;
        in_frame = 1'b1;
        // after a soft core reset the sequence goes on, past the frames that the reset lost
        if (sequence_free) begin
          sequence_gap = (int'(tx_data[59:52]) - expected_sequence % 256 + 256) % 256;
          if (sequence_gap > 20) fail($sformatf("sequence %0d after a soft reset, %0d before it", tx_data[59:52], expected_sequence % 256));
          expected_sequence += sequence_gap;
          sequence_free = 1'b0;
        end
        if (int'(tx_data[59:52]) != expected_sequence % 256)
          fail($sformatf("sequence %0d, expected %0d", tx_data[59:52], expected_sequence % 256));
        expected_sequence++;
        if (tx_last) fail("tx_last on a header");
        case (frame_type)
          TX_SECTOR: if (frame_count != 514) fail("SECTOR count");
          TX_EXTENT_END, TX_LINK_STATUS: if (frame_count != 1) fail("count of a one-word frame");
          TX_CREDIT: if (frame_count < 1 || frame_count > 4) fail("CREDIT count");
          default: fail($sformatf("frame type %0d", frame_type));
        endcase
        if (frame_type == TX_SECTOR) begin
          if (measure && only_sectors && last_sector_cycle >= 0) begin
            sector_gaps++;
            sector_gap_sum += cycle - last_sector_cycle;
            if (cycle - last_sector_cycle > sector_gap_max) sector_gap_max = cycle - last_sector_cycle;
          end
          last_sector_cycle = cycle;
          only_sectors = 1'b1;
        end else only_sectors = 1'b0;
      end else begin
        if (frame_index < 514) payload[frame_index] = tx_data;
        frame_index++;
        if (tx_last != (frame_index == frame_count)) fail($sformatf("tx_last at word %0d of %0d", frame_index, frame_count));
        if (tx_last || frame_index >= frame_count) begin
          in_frame = 1'b0;
          finish_frame();
        end
      end
      if (tx_last) gap = 3;
    end
    if (link_mode != 0) begin
      if (gap > 0 && !(tx_valid && tx_ready && tx_last)) gap--;
      tx_ready <= !core_rst && gap == 0 && !(tx_valid && tx_ready && tx_last);
    end else tx_ready <= !core_rst && $urandom % 100 < ready_percent;
  end

  always @(negedge core_clk) begin
    if (fault_status_pending != 0) begin
      dut.status_table[fault_slot] = dut.status_table[fault_slot] ^ fault_flip;
      fault_status_pending = 0;
    end
    if (fault_record_pending != 0) begin
      dut.record_memory[fault_record] = dut.record_memory[fault_record] ^ DOUBLE_FLIP;
      fault_record_pending = 0;
    end
    if (fault_both_pending != 0) begin
      dut.status_table[fault_both_slot] = dut.status_table[fault_both_slot] ^ DOUBLE_FLIP;
      dut.queue_memory[fault_both_entry] = dut.queue_memory[fault_both_entry] ^ (56'd1 << 30);
      fault_both_pending = 0;
    end
  end

  task automatic inject(input logic [2:0] memory, input logic double_bit, input logic [13:0] address);
    @(negedge core_clk);
    inject_request.memory = memory;
    inject_request.lane = 3'd0;
    inject_request.double_bit = double_bit;
    inject_request.address = address;
    inject_valid = 1'b1;
    @(negedge core_clk);
    inject_valid = 1'b0;
  endtask

  // an aimed injection stays armed until its word is written
  task automatic wait_fired();
    int start;
    start = cycle;
    while ((dut.u_arbiter.buffer_armed || dut.u_arbiter.slot_armed || dut.u_arbiter.copy_armed) && cycle - start < 40000)
      @(posedge core_clk);
    if (dut.u_arbiter.buffer_armed || dut.u_arbiter.slot_armed || dut.u_arbiter.copy_armed)
      fail("an aimed injection never reached its word");
  endtask

  // phases
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_all_ended(input int limit);
    int start;
    bit done;
    start = cycle;
    done = 1'b0;
    while (!done && cycle - start < limit) begin
      @(posedge core_clk);
      done = 1'b1;
      for (int e = 0; e < extents; e++) if (!ext_ended[e] && !ext_abandoned[e]) done = 1'b0;
      if (in_frame || abort_count > 0 || credits_received < credits_accepted
          || announces_resolved < announces_accepted || announce_valid || announce_delay >= 0)
        done = 1'b0;
    end
    if (!done) begin
      for (int e = 0; e < extents; e++)
        if (!ext_ended[e] && !ext_abandoned[e])
          fail($sformatf("tag %h never ended (lane %0d, %0d of %0d sectors)", ext_tag[e], ext_lane[e], ext_received[e],
                         ext_expect_delivered[e]));
      fail("time-out waiting for the extents");
    end
  endtask

  task automatic clear_counts();
    count_lane_corrected = 0;
    count_lane_uncorrectable = 0;
    count_buffer_corrected = 0;
    count_buffer_uncorrectable = 0;
    count_sector_sent = 0;
    count_sector_failed = 0;
    count_extent_end = 0;
    count_extent_error = 0;
    count_log_sector = 0;
    count_log_extent = 0;
    count_log_lane = 0;
    count_log_buffer = 0;
    count_log_other = 0;
    sectors_received = 0;
    sectors_failed = 0;
    ends_received = 0;
    ends_failed = 0;
  endtask

  task automatic check_count(input string name, input int got, input int expected);
    if (got != expected) fail($sformatf("%s: %0d, expected %0d", name, got, expected));
  endtask

  // with every extent ended, every slot and record is free again
  task automatic check_idle();
    wait_cycles(40);
    check_count("free slots", $countones(dut.u_arbiter.free_map), BUFFER_SLOTS);
    check_count("free records", int'(dut.u_arbiter.record_free), 16);
    for (int lane = 0; lane < LANES; lane++)
      if (dut.u_arbiter.has_slot[lane]) fail($sformatf("lane %0d still holds a slot", lane));
  endtask

  int first_extent;
  int scale;
  int lane_singles;
  int lane_doubles;
  int lane_drops;
  int expect_failed;
  int expect_ends_failed;
  int expect_sectors;
  int counted;

  initial begin
    for (int tag = 0; tag < 65536; tag++) ext_of_tag[tag] = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_data[lane] = '0;
      lane_type[lane] = '0;
      lane_slot[lane] = 1'b0;
      lane_in_reset[lane] = 1'b0;
      lane_open_valid[lane] = 1'b0;
      lane_open_slot[lane] = 1'b0;
      lane_open_tag[lane] = '0;
      lane_open_epoch[lane] = '0;
      reset_delay[lane] = 0;
      reset_pending[lane] = 0;
      open_due[lane] = 0;
      open_wait[lane] = 0;
      lane_count[lane] = 0;
      lane_position[lane] = 0;
      lane_open[lane] = 0;
      phase[lane] = 4;
      reset_cycles[lane] = 0;
      reset_step[lane] = 0;
      reset_on[lane] = 0;
    end
    for (int entry = 0; entry < 4; entry++) begin
      credit_tag[entry] = '0;
      credit_frames[entry] = '0;
    end
    // +short cuts the extent counts for the slower simulator
    scale = $test$plusargs("short") ? 1 : 3;
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    restart_active = 1'b1;
    epoch_rst = 1'b0;
    core_rst = 1'b0;

    // restart status at once after the hard reset
    $display("phase restart");
    restart_rise_cycle = cycle;
    wait_cycles(300);
    @(negedge core_clk);
    restart_active = 1'b0;
    restart_fall_cycle = cycle;
    wait_cycles(100);
    check_count("immediate restart statuses", restart_immediate, 1);

    // mixed traffic with lane word errors, early ends, stalls, credits and announces
    $display("phase mixed");
    clear_counts();
    first_extent = extents;
    stall_percent = 20;
    ready_percent = 85;
    credit_rate = 4;
    announce_rate = 1;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 2 + 2 * scale - (lane % 2); k++) begin
        int sectors;
        int partial;
        int error;
        int error_sector;
        sectors = 1 + $urandom % 3;
        partial = $urandom % 4 == 0 ? int'($urandom % SECTOR_WORDS) : -1;
        error = (lane * 7 + k) % 9;
        error_sector = $urandom % sectors;
        if (error == ERROR_STATUS_DOUBLE && k % 2 == 0) error_sector = 0;
        if (error == ERROR_END_DOUBLE || error == ERROR_END_SINGLE) partial = -1;
        if (error == ERROR_STATUS_DOUBLE && error_sector == 0) partial = -1;
        add_extent(lane, sectors, partial, error, error_sector);
      end

    // uncorrectable END words of extents with no good STATUS word before them
    add_extent(1, 0, 100, ERROR_END_EARLY, 0);
    add_extent(2, 0, 0, ERROR_END_EARLY, 0);
    add_extent(3, 1, -1, ERROR_STATUS_END, 0);

    // a sector whose slot-table entry and queue copy are both bad
    add_extent(5, 3, -1, ERROR_NONE, 0);
    fault_both_tag = ext_tag[extents - 1];
    ext_drop_index[extents - 1] = 1;
    ext_expect_delivered[extents - 1] = 2;
    ext_expect_status[extents - 1] = END_ECC;
    ext_expect_detail[extents - 1] = DET_SLOT_ECC;

    for (int e = first_extent; e < extents; e++)
      if (ext_error[e] == ERROR_NONE && ext_tag[e] != fault_both_tag) begin
        if (fault_status_tag < 0) fault_status_tag = ext_tag[e];
        else if (fault_single_tag < 0) fault_single_tag = ext_tag[e];
        else if (fault_record_tag < 0) fault_record_tag = ext_tag[e];
      end
    if (fault_record_tag < 0) fail("no extent for the planted table faults");
    wait_all_ended(400000);
    credit_rate = 0;
    announce_rate = 0;
    wait_all_ended(20000);
    lane_singles = 0;
    lane_doubles = 0;
    lane_drops = 0;
    expect_failed = 0;
    expect_ends_failed = 0;
    expect_sectors = 0;
    for (int e = first_extent; e < extents; e++) begin
      if (ext_error[e] == ERROR_DATA_SINGLE || ext_error[e] == ERROR_STATUS_SINGLE || ext_error[e] == ERROR_END_SINGLE
          || ext_error[e] == ERROR_PI_SINGLE) lane_singles++;
      if (ext_error[e] == ERROR_DATA_DOUBLE || ext_error[e] == ERROR_PI_DOUBLE || ext_error[e] == ERROR_STATUS_DOUBLE
          || ext_error[e] == ERROR_END_DOUBLE || ext_error[e] == ERROR_END_EARLY) lane_doubles++;
      if (ext_error[e] == ERROR_STATUS_END) lane_doubles += 2;
      if ((ext_error[e] == ERROR_STATUS_DOUBLE && ext_error_sector[e] == 0) || ext_error[e] == ERROR_STATUS_END) lane_drops++;
      if (ext_expect_status[e] != END_OK) expect_ends_failed++;
      counted = 0;
      for (int s = 0; counted < ext_expect_delivered[e]; s++)
        if (s != ext_drop_index[e]) begin
          counted++;
          expect_sectors++;
          if (expected_status(e, s) != 8'h00) expect_failed++;
        end
    end
    check_count("sectors received", sectors_received, expect_sectors);
    check_count("ev_lane_corrected", count_lane_corrected, lane_singles);
    check_count("ev_lane_uncorrectable", count_lane_uncorrectable, lane_doubles);
    check_count("ev_buffer_corrected", count_buffer_corrected, 1);
    check_count("ev_buffer_uncorrectable", count_buffer_uncorrectable, 3);
    check_count("buffer log entries", count_log_buffer, 3);
    check_count("ev_sector_sent", count_sector_sent, sectors_received);
    check_count("ev_sector_failed", count_sector_failed, expect_failed);
    check_count("ev_extent_end", count_extent_end, extents - first_extent);
    check_count("ev_extent_error", count_extent_error, expect_ends_failed);
    check_count("sector log entries", count_log_sector, expect_failed);
    check_count("extent log entries", count_log_extent, expect_ends_failed);
    check_count("lane word log entries", count_log_lane, lane_drops);
    check_count("other log entries", count_log_other, 0);
    check_idle();
    $display("  %0d extents, %0d sectors (%0d failed), %0d credits, %0d announces, %0d single and %0d double lane errors",
             extents - first_extent, sectors_received, sectors_failed, credits_received, announces_received,
             lane_singles, lane_doubles);

    // CREDITs offered around every end notice, which must all leave ahead of the EXTENT_END
    $display("phase credits and ends");
    clear_counts();
    first_extent = extents;
    stall_percent = 0;
    ready_percent = 100;
    credit_rate = 300;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 4 * scale; k++) add_extent(lane, 0, 1 + $urandom % 8, ERROR_NONE, 0);
    wait_cycles(30000);
    for (int e = first_extent; e < extents; e++)
      if (!ext_ended[e]) fail($sformatf("tag %h not ended while CREDITs kept coming", ext_tag[e]));
    credit_rate = 0;
    wait_all_ended(20000);
    check_count("ev_extent_end", count_extent_end, extents - first_extent);
    check_idle();
    $display("  %0d extents, %0d credits", extents - first_extent, credits_received);

    // lane resets in mid-traffic, ended by the dispatcher's aborts
    $display("phase lane reset");
    clear_counts();
    first_extent = extents;
    stall_percent = 10;
    ready_percent = 90;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 1 + scale; k++) add_extent(lane, 2 + $urandom % 3, -1, ERROR_NONE, 0);
    reset_on[3] = 1;
    reset_on[0] = 2;
    wait_cycles(1500);
    reset_cycles[1] = 6;
    wait_cycles(5500);
    reset_cycles[4] = 3;
    reset_cycles[2] = 40;
    wait_cycles(4000);
    reset_cycles[1] = 5;
    wait_cycles(3000);
    reset_cycles[5] = 4;
    reset_cycles[0] = 4;
    wait_all_ended(400000);
    if (resets_behind != 2) fail("a reset behind a chosen word never came");
    check_idle();

    // a lane reset one to six cycles after the buffer took an END word, which then ends its extent or is dropped
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 3; k++) add_extent(lane, 1, -1, ERROR_NONE, 0);
      reset_on[lane] = 1;
      reset_delay[lane] = lane + 1;
    end
    wait_all_ended(400000);
    if (resets_behind != 2 + LANES) fail("a reset behind an END word never came");
    for (int lane = 0; lane < LANES; lane++) reset_delay[lane] = 0;
    check_idle();
    check_count("ev_extent_end", count_extent_end, extents - first_extent);
    check_count("ev_sector_sent", count_sector_sent, sectors_received);
    if (aborts_sent < 6 || ends_aborted != aborts_sent) fail($sformatf("%0d aborts asked for, %0d ABORT ends", aborts_sent, ends_aborted));
    $display("  %0d extents, %0d sectors received, %0d aborts with %0d sectors delivered", extents - first_extent,
             sectors_received, aborts_sent, aborted_delivered);

    // full rate through the transmit link's gaps, with flips injected into the buffer
    $display("phase full rate");
    clear_counts();
    first_extent = extents;
    stall_percent = 0;
    link_mode = 1;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < scale; k++) add_extent(lane, 5 + scale, -1, ERROR_NONE, 0);
    wait_cycles(3000);
    measure = 1'b1;
    inject(INJ_BUFFER, 1'b0, 14'({4'd2, 9'd77}));
    inject(INJ_SLOT, 1'b0, 14'd1);
    wait_fired();
    buffer_double_word = 300;
    buffer_doubles_open = 1;
    inject(INJ_BUFFER, 1'b1, 14'({4'd4, 9'd300}));
    inject(INJ_SLOT, 1'b1, 14'd3);
    inject(INJ_SLOT, 1'b1, 14'd21);
    wait_fired();
    wait_cycles(2);
    if (copy_flip_slot != 5) fail($sformatf("the queue copy injection for slot 5 reached slot %0d", copy_flip_slot));
    wait_cycles(20000);
    measure = 1'b0;
    wait_all_ended(400000);
    check_count("ev_buffer_corrected", count_buffer_corrected, 2);
    check_count("ev_buffer_uncorrectable", count_buffer_uncorrectable, 2);
    check_count("buffer double found", buffer_doubles_open, 0);
    if (slot_status_tag < 0) fail("a slot-table injection never reached its entry");
    check_count("ev_sector_failed", count_sector_failed, sectors_failed);
    $display("  %0d sector gaps, mean %.2f, largest %0d cycles", sector_gaps,
             sector_gaps > 0 ? real'(sector_gap_sum) / sector_gaps : 0.0, sector_gap_max);
    if (sector_gaps < 20 || sector_gap_max > 518) fail("SECTOR frames slower than one in 518 cycles");
    check_idle();

    // core reset in mid-traffic, then a clean run
    $display("phase core reset");
    clear_counts();
    link_mode = 0;
    ready_percent = 90;
    stall_percent = 10;
    credit_rate = 4;
    first_extent = extents;
    for (int lane = 0; lane < LANES; lane++) add_extent(lane, 3, -1, ERROR_NONE, 0);
    wait_cycles(1800);
    @(negedge core_clk);
    core_rst = 1'b1;
    credit_rate = 0;
    wait_cycles(2);
    for (int e = first_extent; e < extents; e++) ext_abandoned[e] = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_position[lane] = lane_count[lane];
      lane_open[lane] = lane_count[lane];
      phase[lane] = 4;
      lane_valid[lane] = 1'b0;
    end
    @(negedge core_clk);
    credit_valid = 1'b1;
    credit_count = 3'd2;
    credit_epoch = 8'h77;
    wait_cycles(8);
    if (credit_ready) fail("credit_ready in reset");
    @(negedge core_clk);
    in_frame = 1'b0;
    sequence_free = 1'b1;
    last_periodic = -1;
    credits_received = credits_accepted;
    announces_resolved = announces_accepted;
    core_rst = 1'b0;
    @(posedge core_clk);
    if (credit_ready) fail("credit_ready in the first cycle after reset");
    first_extent = extents;
    for (int lane = 0; lane < LANES; lane++) add_extent(lane, 2, -1, ERROR_NONE, 0);
    wait_all_ended(400000);
    check_count("sectors after the core reset", sectors_received, 12);
    $display("  sequence gap after the soft reset %0d", sequence_gap);

    // a soft reset with nothing in flight keeps the sequence exactly
    $display("phase quiet soft reset");
    @(negedge core_clk);
    core_rst = 1'b1;
    wait_cycles(4);
    @(negedge core_clk);
    core_rst = 1'b0;
    last_periodic = -1;
    wait_cycles(10);
    credit_rate = 1000;
    wait_cycles(3);
    credit_rate = 0;
    wait_all_ended(20000);
    if (credits_received != credits_accepted || credits_accepted == 0) fail("no CREDIT after the quiet soft reset");

    // announces offered while one waits behind a stalled link give one announce, of the last epoch
    $display("phase announce waits");
    ready_percent = 0;
    credit_rate = 1000;
    wait_cycles(200);
    credit_rate = 0;
    first_announce = announces_received;
    notices = ends_received;
    for (int i = 0; i < 3; i++) begin
      announce_rate = 1000;
      wait_cycles(2);
      announce_rate = 0;
      wait_cycles(40);
    end
    ready_percent = 100;
    wait_all_ended(40000);
    check_count("announces after three epochs started while one waited", announces_received - first_announce, 1);
    if (last_announced != int'(8'(announce_counter - 1))) fail($sformatf("announced epoch %h, current %h", last_announced, 8'(announce_counter - 1)));

    // a hard reset restarts the sequence and sends restart statuses until the acknowledgement
    $display("phase hard reset");
    @(negedge core_clk);
    core_rst = 1'b1;
    epoch_rst = 1'b1;
    restart_active = 1'b1;
    wait_cycles(4);
    @(negedge core_clk);
    in_frame = 1'b0;
    expected_sequence = 0;
    last_announced = 0;
    announced_counter = announce_counter - 1;
    last_periodic = -1;
    restart_immediate = 0;
    restart_statuses = 0;
    restart_rise_cycle = cycle;
    core_rst = 1'b0;
    epoch_rst = 1'b0;
    wait_cycles(PERIOD + 1000);
    check_count("immediate restart statuses", restart_immediate, 1);
    check_count("restart statuses", restart_statuses, 2);
    @(negedge core_clk);
    restart_active = 1'b0;
    restart_fall_cycle = cycle;
    notices = ends_received;
    announce_rate = 1000;
    wait_cycles(3);
    announce_rate = 0;
    first_extent = extents;
    for (int lane = 0; lane < LANES; lane++) add_extent(lane, 1, -1, ERROR_NONE, 0);
    wait_all_ended(400000);
    wait_cycles(PERIOD);
    check_count("restart statuses after the acknowledgement", restart_statuses, 2);
    if (last_announced == 0 || announces_resolved != announces_accepted) fail("no announce after the restart");

    $display("tb_sector_buffer: %0d errors, %0d cycles", errors, cycle);
    if (errors == 0) $display("PASS tb_sector_buffer");
    else $display("FAIL tb_sector_buffer");
    $finish;
  end

endmodule
