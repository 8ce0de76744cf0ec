`timescale 1ns/1ps
module backdoor
  import pi_pkg::*;
();

  localparam int MAX_BLOCKS = 2048;

  function automatic void error(input string message);
    tb_top.error(message);
  endfunction

  // lane of every opening, from the OPEN commands of the dispatcher
  int          lane_of_block [MAX_BLOCKS];
  realtime     lane_open_time [MAX_BLOCKS];

  initial
    for (int b = 0; b < MAX_BLOCKS; b++) lane_of_block[b] = -1;

  // the descriptor is copied whole, because Icarus fails on a field of an array element
  always @(posedge tb_top.dut.core_clk) begin : open_commands
    extent_desc_t descriptor;
    for (int lane = 0; lane < LANES; lane++)
      if (tb_top.dut.cmd_valid[lane] && tb_top.dut.cmd_ready[lane] && tb_top.dut.cmd_type[lane] == CMD_OPEN) begin
        descriptor = tb_top.dut.cmd_desc[lane];
        opened_on(lane, int'(descriptor.tag));
      end
  end

  function automatic void opened_on(input int lane, input int tag);
    int block;
    if (tb_top.u_asic.trace) $display("tb: trace %0.3f us OPEN command for %04h to lane %0d", $realtime / 1000.0, tag[15:0], lane);
    if (tag == tb_top.watched_tag) error($sformatf("OPEN command for %04h, whose OPEN the FPGA had to drop", tag[15:0]));
    block = tb_top.monitor.pending_block(tag);
    if (block >= 0 && lane_of_block[block] < 0) begin
      lane_of_block[block] = lane;
      lane_open_time[block] = $realtime;
    end
  endfunction

  // lane FIFO words as the write arbiter takes them
  int          data_words [LANES];
  int          status_words [LANES];
  int          end_words [LANES];
  int          partial_words [LANES];
  int          partial_at_first_end [LANES];

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      data_words[lane] = 0;
      status_words[lane] = 0;
      end_words[lane] = 0;
      partial_words[lane] = 0;
      partial_at_first_end[lane] = -1;
    end

  always @(posedge tb_top.dut.core_clk)
    for (int lane = 0; lane < LANES; lane++)
      if (tb_top.dut.lane_valid[lane] && tb_top.dut.lane_pop[lane])
        case (tb_top.dut.lane_type[lane])
          LW_DATA: begin
            data_words[lane]++;
            partial_words[lane]++;
          end
          LW_STATUS: begin
            status_words[lane]++;
            partial_words[lane] = 0;
          end
          LW_END: begin
            if (tb_top.u_asic.trace) $display("tb: trace %0.3f us lane %0d end word taken", $realtime / 1000.0, lane);
            end_words[lane]++;
            if (partial_at_first_end[lane] < 0) partial_at_first_end[lane] = partial_words[lane];
            partial_words[lane] = 0;
          end
          default: ;
        endcase

  // end_request_wait: the write arbiter takes an end request within the bound of the specification, counted
  // from the request or from the last cycle in which no record was free
  localparam int END_REQUEST_WAIT = 7;

  int          end_request_cycles = 0;
  int          end_request_most = 0;

  always @(posedge tb_top.dut.core_clk)
    if (tb_top.dut.core_rst || !tb_top.dut.u_sector_buffer.abort_valid || tb_top.dut.u_sector_buffer.abort_ready
        || !tb_top.dut.u_sector_buffer.u_arbiter.record_available)
      end_request_cycles = 0;
    else begin
      end_request_cycles++;
      if (end_request_cycles > end_request_most) end_request_most = end_request_cycles;
      if (end_request_cycles == END_REQUEST_WAIT + 1)
        error($sformatf("end request of %04h on lane %0d not taken after %0d cycles with a free record",
                        tb_top.dut.u_sector_buffer.abort_tag, tb_top.dut.u_sector_buffer.abort_lane, END_REQUEST_WAIT));
    end

  // lookup requests and the last answer, declared ahead of their first use for icarus
  int          lookup_requests = 0;
  realtime     last_answer_time = 0;
  int          last_answer_volume = -1;
  int          last_answer_place = -1;

  // a frame of the old epoch at the frame FIFO port in the first cycle after a core reset
  bit          stale_frame_armed = 0;
  logic [7:0]  stale_epoch = '0;
  int          stale_frames = 0;
  int          stale_count_from = 0;
  int          accepted_frames = 0;

  always @(posedge tb_top.dut.core_clk) begin
    if (tb_top.dut.ev_stale_frame) stale_frames++;
    if (tb_top.dut.ev_frame_accepted) accepted_frames++;
    if (tb_top.u_asic.trace && (tb_top.dut.ev_frame_accepted || tb_top.dut.ev_stale_frame || tb_top.dut.ev_new_epoch
                                || tb_top.dut.ev_unknown_tag || tb_top.dut.ev_protocol_violation || tb_top.dut.ev_resync))
      $display("tb: trace %0.3f us dispatcher accepted %0d stale %0d unknown %0d violation %0d resync %0d new epoch %0d",
               $realtime / 1000.0, tb_top.dut.ev_frame_accepted, tb_top.dut.ev_stale_frame, tb_top.dut.ev_unknown_tag,
               tb_top.dut.ev_protocol_violation, tb_top.dut.ev_resync, tb_top.dut.ev_new_epoch);
    // the buffer's input slice can hold a request that the write arbiter never takes, so both steps are traced
    if (tb_top.u_asic.trace && tb_top.dut.abort_end_valid && tb_top.dut.abort_end_ready)
      $display("tb: trace %0.3f us abort end of %04h on lane %0d, first %0d, into the buffer", $realtime / 1000.0,
               tb_top.dut.abort_end_tag, tb_top.dut.abort_end_lane, tb_top.dut.abort_end_first);
    if (tb_top.u_asic.trace && tb_top.dut.u_sector_buffer.abort_valid && tb_top.dut.u_sector_buffer.abort_ready)
      $display("tb: trace %0.3f us abort end of %04h on lane %0d taken by the write arbiter", $realtime / 1000.0,
               tb_top.dut.u_sector_buffer.abort_tag, tb_top.dut.u_sector_buffer.abort_lane);
  end

  logic [63:0] forced_word;
  int          stale_volume = 0;
  int          requests_at_stale = -1;

  initial begin : force_stale
    logic [63:0] words [4];
    int position;
    int accepted_before;
    int stale_before;
    wait (stale_frame_armed);
    @(posedge tb_top.dut.core_rst);
    @(negedge tb_top.dut.core_rst);
    words[0] = {RX_OPEN, 8'd0, stale_epoch, 12'd3, 16'hfffd, 16'd0};
    words[1] = 64'h0000_0000_0000_2000;
    words[2] = {16'(stale_volume), 7'd0, 1'b1, 3'd0, 5'd1, 32'd4096};
    requests_at_stale = lookup_requests;
    words[3] = 64'h0000_ffff_0000_2000;
    accepted_before = accepted_frames;
    stale_before = stale_frames;
    forced_word = words[0];
    force tb_top.dut.ff_parity_error = 1'b0;
    force tb_top.dut.ff_data = forced_word;
    force tb_top.dut.ff_valid = 1'b1;
    position = 0;
    while (position < 4) begin
      @(posedge tb_top.dut.core_clk);
      if (tb_top.dut.ff_pop) position++;
      #0.1;
      if (position < 4) forced_word = words[position];
    end

    // ff_valid is a flop output and would keep a released 1 until its next load, so it is forced low
    // in the cycle of the last pop, and the dispatcher cannot take that word twice
    force tb_top.dut.ff_valid = 1'b0;
    @(posedge tb_top.dut.core_clk);
    #0.1;
    release tb_top.dut.ff_valid;
    release tb_top.dut.ff_data;
    release tb_top.dut.ff_parity_error;
    repeat (20) @(posedge tb_top.dut.core_clk);
    if (accepted_frames != accepted_before) error("the old-epoch frame in the first cycle after the core reset was accepted");
    if (lookup_requests != requests_at_stale)
      error($sformatf("the old-epoch OPEN in the first cycle after the core reset made %0d lookup requests",
                      lookup_requests - requests_at_stale));
    if (stale_frames - stale_before != 1)
      error($sformatf("the old-epoch frame in the first cycle after the core reset was counted as %0d stale frames",
                      stale_frames - stale_before));
    $display("tb: old-epoch frame forced in the first cycle after the core reset, %0d stale", stale_frames - stale_before);
    stale_frame_armed = 0;
  end

  // register block reset
  task automatic wait_register_reset();
    @(posedge tb_top.dut.u_reg_block.block_rst);
    @(negedge tb_top.dut.u_reg_block.block_rst);
  endtask

  // slot of the first sector of each lane
  int          first_slot [LANES];

  initial
    for (int lane = 0; lane < LANES; lane++) first_slot[lane] = -1;

  always @(posedge tb_top.dut.core_clk)
    for (int lane = 0; lane < LANES; lane++)
      if (tb_top.dut.u_sector_buffer.u_arbiter.allocate_select[lane] && first_slot[lane] < 0)
        first_slot[lane] = int'(tb_top.dut.u_sector_buffer.u_arbiter.candidate);

  // single-bit corrections of one sector
  bit          watch_corrections = 0;
  int          aimed_sector = -1;
  int          lane_correction_sector = -1;
  int          buffer_correction_sector = -1;

  always @(posedge tb_top.dut.core_clk)
    if (watch_corrections) begin
      if (tb_top.dut.ev_lane_corrected && lane_correction_sector < 0)
        lane_correction_sector = status_words[tb_top.probe.lane_of_block[0]];
      if (tb_top.dut.ev_buffer_corrected && buffer_correction_sector < 0)
        buffer_correction_sector = tb_top.monitor.sector_frames;
    end

  // engine output for the rate runs
  longint      engine_bytes [LANES];
  longint      engine_busy [LANES];
  longint      engine_cycles = 0;

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      engine_bytes[lane] = 0;
      engine_busy[lane] = 0;
    end

  always @(posedge tb_top.dut.engine_clk)
    if (tb_top.monitor.sector_frames > 0) engine_cycles++;

  // an engine is busy from the begin record of an extent to its end record
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rate
    bit busy = 0;
    always @(posedge tb_top.dut.engine_clk) begin
      if (tb_top.monitor.sector_frames > 0) begin
        if (tb_top.dut.g_lane[lane].u_lane.u_engine.out_valid && tb_top.dut.g_lane[lane].u_lane.u_engine.out_ready
            && tb_top.dut.g_lane[lane].u_lane.u_engine.out_kind == 2'd0)
          engine_bytes[lane] += 8;
        if (busy) engine_busy[lane]++;
      end
      if (tb_top.dut.g_lane[lane].u_lane.u_engine.out_valid && tb_top.dut.g_lane[lane].u_lane.u_engine.out_ready)
        if (tb_top.dut.g_lane[lane].u_lane.u_engine.out_kind == 2'd1) busy = 1;
        else if (tb_top.dut.g_lane[lane].u_lane.u_engine.out_kind == 2'd2) busy = 0;
      if (tb_top.u_asic.trace && tb_top.dut.g_lane[lane].u_lane.u_engine.out_valid
          && tb_top.dut.g_lane[lane].u_lane.u_engine.out_ready && (tb_top.dut.g_lane[lane].u_lane.u_engine.out_kind == 2'd1
              || tb_top.dut.g_lane[lane].u_lane.u_engine.out_kind == 2'd2))
        $display("tb: trace %0.3f us engine %0d %s", $realtime / 1000.0, lane,
                 tb_top.dut.g_lane[lane].u_lane.u_engine.out_kind == 2'd1 ? "begins an extent" : "ends an extent");
    end
  end

  task automatic report_engines();
    longint bytes;
    longint busy;
    bytes = 0;
    busy = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("tb: engine %0d %0d bytes, %0.3f B a cycle, %0.3f B a busy cycle", lane, engine_bytes[lane],
               engine_cycles > 0 ? engine_bytes[lane] * 1.0 / engine_cycles : 0.0,
               engine_busy[lane] > 0 ? engine_bytes[lane] * 1.0 / engine_busy[lane] : 0.0);
      bytes += engine_bytes[lane];
      busy += engine_busy[lane];
    end
    $display("tb: engines %0.3f B a cycle each, %0.3f B a busy cycle", engine_cycles > 0 ? bytes * 1.0 / engine_cycles / LANES : 0.0,
             busy > 0 ? bytes * 1.0 / busy : 0.0);
  endtask

  // lookup_owner: every request is answered once, oldest first, with the entry of its volume
  int          lookup_answers = 0;
  int          answer_states [4] = '{0, 0, 0, 0};
  int          waiting_place [$];
  int          waiting_volume [$];
  realtime     waiting_time [$];
  realtime     request_times [$];
  realtime     pair_request [$];
  realtime     pair_answer [$];
  realtime     answer_delay_most = 0;
  realtime     pll_b_lost_time = -1.0e30;
  realtime     pll_b_locked_time = -1.0e30;
  bit          trace_lookups = 0;

  always @(negedge tb_top.dut.pll_b_lock) pll_b_lost_time = $realtime;
  always @(posedge tb_top.dut.pll_b_lock) pll_b_locked_time = $realtime;

  // register block resets, for the phase of each lookup
  realtime     reg_reset_start [$];
  realtime     reg_reset_end [$];

  always @(posedge tb_top.dut.u_reg_block.block_rst) reg_reset_start.push_back($realtime);
  always @(negedge tb_top.dut.u_reg_block.block_rst) reg_reset_end.push_back($realtime);

  // a lane reset may clear the waiting requests of its own lane, so an answer may pass over those
  realtime     lane_reset_time [LANES];
  realtime     lane_reset_start [LANES];
  bit          lane_was_in_reset [LANES];
  int          cleared_answers = 0;
  realtime     cleared_answer_latest = 0;

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      lane_reset_time[lane] = -1.0e30;
      lane_reset_start[lane] = -1.0e30;
      lane_was_in_reset[lane] = 0;
    end

  always @(posedge tb_top.dut.core_clk)
    for (int lane = 0; lane < LANES; lane++) begin
      if (tb_top.dut.lane_in_reset[lane]) lane_reset_time[lane] = $realtime;
      if (tb_top.dut.lane_in_reset[lane] && !lane_was_in_reset[lane]) lane_reset_start[lane] = $realtime;
      lane_was_in_reset[lane] = tb_top.dut.lane_in_reset[lane];
    end

  // an answer to a request that a lane reset removed leaves the port at most three cycles after the reset
  // begins, from a decision taken before the port saw the reset; the window is 3.5 cycles of core_clk
  localparam real CLEARED_ANSWER_WINDOW = 23.0;

  function automatic bit answer_before_removal(input int lane);
    return tb_top.dut.lane_in_reset[lane] && $realtime - lane_reset_start[lane] < CLEARED_ANSWER_WINDOW;
  endfunction

  function automatic bit cleared_by_lane_reset(input int index);
    return lane_reset_time[waiting_place[index] / 2] >= waiting_time[index];
  endfunction

  function automatic void drop_waiting(input int index);
    waiting_place.delete(index);
    waiting_volume.delete(index);
    waiting_time.delete(index);
  endfunction

  function automatic void check_answer(input int place, input logic [33:0] check);
    int volume;
    int index;
    int expected_state;
    logic [35:0] stored;
    bit unlocked;
    lookup_answers++;
    answer_states[check[33:32]]++;
    index = 0;
    // an answer of the lane and slot of a cleared request belongs to it only early in the lane's reset, and
    // otherwise to a later request of that lane and slot
    while (index < waiting_place.size() && cleared_by_lane_reset(index)
           && !(waiting_place[index] == place && answer_before_removal(place / 2)))
      index++;
    if (index == waiting_place.size()) begin
      error($sformatf("lookup answer for lane %0d slot %0d with no request of it waiting", place / 2, place % 2));
      return;
    end
    if (waiting_place[index] != place) begin
      error($sformatf("lookup answer for lane %0d slot %0d where the oldest request is for lane %0d slot %0d", place / 2,
                      place % 2, waiting_place[index] / 2, waiting_place[index] % 2));
      return;
    end
    for (int i = 0; i < index; i++) drop_waiting(0);
    if (cleared_by_lane_reset(0)) begin
      cleared_answers++;
      if ($realtime - lane_reset_start[place / 2] > cleared_answer_latest)
        cleared_answer_latest = $realtime - lane_reset_start[place / 2];
    end
    volume = waiting_volume[0];
    last_answer_volume = volume;
    last_answer_place = place;
    if ($realtime - waiting_time[0] > answer_delay_most) answer_delay_most = $realtime - waiting_time[0];
    pair_request.push_back(waiting_time[0]);
    pair_answer.push_back($realtime);
    unlocked = !tb_top.dut.pll_b_lock || pll_b_lost_time > waiting_time[0] || pll_b_locked_time > waiting_time[0];
    drop_waiting(0);
    if (trace_lookups || tb_top.u_asic.trace)
      $display("tb: trace %0.3f us lookup answer lane %0d slot %0d volume %0d state %0d mask %h tag %h", $realtime / 1000.0,
               place / 2, place % 2, volume, check[33:32], check[31:16], check[15:0]);
    if (check[33:32] == 2'd2 && unlocked) return;
    if (volume > 255) begin
      if (check[33:32] != 2'd0) error($sformatf("volume %0d answered with state %0d, not unchecked", volume, check[33:32]));
      return;
    end
    stored = tb_top.table_stored[volume];
    expected_state = tb_top.parity_good(stored) ? 1 : 2;
    if (check[33:32] != 2'(expected_state))
      error($sformatf("volume %0d answered with state %0d, expected %0d", volume, check[33:32], expected_state));
    else if (expected_state == 1 && check[31:0] != stored[31:0])
      error($sformatf("volume %0d answered with mask %h tag %h, the entry holds %h", volume, check[31:16], check[15:0],
                      stored[31:0]));
  endfunction

  // requests that the port still holds, as far as the record of requests and resets tells
  function automatic int waiting_now();
    int count;
    count = 0;
    foreach (waiting_place[i]) if (!cleared_by_lane_reset(i)) count++;
    return count;
  endfunction

  // a lookup that found no other request waiting, so that its round trip holds no queueing
  function automatic bit alone(input int index);
    foreach (pair_request[j])
      if (j != index && pair_request[j] < pair_request[index] && pair_answer[j] > pair_request[index]) return 0;
    return 1;
  endfunction

  // median round trip of the lookups that waited alone and that no register reset met. the list is static,
  // because icarus crashes on the size of a queue declared in an automatic function
  real         trips [$];

  function automatic real undisturbed_round_trip(input real otherwise);
    bit met;
    int place;
    trips.delete();
    foreach (pair_request[i]) begin
      met = 0;
      foreach (reg_reset_start[r]) if (reg_reset_start[r] < pair_answer[i] + 20.0 && reg_reset_start[r] > pair_request[i] - 200.0) met = 1;
      if (met || !alone(i)) continue;

      // kept in order by insertion, because icarus has no sort method
      place = 0;
      while (place < trips.size() && trips[place] <= pair_answer[i] - pair_request[i]) place++;
      trips.insert(place, pair_answer[i] - pair_request[i]);
    end
    if (trips.size() == 0) return otherwise;
    return trips[trips.size() / 2];
  endfunction

  task automatic wait_waiting(input int count, input real limit);
    realtime start;
    start = $realtime;
    while (waiting_now() < count && $realtime - start < limit) @(posedge tb_top.dut.core_clk);
  endtask

  // lookup_waiting: the port never holds more requests than there are extent slots
  always @(posedge tb_top.dut.core_clk)
    if (!tb_top.dut.core_rst && waiting_now() > EXTENT_SLOTS)
      error($sformatf("%0d lookup requests wait, more than the %0d extent slots", waiting_now(), EXTENT_SLOTS));

  // lookup_hold: an OPEN reaches its engine only with an answer of its lane, and a lane reset empties the lane's
  // answers; the counts cannot tell the slot apart
  int          engine_opens [LANES];
  int          lane_answers [LANES];
  int          engine_command_lane [$];
  int          engine_command_type [$];
  realtime     engine_command_time [$];

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      engine_opens[lane] = 0;
      lane_answers[lane] = 0;
    end

  always @(posedge tb_top.dut.core_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (tb_top.dut.core_rst || tb_top.dut.lane_in_reset[lane]) lane_answers[lane] = engine_opens[lane];
    if (!tb_top.dut.core_rst && tb_top.dut.answer_valid) begin
      last_answer_time = $realtime;
      if (!tb_top.dut.lane_in_reset[tb_top.dut.answer_lane]) lane_answers[tb_top.dut.answer_lane]++;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold
    always @(posedge tb_top.dut.engine_clk)
      if (tb_top.dut.g_lane[lane].u_lane.engine_cmd_valid && tb_top.dut.g_lane[lane].u_lane.engine_cmd_ready) begin
        engine_command_lane.push_back(lane);
        engine_command_type.push_back(int'(tb_top.dut.g_lane[lane].u_lane.engine_cmd_type));
        engine_command_time.push_back($realtime);
        if (tb_top.dut.g_lane[lane].u_lane.engine_cmd_type == CMD_OPEN) begin
          engine_opens[lane]++;
          if (engine_opens[lane] > lane_answers[lane])
            error($sformatf("an OPEN reached the engine of lane %0d with no answer of that lane left for it", lane));
        end
      end
  end

  // the first engine command of a lane after a time is an OPEN, and no ABORT came before it
  function automatic bit engine_open_before_abort(input int lane, input realtime from);
    foreach (engine_command_lane[i])
      if (engine_command_lane[i] == lane && engine_command_time[i] >= from) begin
        if (engine_command_type[i] == CMD_OPEN) return 1;
        if (engine_command_type[i] == CMD_ABORT) return 0;
      end
    return 1;
  endfunction

  // an answer in the cycle of a request belongs to an earlier one; a core reset clears what waits
  always @(posedge tb_top.dut.core_clk) begin : lookup_port
    logic [33:0] check;
    if (tb_top.dut.core_rst) begin
      waiting_place.delete();
      waiting_volume.delete();
      waiting_time.delete();
    end else begin
      if (tb_top.dut.answer_valid) begin
        check = tb_top.dut.answer_check;
        check_answer(2 * int'(tb_top.dut.answer_lane) + int'(tb_top.dut.answer_slot), check);
      end
      if (tb_top.dut.lookup_valid) begin
        lookup_requests++;
        request_times.push_back($realtime);
        waiting_place.push_back(2 * int'(tb_top.dut.lookup_lane) + int'(tb_top.dut.lookup_slot));
        waiting_volume.push_back(int'(tb_top.dut.lookup_volume));
        waiting_time.push_back($realtime);
        if (trace_lookups || tb_top.u_asic.trace)
          $display("tb: trace %0.3f us lookup request lane %0d slot %0d volume %0d", $realtime / 1000.0,
                   tb_top.dut.lookup_lane, tb_top.dut.lookup_slot, tb_top.dut.lookup_volume);
      end
    end
  end

  // first lookup request at or after a time
  task automatic wait_lookup_after(input realtime from, output realtime found);
    found = -1.0;
    while (found < 0.0) begin
      if ($realtime - from > 20000.0) begin
        error("no lookup request within 20 us");
        found = $realtime;
        return;
      end
      @(posedge tb_top.dut.core_clk);
      #0.01;
      if (request_times.size() != 0 && request_times[request_times.size() - 1] >= from)
        foreach (request_times[i])
          if (request_times[i] >= from) begin
            found = request_times[i];
            break;
          end
    end
  endtask

  // end of case
  function automatic void final_check();
    if (tb_top.dut.u_sector_buffer.u_arbiter.free_map != '1)
      error($sformatf("buffer slots %b still held after the traffic", ~tb_top.dut.u_sector_buffer.u_arbiter.free_map));
    if (watch_corrections) begin
      $display("tb: lane correction in sector %0d, buffer correction in sector %0d", lane_correction_sector,
               buffer_correction_sector);
      if (lane_correction_sector < 0 || lane_correction_sector != buffer_correction_sector)
        error("the lane FIFO and the buffer corrections were not in the same sector");
      else if (lane_correction_sector != aimed_sector)
        error($sformatf("both corrections were in sector %0d, not in sector %0d", lane_correction_sector, aimed_sector));
    end
    if (tb_top.case_name == "decode_error_mid_sector") check_queued_behind_error();
    $display("tb: longest end request wait %0d cycles with a free record", end_request_most);
    $display("tb: %0d answers to requests that a lane reset cleared, the latest %0.1f ns into the reset", cleared_answers,
             cleared_answer_latest);
    $display("tb: %0d lookup requests, %0d answers (%0d unchecked, %0d checked, %0d table error), longest wait %0.1f ns",
             lookup_requests, lookup_answers, answer_states[0], answer_states[1], answer_states[2], answer_delay_most);
    for (int i = waiting_place.size() - 1; i >= 0; i--)
      if (cleared_by_lane_reset(i)) drop_waiting(i);
    if (waiting_place.size() != 0)
      error($sformatf("%0d lookup requests still wait for their answer at the end, the oldest for volume %0d from %0.3f us",
                      waiting_place.size(), waiting_volume[0], waiting_time[0] / 1000.0));
  endfunction

  function automatic void check_queued_behind_error();
    int failing;
    int queued;
    int lane;
    failing = -1;
    queued = -1;
    for (int b = 0; b < tb_top.monitor.blocks_used; b++) begin
      if (tb_top.monitor.block_tag[b] == 16'h5a01) failing = b;
      if (tb_top.monitor.block_tag[b] == 16'h5a02) queued = b;
    end
    lane = lane_of_block[failing];
    $display("tb: 5a01 on lane %0d, 5a02 on lane %0d, %0d words of a partial sector at the END", lane,
             lane_of_block[queued], lane >= 0 ? partial_at_first_end[lane] : -1);
    if (lane < 0 || lane_of_block[queued] != lane)
      error("the extent behind the decode error was not queued on the same lane");
    else if (lane_open_time[queued] > tb_top.monitor.block_end_time[failing])
      error("the extent behind the decode error was opened after the error ended its lane's extent");
    else if (partial_at_first_end[lane] <= 0)
      error("the decode error did not leave a partial sector");
  endfunction

endmodule
