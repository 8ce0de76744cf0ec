  // transmit link rules, every case
  int          watched_frames = 0;
  int          watched_crc_errors = 0;
  int          watched_drops = 0;
  int          cut_frames = 0;
  realtime     end_seen_time [65536];
  bit          end_seen [65536];
  int          watched_tag = -1;

  // transmit sequence across a core reset
  bit          sequence_watch = 0;
  int          sequence_previous = -1;
  int          sequence_cuts = 0;
  int          sequence_checked = 0;
  int          sequence_after_reset = -1;
  bit          sequence_reset_seen = 0;

  // restart handshake after a hard reset
  bit          restart_expected = 0;
  int          restart_statuses_seen = 0;
  int          restart_announces = 0;
  int          announce_epoch_expected = -1;
  logic [7:0]  first_announce_epoch = '0;

  realtime     announce_time [1024];
  logic [7:0]  announce_epoch [1024];
  int          announces_seen = 0;

  // periodic status after a lost announce
  bit          periodic_watch = 0;
  int          periodic_seen = 0;
  logic [7:0]  periodic_expected = '0;

  // counters from a clear in the restart gap
  bit          counters_from_clear = 0;
  int          sectors_at_clear = 0;
  int          failed_at_clear = 0;
  int          ends_at_clear = 0;
  int          errors_at_clear = 0;

  function automatic void good_frame(input logic [63:0] header);
    logic [7:0] sequence_value;
    int tag;
    int count;
    bit announce;
    bit restart;
    sequence_value = header[59:52];

    // sequence across a core reset
    if (sequence_watch) begin
      if (sequence_reset_seen && sequence_previous >= 0) begin
        int step;
        step = (int'(sequence_value) - sequence_previous + 256) % 256;
        sequence_after_reset = int'(sequence_value);
        if (step < 1 || step > 2 + sequence_cuts)
          error($sformatf("transmit sequence %0d after the core reset follows %0d with %0d cut frames between",
                          sequence_value, sequence_previous, sequence_cuts));
        $display("tb: first frame after the core reset has sequence %0d, the last before it %0d, %0d cut frames",
                 sequence_value, sequence_previous, sequence_cuts);
        sequence_checked++;
        sequence_reset_seen = 0;
      end
      sequence_previous = int'(sequence_value);
      sequence_cuts = 0;
    end

    case (header[63:60])
      TX_EXTENT_END: begin
        tag = int'(header[31:16]);
        end_seen[tag] = 1;
        end_seen_time[tag] = $realtime;
        if (tag == watched_tag) error($sformatf("EXTENT_END for %04h, whose OPEN the FPGA had to drop", tag));
      end

      TX_CREDIT: begin
        count = int'(header[43:32]);
        for (int i = 1; i <= count && i < 5; i++) begin
          tag = int'(monitor.frame_word[i][31:16]);
          if (tag == watched_tag) error($sformatf("CREDIT for %04h, whose OPEN the FPGA had to drop", tag));
          if (end_seen[tag] && u_asic.open_sent_time[tag] < end_seen_time[tag])
            error($sformatf("CREDIT for %04h after its EXTENT_END", tag));
        end
      end

      TX_LINK_STATUS: begin
        announce = monitor.frame_word[1][9];
        restart = monitor.frame_word[1][10];
        if (restart && !announce) restart_statuses_seen++;
        if (announce && announces_seen < 1024) begin
          announce_time[announces_seen] = $realtime;
          announce_epoch[announces_seen] = monitor.frame_word[1][7:0];
          announces_seen++;
        end
        if (restart_expected && announce) begin
          restart_expected = 0;
          restart_announces++;
          first_announce_epoch = monitor.frame_word[1][7:0];
          if (restart_statuses_seen == 0) error("the first announce after the hard reset came without a restart status before it");
          if (restart) error("the first announce after the hard reset carries the restart flag");
          if (announce_epoch_expected >= 0 && int'(monitor.frame_word[1][7:0]) != announce_epoch_expected)
            error($sformatf("the first announce after the hard reset is of epoch %0d, the reset epoch plus one is %0d",
                            monitor.frame_word[1][7:0], announce_epoch_expected));
          $display("tb: announce of epoch %0d after %0d restart statuses and %0d acknowledgements", monitor.frame_word[1][7:0],
                   restart_statuses_seen, u_asic.restart_acks_sent);
        end
        if (periodic_watch) begin
          if (announce) begin
            periodic_watch = 0;
            if (periodic_seen == 0) error("no periodic LINK_STATUS left between the lost announce and the next one");
          end else begin
            periodic_seen++;
            if (monitor.frame_word[1][7:0] != periodic_expected)
              error($sformatf("periodic LINK_STATUS after the lost announce carries epoch %0d, the last announce sent was %0d",
                              monitor.frame_word[1][7:0], periodic_expected));
          end
        end
      end

      default: ;
    endcase
  endfunction

  always @(monitor.frames or monitor.crc_errors) begin : frame_watch
    bit bad;
    bad = monitor.crc_errors != watched_crc_errors || monitor.dropped_on_purpose != watched_drops;
    if (monitor.frames != watched_frames) begin
      if (bad || monitor.frame_length < 3) begin
        cut_frames++;
        sequence_cuts++;
      end else begin
        good_frame(monitor.frame_word[0]);
      end
    end else if (bad) begin
      cut_frames++;
      sequence_cuts++;
    end
    watched_frames = monitor.frames;
    watched_crc_errors = monitor.crc_errors;
    watched_drops = monitor.dropped_on_purpose;
  end

`ifndef NETLIST
  // lane ports in reset
  // a frame already being written when the reset starts runs on into the lane, which drops it,
  // so only a frame that starts during the reset is an error
  bit          reset_before [LANES];
  bit          write_before [LANES];

  always @(posedge dut.core_clk)
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.lane_in_reset[lane] && dut.cmd_valid[lane] && dut.cmd_ready[lane])
        error($sformatf("lane %0d took a command while in reset", lane));
      if (dut.lane_in_reset[lane] && reset_before[lane] && dut.stage_wr_en[lane] && !write_before[lane])
        error($sformatf("a frame started into the staging FIFO of lane %0d while it is in reset", lane));
      reset_before[lane] = dut.lane_in_reset[lane];
      write_before[lane] = dut.stage_wr_en[lane];
    end

  // a BOUNDARY must reach the engine before any staged word of the extent behind it is written
  realtime     boundary_time [LANES];
  bit          boundary_margin_due [LANES];
  realtime     boundary_margin_least = 1.0e30;
  int          boundaries_checked = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_boundary
    always @(posedge dut.engine_clk)
      if (dut.g_lane[lane].u_lane.engine_cmd_valid && dut.g_lane[lane].u_lane.engine_cmd_ready
          && dut.g_lane[lane].u_lane.engine_cmd_type == CMD_BOUNDARY) begin
        boundaries_checked++;
        if (dut.stage_wr_ptr[lane] != dut.g_lane[lane].u_lane.engine_cmd_pointer)
          error($sformatf("BOUNDARY at %0d reached the engine of lane %0d after staging was written up to %0d", 
                          dut.g_lane[lane].u_lane.engine_cmd_pointer, lane, dut.stage_wr_ptr[lane]));
        boundary_time[lane] = $realtime;
        boundary_margin_due[lane] = 1;
      end

    always @(posedge dut.core_clk)
      if (dut.stage_wr_en[lane] && boundary_margin_due[lane]) begin
        boundary_margin_due[lane] = 0;
        if ($realtime - boundary_time[lane] < boundary_margin_least) boundary_margin_least = $realtime - boundary_time[lane];
      end
  end

  // announces in the ready queue
  int          announces_waiting = 0;
  int          announces_queued = 0;
  bit          merger_at_header = 1;
  bit          merger_status_frame = 0;

  always @(posedge dut.core_clk or posedge dut.core_rst)
    if (dut.core_rst) begin
      announces_waiting = 0;
      merger_at_header = 1;
      merger_status_frame = 0;
    end else begin
      if (dut.announce_valid && dut.announce_ready) begin
        announces_queued++;
        if (announces_waiting != 0) error("a second announce was queued while one waited in the ready queue");
        announces_waiting++;
      end
      if (dut.tx_valid && dut.tx_ready) begin
        if (merger_status_frame && dut.tx_word[9] && announces_waiting > 0) announces_waiting--;
        merger_status_frame = merger_at_header && dut.tx_word[63:60] == TX_LINK_STATUS;
        merger_at_header = dut.tx_last;
      end
    end

  // first lane command after a reset
  task automatic first_command_after_lane_reset(output int cycles, input int limit = 2000);
    cycles = -1;
    wait (dut.lane_in_reset[0]);
    wait (!dut.lane_in_reset[0]);
    for (int c = 0; c < limit; c++) begin
      for (int lane = 0; lane < LANES; lane++)
        if (dut.cmd_valid[lane] && dut.cmd_ready[lane] && cycles < 0) cycles = c;
      if (cycles >= 0) break;
      @(posedge dut.core_clk);
    end
  endtask

  // frame FIFO reads and lane writes around a frame sent right behind an epoch trigger
  localparam logic [15:0] BEHIND_MARK = 16'hbe4d;

  bit          behind_watch = 0;
  logic [63:0] behind_trigger = '0;
  logic [63:0] behind_header = '0;
  longint      core_cycle = 0;
  longint      trigger_read = -1;
  longint      behind_read = -1;
  int          behind_written = 0;

  function automatic bit behind_marked(input logic [63:0] word);
    return word[63:48] == BEHIND_MARK && word[15:0] == BEHIND_MARK;
  endfunction

  always @(posedge dut.core_clk) begin
    core_cycle++;
    if (behind_watch && dut.ff_valid && dut.ff_pop && !dut.ff_parity_error) begin
      if (dut.ff_data == behind_trigger && trigger_read < 0) trigger_read = core_cycle;
      if (dut.ff_data == behind_header && behind_read < 0) behind_read = core_cycle;
    end
    if (behind_watch)
      for (int lane = 0; lane < LANES; lane++)
        if ((dut.stage_wr_en[lane] && behind_marked(dut.stage_wr_data[lane]))
            || (dut.stash_wr_en[lane] && behind_marked(dut.stash_data[lane]))) begin
          if (behind_written == 0) error($sformatf("a word of the frame behind the trigger was written to lane %0d", lane));
          behind_written++;
        end
  end

  // forced disturbances
  bit          stall_armed = 0;
  bit          stalled = 0;
  bit          merger_boundary = 1;
  bit          lose_announce_armed = 0;
  int          lost_announce_sequence = -1;
  logic [7:0]  lost_announce_epoch = '0;

  // icarus refuses a force from this module on a variable that a port drives, so the forced
  // disturbances run under Verilator only, and no Icarus target runs these scenarios
`ifdef VERILATOR
  // old frame at the frame FIFO port
  int          forced_open_volume = 0;

  task automatic force_old_open(input logic [7:0] old_epoch, input logic [15:0] tag);
    logic [63:0] words [4];
    int position;
    int accepted_before;
    int stale_before;
    words[0] = {RX_OPEN, 8'd0, old_epoch, 12'd3, tag, 16'd0};
    words[1] = 64'h0000_0000_0000_3000;
    words[2] = {16'd0, 7'd0, 1'b1, 3'd0, 5'd1, 32'd4096};
    words[3] = 64'h0000_ffff_0000_3000;
    accepted_before = probe.accepted_frames;
    stale_before = probe.stale_frames;
    probe.forced_word = words[0];
    force dut.ff_parity_error = 1'b0;
    force dut.ff_data = probe.forced_word;
    force dut.ff_valid = 1'b1;
    position = 0;
    while (position < 4) begin
      @(posedge dut.core_clk);
      if (dut.ff_pop) position++;
      #0.1;
      if (position < 4) probe.forced_word = words[position];
    end

    force dut.ff_valid = 1'b0;
    @(posedge dut.core_clk);
    #0.1;
    release dut.ff_valid;
    release dut.ff_data;
    release dut.ff_parity_error;
    repeat (20) @(posedge dut.core_clk);
    if (probe.accepted_frames != accepted_before) error("the old-epoch OPEN at the frame FIFO port after the receive reset was accepted");
    if (probe.stale_frames - stale_before != 1)
      error($sformatf("the old-epoch OPEN at the frame FIFO port after the receive reset was counted as %0d stale frames",
                      probe.stale_frames - stale_before));
    $display("tb: old-epoch OPEN forced at the frame FIFO port in the first cycle after the receive reset, %0d stale",
             probe.stale_frames - stale_before);
  endtask

  // merger output stall, between frames
  // the soft reset lines are register outputs, so a forced value stays after its release until the
  // next CONTROL write, which every forced reset below makes at once

  always @(posedge dut.core_clk) begin
    if (dut.tx_valid && dut.tx_ready) merger_boundary = dut.tx_last;
    if (stall_armed && !stalled && merger_boundary) begin
      #0.1;
      force dut.tx_ready = 1'b0;
      stalled = 1;
      stall_armed = 0;
      $display("tb: transmit link stalled at %0.3f us", $realtime / 1000.0);
    end
  end

  task automatic stall_release();
    @(negedge dut.core_clk);
    release dut.tx_ready;
    stalled = 0;
    $display("tb: transmit link runs again at %0.3f us", $realtime / 1000.0);
  endtask

  // the next LINK_STATUS frames leave the merger into nothing until one of them is an announce,
  // and the core reset follows before the next frame

  task automatic lose_next_announce();
    bit announce;
    logic [63:0] header;
    int queued;
    queued = announces_queued;
    wait (announces_queued != queued);
    lose_announce_armed = 1;
    while (lose_announce_armed) begin
      @(negedge dut.core_clk);
      if (!(dut.tx_valid && merger_boundary && dut.tx_word[63:60] == TX_LINK_STATUS)) continue;
      header = dut.tx_word;
      force dut.tx_valid = 1'b0;
      force dut.tx_ready = 1'b1;
      @(posedge dut.core_clk);
      @(negedge dut.core_clk);
      announce = dut.tx_word[9];
      while (1) begin
        if (dut.tx_last) break;
        @(negedge dut.core_clk);
      end
      if (announce) begin
        force dut.soft_core = 1'b1;
        lose_announce_armed = 0;
        lost_announce_sequence = int'(header[59:52]);
        sequence_previous = lost_announce_sequence;
        sequence_cuts = 0;
        lost_announce_epoch = dut.tx_word[7:0];
        // the announce was sent, so the periodic rule now refers to it
        monitor.last_announced = dut.tx_word[7:0];
      end
      @(posedge dut.core_clk);
      #0.1;
      release dut.tx_valid;
      release dut.tx_ready;
      $display("tb: LINK_STATUS with sequence %0d, announce %0d, left the merger into nothing at %0.3f us", header[59:52],
               announce, $realtime / 1000.0);
    end
    #1000;
    release dut.soft_core;
    control(0);
  endtask

  // core reset at an announce
  task automatic reset_at_announce_queued(input bit behind_sector, output bit reached);
    int queued;
    bit sector_in_flight;
    reached = 0;
    queued = announces_queued;
    wait (announces_queued != queued);
    sector_in_flight = monitor.in_frame && monitor.frame_word[0][63:60] == TX_SECTOR;
    if (behind_sector) begin
      if (!sector_in_flight) return;
      #300;
    end
    force dut.soft_core = 1'b1;
    reached = 1;
    if (behind_sector) $display("tb: core reset with the announce behind a SECTOR frame at %0.3f us", $realtime / 1000.0);
    else $display("tb: core reset as the announce entered the ready queue at %0.3f us", $realtime / 1000.0);
    #1000;
    release dut.soft_core;
    control(0);
  endtask

  // engine reset at an END word
  task automatic engine_reset_at_end_word(input bit before_edge);
    bit found;
    found = 0;
    while (!found) begin
      if (before_edge) @(negedge dut.core_clk);
      else @(posedge dut.core_clk);
      for (int lane = 0; lane < LANES; lane++)
        if (dut.lane_valid[lane] && dut.lane_pop[lane] && dut.lane_type[lane] == LW_END) found = 1;
    end
    if (!before_edge) #0.1;
    u_asic.hold = 1;
    force dut.soft_engine = 1'b1;
    if (before_edge) $display("tb: engine reset in the cycle that the write arbiter takes an END word at %0.3f us", $realtime / 1000.0);
    else $display("tb: engine reset just after the write arbiter took an END word at %0.3f us", $realtime / 1000.0);
    #2000;
    release dut.soft_engine;
    control(0);
  endtask
`else
  int          forced_open_volume = 0;

  task automatic force_old_open(input logic [7:0] old_epoch, input logic [15:0] tag);
    error("forcing the frame FIFO port needs Verilator");
  endtask

  task automatic stall_release();
    error("stalling the merger output needs Verilator");
  endtask

  task automatic lose_next_announce();
    error("losing an announce at the merger output needs Verilator");
  endtask

  task automatic reset_at_announce_queued(input bit behind_sector, output bit reached);
    reached = 0;
    error("forcing a core reset needs Verilator");
  endtask

  task automatic engine_reset_at_end_word(input bit before_edge);
    error("forcing an engine reset needs Verilator");
  endtask
`endif
`endif

  // pll lock loss
  task automatic drop_pll_lock(input bit pll_b, input real duration);
    if (pll_b) dut.u_pll_b.lock_drop = 1'b1;
    else dut.u_pll_a.lock_drop = 1'b1;
    #(duration);
    if (pll_b) dut.u_pll_b.lock_drop = 1'b0;
    else dut.u_pll_a.lock_drop = 1'b0;
  endtask

  task automatic clear_counters();
    bit ok;
    qspi.write_register(ADDR_COUNTER_CONTROL, (32'd1 << COUNTER_COPY) | (32'd1 << COUNTER_CLEAR));
    read_counters(0, ok);
    if (!ok) error("counter sources stay busy after a clear");
    counters_from_clear = 1;
    sectors_at_clear = monitor.sector_frames;
    failed_at_clear = monitor.failed_sectors;
    ends_at_clear = monitor.extent_end_frames;
    errors_at_clear = monitor.error_ends;
  endtask

  function automatic void compare_counters_from_clear();
    if (core_count[CORE_SECTOR_SENT] != monitor.sector_frames - sectors_at_clear)
      error($sformatf("%0d sectors counted as sent since the clear, %0d seen", core_count[CORE_SECTOR_SENT],
                      monitor.sector_frames - sectors_at_clear));
    if (core_count[CORE_SECTOR_FAILED] != monitor.failed_sectors - failed_at_clear)
      error($sformatf("%0d sectors counted as failed since the clear, %0d seen", core_count[CORE_SECTOR_FAILED],
                      monitor.failed_sectors - failed_at_clear));
    if (core_count[CORE_EXTENT_END] != monitor.extent_end_frames - ends_at_clear)
      error($sformatf("%0d extent ends counted since the clear, %0d seen", core_count[CORE_EXTENT_END],
                      monitor.extent_end_frames - ends_at_clear));
    if (core_count[CORE_EXTENT_ERROR] != monitor.error_ends - errors_at_clear)
      error($sformatf("%0d extent errors counted since the clear, %0d seen", core_count[CORE_EXTENT_ERROR],
                      monitor.error_ends - errors_at_clear));
    if (core_count[CORE_PROTOCOL_VIOLATION] != 0)
      error($sformatf("%0d protocol violations counted since the clear", core_count[CORE_PROTOCOL_VIOLATION]));
    if (core_count[CORE_STALE_FRAME] == 0) error("the OPEN sent in the restart gap was not counted as stale");
  endfunction

  // hard resets
  // the ASIC sees nothing from the reset until it has sent an OPEN of the dispatcher's epoch with
  // sequence number 0, which an FPGA that took frames before the acknowledged restart would accept
  task automatic hard_reset_with_open(input bit pll, input bit epoch_from_register, input int wait_for_sectors);
    int w;
    int announces;
    int stale;
    logic [31:0] value;
    logic [7:0] gap_epoch;
    wait_sectors(wait_for_sectors);
    w = monitor.open_window(1, 1, 1, 1);
    announces = monitor.announce_count;
    u_asic.blind = 1;
    u_asic.hold = 1;
    restart_statuses_seen = 0;
    restart_expected = 1;
    if (pll) begin
      drop_pll_lock(0, 2000.0);
    end else begin
      rst_n = 1'b0;
      #1000;
      rst_n = 1'b1;
    end
    monitor.hard_reset_seen();
    if (pll) $display("tb: PLL A locked again at %0.3f us", $realtime / 1000.0);
    else $display("tb: reset pin released at %0.3f us", $realtime / 1000.0);

    wait (!link_up);
    wait (link_up);
    clear_counters();
    qspi.read_register(ADDR_LINK_STATUS, value);
    gap_epoch = epoch_from_register ? value[15:8] : 8'd0;
    announce_epoch_expected = (int'(gap_epoch) + 1) % 256;
    watched_tag = 16'hfffc;
    stale = u_asic.stale_sent;
    u_asic.request_open_as(16'hfffc, gap_epoch, 8'd0);
    wait (u_asic.stale_sent != stale);
    #2000;
    $display("tb: OPEN of epoch %0d with sequence 0 sent in the restart gap at %0.3f us, the register epoch reads %0d",
             gap_epoch, $realtime / 1000.0, value[15:8]);
    u_asic.hold = 0;
    u_asic.see_again();
    monitor.end_window(w, 1);
    wait_announce(announces);
  endtask

  // sequence through a core reset
  task automatic core_reset_sequence();
    int w;
    wait_sectors(3);
    while (!(monitor.sequence_known && monitor.expected_sequence >= 8 && monitor.expected_sequence <= 200)) #200;
    sequence_watch = 1;
    w = monitor.open_window(1, 1, 1, 1);
    control(1 << CONTROL_CORE_RESET);
    #300;
    sequence_reset_seen = 1;
    #700;
    control(0);
    monitor.end_window(w, 1);
    wait (sequence_checked != 0);
    sequence_watch = 0;
  endtask

  task automatic rx_reset_first_access();
`ifndef NETLIST
    int w;
    int announces;
    int stale;
    realtime released;
    logic [7:0] old_epoch;
    wait_sectors(3);
    wait_data_frame(100);
    w = monitor.open_window(0, 0, 1, 0);
    announces = monitor.announce_count;
    old_epoch = u_asic.epoch;
    fork
      begin
        control(1 << CONTROL_RX_RESET);
        check_mid_frame("receive reset");
        #2000;
        control(0);
      end
      begin
        @(posedge dut.u_rx_link.reader_rst);
        @(negedge dut.u_rx_link.reader_rst);
        force_old_open(old_epoch, 16'hfffb);
      end
      begin
        @(posedge dut.u_rx_link.word_rst);
        @(negedge dut.u_rx_link.word_rst);
        released = $realtime;
        stale = u_asic.stale_sent;
        watched_tag = 16'hfffa;
        u_asic.stale_at_once = 1;
        u_asic.request_open_as(16'hfffa, old_epoch, u_asic.sequence_number);
        wait (u_asic.stale_sent != stale);
        $display("tb: OPEN started at the receive pins %0.1f ns after the word reset ended", $realtime - released);
        if ($realtime - released > 20.0) error("the OPEN at the receive pins did not start in the first word after the word reset");
      end
    join
    monitor.end_window(w, 1);
    wait_announce(announces);
`else
    error("rx_reset_first_access needs the backdoor");
`endif
  endtask

  task automatic engine_reset_first_access();
`ifndef NETLIST
    int w;
    int announces;
    int cycles;
    wait_sectors(4);
    announces = monitor.announce_count;
    w = monitor.open_window(0, 0, 0, 1);
    fork
      begin
        control(1 << CONTROL_ENGINE_RESET);
        #2000;
        control(0);
      end
      first_command_after_lane_reset(cycles);
    join
    $display("tb: first lane command %0d core_clk cycles after the engine reset ended", cycles);
    if (cycles < 0) error("no lane command within 2000 cycles of the end of the engine reset");
    #3000;
    monitor.end_window(w, 0);
    if (monitor.announce_count != announces) error("the engine reset started a new epoch");
`else
    error("engine_reset_first_access needs the backdoor");
`endif
  endtask

  task automatic pll_b_lock_loss();
`ifndef NETLIST
    int w;
    int announces;
    logic [31:0] value;
    wait_sectors(4);
    announces = monitor.announce_count;
    w = monitor.open_window(0, 0, 0, 1);
    fork
      drop_pll_lock(1, 2000.0);
      probe.wait_register_reset();
    join
    qspi.read_register(ADDR_ID, value);
    if (value != ID_VALUE) error($sformatf("ID read in the first cycle after the PLL B relock gives %h", value));
    qspi.read_register(ADDR_CONTROL, value);
    if (value != 0) error($sformatf("CONTROL reads %h after the PLL B relock", value));
    for (int i = 0; i < CORE_COUNTERS; i++) begin
      qspi.read_register(ADDR_CORE_COUNTERS + 16'(i), value);
      if (value != 0) error($sformatf("core counter %s reads %0d after the PLL B relock", core_counter_name(i), value));
    end
    #3000;
    monitor.end_window(w, 0);
    if (monitor.announce_count != announces) error("the loss of PLL B lock started a new epoch");
`else
    error("pll_b_lock_loss needs the backdoor");
`endif
  endtask

  // model counterexamples
  task automatic end_before_report();
    int w;
    int announces;
    wait_sectors(1);
    announces = monitor.announce_count;

    // an extent opened while the lanes are in reset is ended from the extent table at once, so the
    // ASIC holds its frames over the reset and the reopened copies run on working lanes
    w = monitor.open_window(0, 0, 0, 1);
    u_asic.hold = 1;
    control(1 << CONTROL_ENGINE_RESET);
    #2000;
    control(0);
    #3000;
    monitor.end_window(w, 0);
    u_asic.hold = 0;
    while (!u_asic.finished()) #1000;
    if (monitor.announce_count != announces) error("a new epoch started while the ASIC reopened ended tags");
  endtask

  task automatic status_after_lost_announce();
`ifndef NETLIST
    int w;
    bit reached;
    int attempts;

    // an announce after a loss of lock, lost to a core reset as it is queued
    wait_sectors(3);
    w = monitor.open_window(1, 1, 1, 1);
    periodic_expected = monitor.last_announced;
    fork
      u_asic.stop_clock(20000.0);
      reset_at_announce_queued(0, reached);
    join
    periodic_seen = 0;
    periodic_watch = 1;
    u_asic.stop_clock(120000.0);
    monitor.end_window(w, 1);
    wait (!periodic_watch);

    // the same with the announce waiting behind a SECTOR frame
    reached = 0;
    attempts = 0;
    while (!reached && attempts < 4) begin
      wait_sectors(monitor.sector_frames + 2);
      attempts++;
      w = monitor.open_window(1, 1, 1, 1);
      periodic_expected = monitor.last_announced;
      u_asic.resync_next = 1;
      reset_at_announce_queued(1, reached);
      if (!reached) begin
        monitor.end_window(w, 1);
        wait (!u_asic.waiting);
        continue;
      end
      periodic_seen = 0;
      periodic_watch = 1;
      u_asic.stop_clock(120000.0);
      monitor.end_window(w, 1);
      wait (!periodic_watch);
    end
    if (!reached) error("no announce was queued behind a SECTOR frame in four attempts");
`else
    error("status_after_lost_announce needs the backdoor");
`endif
  endtask

  task automatic core_reset_lost_frame();
`ifndef NETLIST
    int w;
    int announces;
    int gaps;
    wait_sectors(2);
    w = monitor.open_window(1, 1, 1, 1);
    announces = monitor.announce_count;
    control(1 << CONTROL_CORE_RESET);
    #1000;
    control(0);
    gaps = monitor.sequence_gaps;
    sequence_watch = 1;
    sequence_previous = -1;
    lose_next_announce();
    sequence_reset_seen = 1;
    monitor.end_window(w, 1);
    wait (sequence_checked != 0);
    sequence_watch = 0;
    if (sequence_after_reset == lost_announce_sequence)
      error($sformatf("the first frame after the core reset repeats sequence %0d of the lost announce, so the loss is hidden",
                      lost_announce_sequence));
    wait_announce(announces);
    if (monitor.sequence_gaps == gaps) error("the ASIC model saw no sequence gap after the lost announce");
`else
    error("core_reset_lost_frame needs the backdoor");
`endif
  endtask

  int          announces_after_two_epochs = -1;

  task automatic two_epochs_one_announce();
`ifndef NETLIST
    int w;
    int announces;
    int queued;
    int attempts;
    bit reached;
    realtime lock_lost;
    logic [7:0] epoch_before;
    reached = 0;
    attempts = 0;
    while (!reached && attempts < 4) begin
      wait_sectors(monitor.sector_frames + 3);
      attempts++;
      w = monitor.open_window(1, 1, 1, 1);
      announces = monitor.announce_count;
      epoch_before = monitor.last_announced;
      queued = announces_queued;
      u_asic.corrupt_next = 1;
      wait (announces_queued != queued);
      reached = monitor.in_frame && monitor.frame_word[0][63:60] == TX_SECTOR;
      if (!reached) begin
        monitor.end_window(w, 1);
        wait_announce(announces);
        wait (!u_asic.waiting);
      end
    end
    if (!reached) begin
      error("no announce was queued behind a SECTOR frame in four attempts");
      return;
    end

    // the one announce may leave while the forwarded clock is still stopped, so the window closes at
    // the next announce from here on
    monitor.end_window(w, 1);
    fork
      u_asic.stop_clock(20000.0);
      begin
        wait (!dut.locked);
        lock_lost = $realtime;
      end
    join
    wait_announce(announces);
    if (announce_time[announces] < lock_lost) error("the announce left before the loss of lock was seen");
    if (announce_epoch[announces] != epoch_before + 8'd2)
      error($sformatf("the announce after the two epoch starts is of epoch %0d, the second epoch is %0d",
                      announce_epoch[announces], epoch_before + 8'd2));
    announces_after_two_epochs = announces;
    $display("tb: lock lost at %0.3f us, the next announce of epoch %0d at %0.3f us", lock_lost / 1000.0,
             announce_epoch[announces], announce_time[announces] / 1000.0);
`else
    error("two_epochs_one_announce needs the backdoor");
`endif
  endtask

  task automatic lane_reset_end_word();
`ifndef NETLIST
    int w;
    wait_sectors(3);
    w = monitor.open_window(0, 0, 0, 1);
    engine_reset_at_end_word(1);
    #3000;
    monitor.end_window(w, 0);
    u_asic.hold = 0;
    #5000;
    w = monitor.open_window(0, 0, 0, 1);
    engine_reset_at_end_word(0);
    #3000;
    monitor.end_window(w, 0);
    u_asic.hold = 0;
`else
    error("lane_reset_end_word needs the backdoor");
`endif
  endtask

  task automatic all_lanes_partial();
`ifndef NETLIST
    int partial;
    realtime start;
    bit reached;
    wait (monitor.credit_grants >= 20);
    stall_armed = 1;
    wait (stalled);
    start = $realtime;
    reached = 0;
    while (!reached && $realtime - start < 400000.0) begin
      @(posedge dut.core_clk);
      partial = 0;
      for (int lane = 0; lane < LANES; lane++) if (probe.partial_words[lane] > 0) partial++;
      reached = dut.u_sector_buffer.u_arbiter.free_map == '0 && partial == LANES;
    end
    if (!reached) error($sformatf("the buffer never held every slot with all six lanes in a sector, %0d lanes partial", partial));
    else $display("tb: every slot held and all six lanes in a sector at %0.3f us", $realtime / 1000.0);
    #20000;
    stall_release();
`else
    error("all_lanes_partial needs the backdoor");
`endif
  endtask

  // the last frame of 4d01 is held until its engine has used every staged word, so the grant for
  // 4d02 and the decode error that ends 4d01 follow its arrival as closely as they can
  task automatic boundary_race();
    int slot;
    realtime released;
    realtime grant_time;
    realtime end_time;
    while (u_asic.slot_of_tag(16'h4d02) < 0) #100;
    slot = u_asic.slot_of_tag(16'h4d01);
    while (slot >= 0 && u_asic.open_next[slot] < u_asic.item_frames[u_asic.open_item[slot]] - 1) begin
      #100;
      slot = u_asic.slot_of_tag(16'h4d01);
    end
    #60000;
    if (u_asic.slot_of_tag(16'h4d01) < 0) begin
      error("4d01 ended before its last frame, so 4d02 could not be granted before the decode error");
      u_asic.withheld_tag = -1;
      return;
    end
    released = $realtime;
    u_asic.withheld_tag = -1;
    grant_time = 0;
    while (u_asic.slot_of_tag(16'h4d01) >= 0) begin
      slot = u_asic.slot_of_tag(16'h4d02);
      if (grant_time == 0 && slot >= 0 && u_asic.open_credit[slot] > 0) grant_time = $realtime;
      #10;
    end
    end_time = $realtime;
    $display("tb: last frame of 4d01 released at %0.3f us, 4d02 granted at %0.3f us, 4d01 ended at %0.3f us",
             released / 1000.0, grant_time / 1000.0, end_time / 1000.0);
    if (grant_time == 0) error("4d02 was not granted before 4d01 ended");
  endtask

  // the first eight core counters, FRAME_ACCEPTED to RESYNC, before the trigger, once it is decided and
  // after the announce
  localparam int BEHIND_COUNTERS = 8;
  localparam logic [15:0] BEHIND_OPEN_TAG = 16'hfff9;

  logic [31:0] behind_counts [3][BEHIND_COUNTERS];

  task automatic read_behind_counts(input int snapshot);
    bit ok;
    logic [31:0] value;
    read_counters(1, ok);
    if (!ok) error("counter sources stay busy after a copy");
    for (int i = 0; i < BEHIND_COUNTERS; i++) begin
      qspi.read_register(ADDR_CORE_COUNTERS + 16'(i), value);
      behind_counts[snapshot][i] = value;
    end
  endtask

`ifndef NETLIST
  // burst 0 sends a DATA frame of the old epoch behind a RESYNC, burst 1 an OPEN behind a RESYNC and burst 2
  // a DATA frame behind a DATA header with no payload. A 128-word DATA frame of 3801 goes ahead of the
  // trigger and keeps the parser busy while the two frames behind it are committed.
  task automatic frames_behind_trigger(input int burst);
    int x_slot;
    int x_frame;
    int y_tag;
    int waited;
    int w;
    int announces;
    int lookups;
    int expected [BEHIND_COUNTERS];
    logic [7:0] epoch_now;
    logic [7:0] trigger_sequence;
    logic [7:0] behind_sequence;
    string what;
    what = "DATA frame behind a RESYNC";
    if (burst == 1) what = "OPEN behind a RESYNC";
    if (burst == 2) what = "DATA frame behind a DATA header with no payload";

    // every lane holds an extent, and the ASIC waits until 3801 and another extent hold data credit
    wait (u_asic.open_count == 7);
    u_asic.hold = 1;
    wait (!u_asic.in_frame);
    y_tag = -1;
    waited = 0;
    while (y_tag < 0 && waited < 200) begin
      #1000;
      waited++;
      x_slot = u_asic.slot_of_tag(16'h3801);
      if (x_slot < 0 || u_asic.open_credit[x_slot] <= 0
          || u_asic.open_next[x_slot] >= u_asic.item_frames[u_asic.open_item[x_slot]])
        continue;
      x_frame = u_asic.item_frame[u_asic.open_item[x_slot]] + u_asic.open_next[x_slot];
      if (u_asic.frame_count[x_frame] != MAX_DATA_WORDS) break;
      for (int tag = 16'h3802; tag <= 16'h3806 && y_tag < 0; tag++)
        if (u_asic.slot_of_tag(tag) >= 0 && u_asic.open_credit[u_asic.slot_of_tag(tag)] > 0) y_tag = tag;
    end
    if (y_tag < 0) begin
      error($sformatf("%s: no 128-word frame of 3801 and no other extent with data credit", what));
      u_asic.hold = 0;
      return;
    end
    #2000;
    read_behind_counts(0);
    lookups = probe.lookup_requests;

    // the frame ahead takes the next sequence number, and a RESYNC none
    epoch_now = u_asic.epoch;
    trigger_sequence = u_asic.sequence_number + 8'd1;
    behind_sequence = trigger_sequence;
    if (burst == 2) behind_sequence = trigger_sequence + 8'd1;
    behind_trigger = {RX_RESYNC, 60'd0};
    if (burst == 2) behind_trigger = {RX_DATA, trigger_sequence, epoch_now, 12'd0, 16'h3801, 16'd0};
    w = monitor.open_window(1, 0, 1, 0);
    announces = monitor.announce_count;
    trigger_read = -1;
    behind_read = -1;
    behind_written = 0;
    behind_watch = 1;
    u_asic.burst_extent_frame(16'h3801);
    u_asic.burst_frame(behind_trigger);
    if (burst == 1) begin
      watched_tag = BEHIND_OPEN_TAG;
      behind_header = {RX_OPEN, behind_sequence, epoch_now, 12'd3, BEHIND_OPEN_TAG, 16'd0};
      u_asic.burst_word({BEHIND_MARK, 32'd0, BEHIND_MARK});
      u_asic.burst_word({BEHIND_MARK, 7'd0, 1'b0, 3'd0, 5'd1, 16'd0, BEHIND_MARK});
      u_asic.burst_word({BEHIND_MARK, 16'h5a5a, 16'd0, BEHIND_MARK});
    end else begin
      behind_header = {RX_DATA, behind_sequence, epoch_now, 12'd30, 16'(y_tag), 16'd0};
      for (int i = 0; i < 30; i++) u_asic.burst_word({BEHIND_MARK, 16'(y_tag), 16'(i), BEHIND_MARK});
    end
    u_asic.burst_frame(behind_header);
    monitor.end_window(w, 1);
    while (u_asic.burst_tag.size() != 0 || u_asic.in_frame) #100;
    #5000;
    read_behind_counts(1);
    if (probe.lookup_requests != lookups) error($sformatf("%s: a lookup request followed the trigger", what));

    // the ASIC stays held over the announce, so that nothing else reaches the counters
    wait_announce(announces);
    if (monitor.last_announced != epoch_now + 8'd1)
      error($sformatf("%s: announce of epoch %0d after epoch %0d", what, monitor.last_announced, epoch_now));
    #2000;
    read_behind_counts(2);
    behind_watch = 0;
    u_asic.hold = 0;

    for (int i = 0; i < BEHIND_COUNTERS; i++) expected[i] = 0;
    expected[CORE_FRAME_ACCEPTED] = 1;
    expected[CORE_STALE_FRAME] = 1;
    expected[CORE_NEW_EPOCH] = 1;
    expected[CORE_RESYNC] = int'(burst < 2);
    expected[CORE_BEYOND_CREDIT] = int'(burst == 2);
    for (int snapshot = 1; snapshot < 3; snapshot++)
      for (int i = 0; i < BEHIND_COUNTERS; i++)
        if (behind_counts[snapshot][i] - behind_counts[0][i] != 32'(expected[i]))
          error($sformatf("%s: %s counted %0d times by snapshot %0d, expected %0d", what, core_counter_name(i),
                          behind_counts[snapshot][i] - behind_counts[0][i], snapshot, expected[i]));
    if (behind_read - trigger_read != 1)
      error($sformatf("%s: the trigger left the frame FIFO in cycle %0d, the header behind it in cycle %0d", what,
                      trigger_read, behind_read));
    if (behind_written != 0) error($sformatf("%s: %0d words of the frame behind were written", what, behind_written));
    $display("tb: %s, header behind read %0d cycle after the trigger, then accepted %0d, stale %0d, sequence %0d, beyond %0d, resync %0d, new epochs %0d",
             what, behind_read - trigger_read, behind_counts[2][CORE_FRAME_ACCEPTED] - behind_counts[0][CORE_FRAME_ACCEPTED],
             behind_counts[2][CORE_STALE_FRAME] - behind_counts[0][CORE_STALE_FRAME],
             behind_counts[2][CORE_SEQUENCE_ERROR] - behind_counts[0][CORE_SEQUENCE_ERROR],
             behind_counts[2][CORE_BEYOND_CREDIT] - behind_counts[0][CORE_BEYOND_CREDIT],
             behind_counts[2][CORE_RESYNC] - behind_counts[0][CORE_RESYNC],
             behind_counts[2][CORE_NEW_EPOCH] - behind_counts[0][CORE_NEW_EPOCH]);
  endtask
`endif

  task automatic stale_behind_epoch_start();
`ifndef NETLIST
    for (int burst = 0; burst < 3; burst++) frames_behind_trigger(burst);
`else
    error("stale_behind_epoch_start needs the backdoor");
`endif
  endtask

  // traffic and orders
  int          all_lanes_tags [6] = '{16'h3801, 16'h3807, 16'h7902, 16'h2c01, 16'h2a02, 16'h0401};

  function automatic bit protocol_setup(input string name);
    if (name == "hard_reset_reannounce" || name == "pll_a_lock_loss") begin
      counters_comparable = 0;
      traffic = "queued_sixteen";
      repeat_count = 2;
      timeout_us = 4000;
    end else if (name == "hard_reset_open") begin
      counters_comparable = 0;
      traffic = "ratio_2to1";
      repeat_count = 2;
      timeout_us = 3000;
    end else if (name == "core_reset_sequence" || name == "rx_reset_first_access" || name == "core_reset_lost_frame") begin
      counters_comparable = 0;
      traffic = "queued_sixteen";
      repeat_count = 2;
      timeout_us = 4000;
    end else if (name == "lane_reset_end_word") begin
      traffic = "queued_sixteen";
      repeat_count = 3;
      timeout_us = 4000;
    end else if (name == "engine_reset_first_access" || name == "pll_b_lock_loss") begin
      counters_comparable = 0;
      traffic = "queued_sixteen";
      repeat_count = 3;
      timeout_us = 4000;
    end else if (name == "status_after_lost_announce" || name == "two_epochs_one_announce") begin
      counters_comparable = 0;
      traffic = "queued_sixteen";
      repeat_count = 3;
      timeout_us = 6000;
    end else if (name == "stale_behind_epoch_start") begin
      traffic = "queued_sixteen";
      repeat_count = 4;
      timeout_us = 4000;
    end else if (name == "end_before_report") begin
      traffic = "";
      timeout_us = 1500;
    end else if (name == "all_lanes_partial" || name == "boundary_race") begin
      traffic = "";
      timeout_us = 4000;
    end else begin
      return 0;
    end
    return 1;
  endfunction

  task automatic protocol_load(input string name);
    int item;
    if (name == "end_before_report") begin
      // each tag comes twice with no sync between, so the ASIC reopens it as soon as it ends
      load_case("ratio_2to1");
      load_case("ratio_2to1");
      load_case("decode_1");
      load_case("decode_1");
      u_asic.extra_idle_max = 0;
    end else if (name == "all_lanes_partial") begin
      load_case("queued_sixteen");
      load_case("extent_sizes");
      load_case("ratio_4to1");
      load_case("distances");
      load_case("pi_mismatch");
      u_asic.clear_order();
      foreach (all_lanes_tags[i]) u_asic.add_to_order(u_asic.item_of_tag(all_lanes_tags[i], 0));
    end else if (name == "boundary_race") begin
      load_case("decode_6");
      load_case("queued_sixteen");
      u_asic.clear_order();
      u_asic.add_to_order(u_asic.item_of_tag(16'h4d01, 0));
      for (int tag = 16'h3802; tag <= 16'h3806; tag++) u_asic.add_to_order(u_asic.item_of_tag(tag, 0));
      u_asic.add_to_order(u_asic.item_of_tag(16'h4d02, 0));
      u_asic.withheld_tag = 16'h4d01;
    end
  endtask

  task automatic protocol_run(input string name);
    if (name == "hard_reset_reannounce") hard_reset_with_open(0, 1, 4);
    else if (name == "hard_reset_open") hard_reset_with_open(0, 0, 2);
    else if (name == "pll_a_lock_loss") hard_reset_with_open(1, 1, 4);
    else if (name == "core_reset_sequence") core_reset_sequence();
    else if (name == "rx_reset_first_access") rx_reset_first_access();
    else if (name == "engine_reset_first_access") engine_reset_first_access();
    else if (name == "pll_b_lock_loss") pll_b_lock_loss();
    else if (name == "end_before_report") end_before_report();
    else if (name == "status_after_lost_announce") status_after_lost_announce();
    else if (name == "core_reset_lost_frame") core_reset_lost_frame();
    else if (name == "two_epochs_one_announce") two_epochs_one_announce();
    else if (name == "lane_reset_end_word") lane_reset_end_word();
    else if (name == "all_lanes_partial") all_lanes_partial();
    else if (name == "boundary_race") boundary_race();
    else if (name == "stale_behind_epoch_start") stale_behind_epoch_start();
  endtask

  task automatic protocol_end_checks();
    if (case_name == "hard_reset_reannounce" || case_name == "hard_reset_open" || case_name == "pll_a_lock_loss") begin
      if (restart_announces == 0) error("no announce followed the hard reset");
      if (u_asic.restart_acks_sent == 0) error("the ASIC model never acknowledged a restart status");
      compare_counters_from_clear();
    end
`ifndef NETLIST
    if (boundary_margin_least < 1.0e29)
      $display("tb: %0d BOUNDARY commands checked, least time from one to the next staged word %0.1f ns", boundaries_checked,
               boundary_margin_least);
    else $display("tb: %0d BOUNDARY commands checked", boundaries_checked);
    if (case_name == "boundary_race" && boundaries_checked == 0) error("no BOUNDARY command reached an engine");
    if (case_name == "two_epochs_one_announce" && announces_after_two_epochs >= 0
        && monitor.announce_count != announces_after_two_epochs + 1)
      error($sformatf("%0d announces left after the two epoch starts", monitor.announce_count - announces_after_two_epochs));
    check_lane_end_order();
`endif
  endtask

`ifndef NETLIST
  // end order on one lane
  task automatic check_lane_end_order();
    for (int a = 0; a < monitor.blocks_used; a++)
      for (int b = 0; b < monitor.blocks_used; b++)
        if (a != b && probe.lane_of_block[a] >= 0 && probe.lane_of_block[a] == probe.lane_of_block[b]
            && monitor.block_ended[a] && monitor.block_ended[b]
            && probe.lane_open_time[a] < probe.lane_open_time[b] && probe.lane_open_time[b] < monitor.block_end_time[a]
            && monitor.block_end_time[b] < monitor.block_end_time[a])
          error($sformatf("extent %04h ended before %04h, which ran ahead of it on lane %0d", monitor.block_tag[b],
                          monitor.block_tag[a], probe.lane_of_block[a]));
  endtask
`endif
