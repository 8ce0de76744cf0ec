`timescale 1ns/1ps
module tb_top;
  import pi_pkg::*;
  import reg_pkg::*;

  // board
  logic        ref_clk = 1'b0;
  logic        rst_n = 1'b1;
  wire         rx_clk;
  wire         rx_frame;
  wire  [7:0]  rx_data;
  wire         tx_clk;
  wire         tx_frame;
  wire  [15:0] tx_data;
  wire         qspi_sck;
  wire         qspi_cs_n;
  wire  [3:0]  qspi_io;
  wire         irq_n;
  wire         link_up;
  wire         fault;

  always #5.0 ref_clk = ~ref_clk;


  top dut (
    .rx_clk, .rx_frame, .rx_data,
    .tx_clk, .tx_frame, .tx_data,
    .ref_clk,
    .qspi_sck, .qspi_cs_n, .qspi_io,
    .rst_n, .irq_n, .link_up, .fault
  );

  asic u_asic (.rx_clk, .rx_frame, .rx_data);
  tx_monitor monitor (.tx_clk, .tx_frame, .tx_data);
  qspi_master qspi (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

`ifndef NETLIST
  backdoor probe ();
`endif

  // verdict
  string       case_name = "";
  string       case_dir = "tests/cases";
  int          errors = 0;
  string       first_error = "";
  bit          verdict_given = 0;

  function automatic void error(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("tb: error at %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void verdict();
    string reason;
    if (verdict_given) return;
    verdict_given = 1;
    reason = "";
    if (u_asic.load_failed) reason = u_asic.load_error;
    else if (monitor.load_failed) reason = monitor.load_error;
    else if (errors != 0) reason = first_error;
    if (reason == "") begin
      $display("PASS %s", case_name);
      $finish;
    end else begin
      $display("FAIL %s %s", case_name, reason);
      $fatal(1, "case failed");
    end
  endfunction

  function automatic void note_injection(input int block);
    queue_window_fault(block);
  endfunction

  // unknown control outputs after reset
  bit          x_check = 0;
  always @(posedge ref_clk)
    if (x_check && ^{tx_clk, tx_frame, tx_data, link_up, irq_n, fault} === 1'bx)
      error($sformatf("unknown value on a control output: tx_clk %b tx_frame %b tx_data %h link_up %b irq_n %b fault %b",
                      tx_clk, tx_frame, tx_data, link_up, irq_n, fault));

  int          tx_clock_edges = 0;
  always @(tx_clk) if (x_check) tx_clock_edges++;


  task automatic read_counters(input bit copy, output bit ok);
    logic [31:0] value;
    ok = 0;
    if (copy) qspi.write_register(ADDR_COUNTER_CONTROL, 32'd1 << COUNTER_COPY);
    for (int attempt = 0; attempt < 50; attempt++) begin
      qspi.read_register(ADDR_COUNTER_CONTROL, value);
      if (value[7:0] == 0) begin
        ok = 1;
        break;
      end
    end
  endtask

  function automatic string core_counter_name(input int index);
    case (index)
      CORE_FRAME_ACCEPTED:       return "frame_accepted";
      CORE_STALE_FRAME:          return "stale_frame";
      CORE_UNKNOWN_TAG:          return "unknown_tag";
      CORE_SEQUENCE_ERROR:       return "sequence_error";
      CORE_BEYOND_CREDIT:        return "beyond_credit";
      CORE_PROTOCOL_VIOLATION:   return "protocol_violation";
      CORE_NEW_EPOCH:            return "new_epoch";
      CORE_RESYNC:               return "resync";
      CORE_CRC_ERROR:            return "crc_error";
      CORE_LENGTH_ERROR:         return "length_error";
      CORE_OVERFLOW:             return "overflow";
      CORE_FRAMING_LOST:         return "framing_lost";
      CORE_RELOCKED:             return "relocked";
      CORE_SECTOR_SENT:          return "sector_sent";
      CORE_SECTOR_FAILED:        return "sector_failed";
      CORE_EXTENT_END:           return "extent_end";
      CORE_EXTENT_ERROR:         return "extent_error";
      CORE_LANE_CORRECTED:       return "lane_corrected";
      CORE_LANE_UNCORRECTABLE:   return "lane_uncorrectable";
      CORE_BUFFER_CORRECTED:     return "buffer_corrected";
      CORE_BUFFER_UNCORRECTABLE: return "buffer_uncorrectable";
      CORE_FRAME_PARITY:         return "frame_parity";
      CORE_LOG_LOST:             return "log_lost";
      default:                   return apptag_counter_name(index);
    endcase
  endfunction

  function automatic string lane_counter_name(input int index);
    case (index)
      LANE_STAGE_CORRECTED:      return "stage_corrected";
      LANE_STAGE_UNCORRECTABLE:  return "stage_uncorrectable";
      LANE_WINDOW_CORRECTED:     return "window_corrected";
      LANE_WINDOW_UNCORRECTABLE: return "window_uncorrectable";
      LANE_STASH_CORRECTED:      return "stash_corrected";
      LANE_STASH_UNCORRECTABLE:  return "stash_uncorrectable";
      default:                   return "unknown";
    endcase
  endfunction

  logic [31:0] core_count [CORE_COUNTERS];
  logic [31:0] lane_count [LANES][LANE_COUNTERS];
  logic [31:0] local_count [LOCAL_COUNTERS];

  // results go through a local variable, because Icarus crashes on a task output into an array element
  task automatic dump_registers();
    bit ok;
    logic [31:0] value;
    read_counters(1, ok);
    if (!ok) error("counter sources stay busy after a copy");
    for (int i = 0; i < CORE_COUNTERS; i++) begin
      qspi.read_register(ADDR_CORE_COUNTERS + 16'(i), value);
      core_count[i] = value;
      $display("tb: counter core %-20s %0d", core_counter_name(i), core_count[i]);
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < LANE_COUNTERS; i++) begin
        qspi.read_register(ADDR_LANE_COUNTERS + 16'(LANE_STRIDE * lane + i), value);
        lane_count[lane][i] = value;
        if (lane_count[lane][i] != 0)
          $display("tb: counter lane %0d %-20s %0d", lane, lane_counter_name(i), lane_count[lane][i]);
      end
    for (int i = 0; i < LOCAL_COUNTERS; i++) begin
      qspi.read_register(ADDR_LOCAL_COUNTERS + 16'(i), value);
      local_count[i] = value;
      if (local_count[i] != 0) $display("tb: counter register %0d %0d", i, local_count[i]);
    end
    qspi.read_register(ADDR_ID, value);
    if (value != ID_VALUE) error($sformatf("ID register reads %h", value));
    qspi.read_register(ADDR_LINK_STATUS, value);
    $display("tb: register link_status %h", value);
    qspi.read_register(ADDR_INT_STATUS, value);
    $display("tb: register int_status %h", value);
    qspi.read_register(ADDR_LOG_STATUS, value);
    $display("tb: register log_status %h", value);
    read_apptag_counters();
  endtask

  // traffic
  int          repeat_count = 1;
  string       traffic = "";
  real         core_ppm = 0.0;
  // the two PLLs share the reference, so their clocks would keep one phase without this offset
  real         engine_ppm = 100.0;
  real         timeout_us = 1500.0;
  bit          scenario_done = 1;
  bit          counters_comparable = 1;
  bit          rate_run = 0;

  task automatic load_case(input string name);
    u_asic.load({case_dir, "/", name, ".stim"}, name);
    monitor.load({case_dir, "/", name, ".exp"}, name);
  endtask

  function automatic void check_blocks();
    int item;
    if (u_asic.blocks_used != monitor.blocks_used) begin
      error($sformatf("%0d extent blocks in the stimulus, %0d in the expected records", u_asic.blocks_used, monitor.blocks_used));
      return;
    end
    for (int b = 0; b < u_asic.blocks_used; b++)
      if (u_asic.item_tag[u_asic.block_item[b]] != monitor.block_tag[b])
        error($sformatf("extent block %0d has tag %04h in the stimulus, %04h in the expected records", b,
                        u_asic.item_tag[u_asic.block_item[b]], monitor.block_tag[b]));
    for (int b = 0; b < monitor.blocks_used; b++) monitor.block_used[b] = 0;
    for (int i = 0; i < u_asic.order_length; i++) begin
      item = u_asic.order[i];
      if (u_asic.item_block[item] >= 0) monitor.block_used[u_asic.item_block[item]] = 1;
    end
  endfunction

  // scenario steps
  task automatic wait_sectors(input int count);
    wait (monitor.sector_frames >= count);
  endtask

  task automatic wait_data_frame(input int words);
    int sent;
    while (1) begin
      sent = u_asic.frames_sent;
      wait (u_asic.frames_sent != sent);
      if (u_asic.frame_is_data && u_asic.frame_words_now >= words) return;
    end
  endtask

  task automatic wait_announce(input int count);
    wait (monitor.announce_count > count);
  endtask

  task automatic check_mid_frame(input string what);
    #80;
    if (!u_asic.in_frame) error($sformatf("%s did not land inside a receive frame", what));
  endtask

  task automatic control(input int bits);
    qspi.write_register(ADDR_CONTROL, 32'(bits));
  endtask

  // scenarios
  task automatic drift_reset_mid_frame();
    int w;
    int announces;
    wait_sectors(3);
    wait_data_frame(100);
    w = monitor.open_window(0, 0, 1, 0);
    announces = monitor.announce_count;
    control(1 << CONTROL_RX_RESET);
    check_mid_frame("receive reset");
    #2000;
    control(0);
    monitor.end_window(w, 1);
    wait_announce(announces);
    $display("tb: traffic announced again after the receive reset at %0.3f us", $realtime / 1000.0);

    wait_sectors(monitor.sector_frames + 2);
    wait_data_frame(100);
    w = monitor.open_window(1, 1, 1, 1);
    announces = monitor.announce_count;
    control(1 << CONTROL_CORE_RESET);
    check_mid_frame("core reset");
    #2000;
    control(0);
    monitor.end_window(w, 1);
    wait_announce(announces);
    $display("tb: traffic announced again after the core reset at %0.3f us", $realtime / 1000.0);
  endtask

  task automatic stale_after_core_reset();
`ifndef NETLIST
    int w;
    int announces;
    logic [7:0] old_sequence;
    wait_sectors(2);
    u_asic.deaf = 1;
    w = monitor.open_window(1, 1, 1, 1);
    announces = monitor.announce_count;
    probe.stale_frame_armed = 1;
    probe.stale_epoch = u_asic.epoch;
    old_sequence = u_asic.sequence_number;
    control(1 << CONTROL_CORE_RESET);
    #1000;
    control(0);
    monitor.end_window(w, 1);
    wait (!link_up);
    wait (link_up);

    // the ASIC sends nothing until a LINK_STATUS reports lock, and that status is the announce, so
    // the OPEN carries the old epoch explicitly
    tb_top.watched_tag = 16'hfffe;
    u_asic.request_open_as(16'hfffe, probe.stale_epoch, old_sequence);
    probe.stale_count_from = probe.stale_frames;
    wait (u_asic.stale_sent == 1);
    wait_announce(announces);
    #5000;
    u_asic.deaf = 0;
    if (probe.stale_frame_armed) error("the forced frame never reached the dispatcher");
    if (probe.stale_frames == probe.stale_count_from)
      error("the old-epoch OPEN sent after the relock was not counted as stale");
`else
    error("stale_after_core_reset needs the backdoor");
`endif
  endtask

  // both requests go out while the ASIC is held after the first announce, when nothing has been written
  // since reset, so the one extent takes lane 0, its first sector takes slot 0, and word 300 of that
  // sector is lane FIFO address 300 and buffer address 300
  task automatic single_bits_lane_and_buffer();
`ifndef NETLIST
    probe.watch_corrections = 1;
    probe.aimed_sector = 0;
    hold_for_injection();
    inject(INJ_LANE, 0, 0, 300);
    inject(INJ_BUFFER, 0, 0, 300);
    u_asic.hold = 0;
`else
    error("single_bits_lane_and_buffer needs the backdoor");
`endif
  endtask

  // every OPEN sent before the RESYNC was taken in the current epoch, so it must end with a record
  task automatic tx_frame_lost();
    int w;
    int announces;
    int resyncs;
    wait (monitor.credit_frames >= 2);
    announces = monitor.announce_count;
    resyncs = u_asic.resyncs_sent;
    monitor.drop_credit = monitor.credit_frames + 2;
    wait (monitor.dropped_on_purpose == 1);
    wait (u_asic.resyncs_sent != resyncs);
    w = monitor.open_window(0, 0, 1, 0);
    monitor.end_window(w, 1);
    wait_announce(announces);
    $display("tb: traffic announced again after the lost CREDIT at %0.3f us", $realtime / 1000.0);
  endtask

  // the ASIC holds its frames over the reset, so the next copy starts on running lanes
  task automatic engine_reset_mid_traffic();
    int w;
    wait_sectors(4);
    w = monitor.open_window(0, 0, 0, 1);
    u_asic.hold = 1;
    control(1 << CONTROL_ENGINE_RESET);
    #2000;
    control(0);
    #3000;
    monitor.end_window(w, 0);
    u_asic.hold = 0;
  endtask

  task automatic reg_reset_mid_traffic();
`ifndef NETLIST
    logic [31:0] value;
    wait_sectors(4);
    fork
      control(1 << CONTROL_REG_RESET);
      probe.wait_register_reset();
    join
    qspi.read_register(ADDR_ID, value);
    if (value != ID_VALUE) error($sformatf("ID read in the first cycle after the register reset gives %h", value));
    qspi.write_register(ADDR_SCRATCH, 32'h5a5a_0f0f);
    qspi.read_register(ADDR_SCRATCH, value);
    if (value != 32'h5a5a_0f0f) error($sformatf("scratch after the register reset reads %h", value));
    for (int i = 0; i < CORE_COUNTERS; i++) begin
      qspi.read_register(ADDR_CORE_COUNTERS + 16'(i), value);
      if (value != 0) error($sformatf("core counter %s reads %0d after the register reset", core_counter_name(i), value));
    end
`else
    error("reg_reset_mid_traffic needs the backdoor");
`endif
  endtask

  task automatic clock_stop_relock();
    int w;
    int announces;
    wait_sectors(3);
    wait_data_frame(100);
    #500;
    if (!u_asic.in_frame) error("the clock stop did not land inside a receive frame");
    w = monitor.open_window(0, 0, 1, 0);
    announces = monitor.announce_count;
    u_asic.stop_clock(20000.0);
    monitor.end_window(w, 1);
    wait_announce(announces);
    $display("tb: link relocked and announced at %0.3f us", $realtime / 1000.0);
  endtask

  task automatic decode_error_mid_sector();
    int first;
    int queued;
    int filler;
    load_case("decode_1");
    load_case("queued_sixteen");
    first = u_asic.item_of_tag(16'h5a01, 0);
    queued = u_asic.item_of_tag(16'h5a02, 0);
    u_asic.clear_order();
    u_asic.add_to_order(first);
    for (int tag = 16'h3802; tag <= 16'h3806; tag++) begin
      filler = u_asic.item_of_tag(tag, 0);
      u_asic.add_to_order(filler);
    end
    u_asic.add_to_order(queued);
  endtask

  `include "scenarios_protocol.svh"
  `include "scenarios_faults.svh"
  `include "scenarios_apptag.svh"

  // scenarios pick their traffic from the short cases
  function automatic bit scenario_setup(input string name);
    if (protocol_setup(name)) return 1;
    if (faults_setup(name)) return 1;
    if (apptag_setup(name)) return 1;
    if (name == "drift_reset_mid_frame") begin
      counters_comparable = 0;
      traffic = "queued_sixteen";
      repeat_count = 3;
      timeout_us = 6000;
    end else if (name == "stale_after_core_reset") begin
      counters_comparable = 0;
      traffic = "ratio_2to1";
      repeat_count = 2;
      timeout_us = 4000;
    end else if (name == "single_bits_lane_and_buffer") begin
      traffic = "tokens6";
    end else if (name == "tx_frame_lost" || name == "engine_reset_mid_traffic" || name == "clock_stop_relock") begin
      traffic = "queued_sixteen";
      repeat_count = 2;
      timeout_us = 4000;
    end else if (name == "reg_reset_mid_traffic") begin
      counters_comparable = 0;
      traffic = "queued_sixteen";
    end else if (name == "decode_error_mid_sector") begin
      traffic = "";
    end else if (name == "rate_stored_slow_core" || name == "rate_stored_s1_slow_core") begin
      traffic = name == "rate_stored_slow_core" ? "rate_stored" : "rate_stored_s1";
      core_ppm = -200.0;
      rate_run = 1;
      timeout_us = 20000;
    end else if (name == "four_state") begin
      traffic = "";
      timeout_us = 100;
    end else begin
      return 0;
    end
    return 1;
  endfunction

  task automatic scenario_run(input string name);
    if (name == "drift_reset_mid_frame") drift_reset_mid_frame();
    else if (name == "stale_after_core_reset") stale_after_core_reset();
    else if (name == "single_bits_lane_and_buffer") single_bits_lane_and_buffer();
    else if (name == "tx_frame_lost") tx_frame_lost();
    else if (name == "engine_reset_mid_traffic") engine_reset_mid_traffic();
    else if (name == "reg_reset_mid_traffic") reg_reset_mid_traffic();
    else if (name == "clock_stop_relock") clock_stop_relock();
    else if (fault_scenario(name)) faults_run(name);
    else if (apptag_scenario(name)) apptag_run(name);
    else protocol_run(name);
  endtask

  // progress
  initial
    forever begin
      #100000;
      $display("tb: %0.0f us, %0d announces, %0d sectors, %0d ends, %0d credits, item %0d of %0d, %0d open",
               $realtime / 1000.0, monitor.announce_count, monitor.sector_frames, monitor.extent_end_frames,
               monitor.credit_frames, u_asic.position, u_asic.order_length, u_asic.open_count);
      $fflush();
    end

  // rate figures of the long cases
  // a stored extent passes its payload through unchanged, so it keeps up with the line rate when
  // the ASIC finds a data credit for every frame and sends frames and their two idle words back to back
  task automatic report_rate();
    real span;
    real rate;
    real link_span;
    real busy;
    real transmit_busy;
    span = monitor.last_sector_end - monitor.first_sector_start;
    rate = span > 0.0 ? monitor.sector_bytes * 1000.0 / span : 0.0;
    $display("tb: rate %s %0d sectors of %0d extents in %0.1f us, %0.1f MB/s, compressed %0.3f to 1", case_name,
             monitor.sector_frames, u_asic.opened_blocks, span / 1000.0, rate,
             u_asic.payload_bytes > 0 ? monitor.sector_bytes * 1.0 / u_asic.payload_bytes : 0.0);
    link_span = u_asic.last_frame_end - u_asic.first_frame_time;
    busy = link_span > 0.0 ? (u_asic.extent_link_words + MIN_IDLE_WORDS * u_asic.extent_frames) * 4000.0 / 600.0 / link_span : 0.0;
    $display("tb: receive link %s busy %0.1f%% from the first OPEN to the last frame, payload %0.1f MB/s", case_name,
             100.0 * busy, link_span > 0.0 ? u_asic.payload_bytes * 1000.0 / link_span : 0.0);
    transmit_busy = span > 0.0 ? monitor.rate_link_words * 1000.0 / 150.0 / span : 0.0;
    $display("tb: transmit link %s busy %0.1f%% from the first SECTOR to the last, %0d SECTOR, %0d EXTENT_END, %0d CREDIT frames",
             case_name, 100.0 * transmit_busy, monitor.rate_link_frames[TX_SECTOR], monitor.rate_link_frames[TX_EXTENT_END],
             monitor.rate_link_frames[TX_CREDIT]);
`ifndef NETLIST
    probe.report_engines();
`endif
    if (u_asic.all_stored()) begin
      if (busy < 0.99) error($sformatf("stored extents kept the receive link busy only %0.1f%% of the time", 100.0 * busy));
    end else if (rate < 1000.0) begin
      error($sformatf("output rate %0.1f MB/s is below 1000 MB/s", rate));
    end
  endtask

  bit          known = 0;

  initial begin : main
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL unnamed no +case=<name> given");
      $finish;
    end
    void'($value$plusargs("cases=%s", case_dir));
    known = scenario_setup(case_name);
    if (!known) traffic = case_name;
    void'($value$plusargs("core_ppm=%f", core_ppm));
    void'($value$plusargs("engine_ppm=%f", engine_ppm));
    // after the models have set their own default at time zero. synthesis keeps the instance names of the
    // two PLLs, so the netlist run slides its clocks as the RTL run does
    fork
      begin
        #1;
        dut.u_pll_a.ppm_offset = core_ppm;
        dut.u_pll_b.ppm_offset = core_ppm + engine_ppm;
      end
    join_none

    if (case_name == "decode_error_mid_sector") decode_error_mid_sector();
    protocol_load(case_name);
    faults_load(case_name);
    apptag_load(case_name);
    // a sync between copies makes the next copy wait for the announce after a disruption
    for (int copy = 0; copy < repeat_count && traffic != ""; copy++) begin
      if (copy > 0) u_asic.add_sync();
      load_case(traffic);
    end
    if (u_asic.loaded_long) begin
      rate_run = 1;
      timeout_us = 20000;
    end else if (!known && 600.0 + 5.0 * monitor.sectors_used > timeout_us) begin
      // a short case of many sectors gets 5 us a sector after the 600 us of link training and table writes
      timeout_us = 600.0 + 5.0 * monitor.sectors_used;
    end
    // a rate run sends frames back to back unless idle words are asked for, which shows the busy check fail
    if (rate_run && !$test$plusargs("idle_extra")) u_asic.extra_idle_max = 0;
    void'($value$plusargs("timeout_us=%f", timeout_us));
    if (!u_asic.load_failed && !monitor.load_failed) check_blocks();
    if (u_asic.load_failed || monitor.load_failed || errors != 0) verdict();
    else run();
  end

  task automatic run();
    $display("tb: case %s, %0d items, %0d extent blocks, receive clock %0.1f ppm, core clock %0.1f ppm, engine clock %0.1f ppm",
             case_name, u_asic.order_length, monitor.blocks_used, u_asic.rx_ppm, core_ppm, core_ppm + engine_ppm);

    // the pin is pulsed once the PLL models have locked, so that every asynchronous reset sees an edge
    // in a four-state simulator; before lock the reset inputs are already high and never rise
    #2000;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    #5000;
    x_check = 1;

    // the four-state run only watches the outputs for a while after reset
    if (case_name == "four_state") begin
      #25000;
      if (tx_clock_edges < 1000) error($sformatf("only %0d forwarded clock edges after reset", tx_clock_edges));
      verdict();
    end

    if (known) begin
      scenario_done = 0;
      fork
        begin
          scenario_run(case_name);
          scenario_done = 1;
        end
      join_none
    end

    // polled, because the settled state depends on functions of other modules
    while (!(u_asic.announced && u_asic.finished() && monitor.all_settled() && scenario_done)) #1000;
    #10000;
    while (!(u_asic.finished() && monitor.all_settled())) #1000;
    monitor.final_check();
`ifndef NETLIST
    probe.final_check();
`endif
    if (rate_run) report_rate();
    $display("tb: link %0d frames, %0d sectors, %0d ends, %0d credits, %0d status, %0d crc errors, %0d gaps, %0d alignment losses",
             monitor.frames, monitor.sector_frames, monitor.extent_end_frames, monitor.credit_frames,
             monitor.status_frames, monitor.crc_errors, monitor.sequence_gaps, monitor.alignment_losses);
    $display("tb: asic %0d frames, %0d resyncs, %0d opened, %0d abandoned, %0d announces", u_asic.frames_sent,
             u_asic.resyncs_sent, u_asic.opened_blocks, u_asic.abandoned_blocks, u_asic.announces);
    dump_registers();
    compare_counters();
    scenario_end_checks();
    verdict();
  endtask

  // the event counters against the frames seen on the link, unless a reset cleared them or cut a frame
  task automatic compare_counters();
    if (!counters_comparable) return;
    if (core_count[CORE_SECTOR_SENT] != monitor.sector_frames)
      error($sformatf("%0d sectors counted as sent, %0d seen", core_count[CORE_SECTOR_SENT], monitor.sector_frames));
    if (core_count[CORE_SECTOR_FAILED] != monitor.failed_sectors)
      error($sformatf("%0d sectors counted as failed, %0d seen", core_count[CORE_SECTOR_FAILED], monitor.failed_sectors));
    if (core_count[CORE_EXTENT_END] != monitor.extent_end_frames)
      error($sformatf("%0d extent ends counted, %0d seen", core_count[CORE_EXTENT_END], monitor.extent_end_frames));
    if (core_count[CORE_EXTENT_ERROR] != monitor.error_ends)
      error($sformatf("%0d extent errors counted, %0d seen", core_count[CORE_EXTENT_ERROR], monitor.error_ends));
    apptag_compare_counters();
  endtask

  task automatic scenario_end_checks();
    protocol_end_checks();
    faults_end_checks();
    apptag_end_checks();
    if (case_name == "single_bits_lane_and_buffer") begin
      if (core_count[CORE_LANE_CORRECTED] != 1) error($sformatf("%0d lane FIFO corrections counted", core_count[CORE_LANE_CORRECTED]));
      if (core_count[CORE_BUFFER_CORRECTED] != 1) error($sformatf("%0d buffer corrections counted", core_count[CORE_BUFFER_CORRECTED]));
      if (core_count[CORE_LANE_UNCORRECTABLE] != 0 || core_count[CORE_BUFFER_UNCORRECTABLE] != 0)
        error("uncorrectable errors counted after single-bit injection");
`ifndef NETLIST
      if (probe.lane_of_block[0] != 0 || probe.first_slot[0] != 0)
        error($sformatf("the aimed sector ran on lane %0d in slot %0d, not on lane 0 in slot 0", probe.lane_of_block[0],
                        probe.first_slot[0]));
`endif
    end else if (case_name == "stale_after_core_reset") begin
      if (core_count[CORE_STALE_FRAME] < 2) error($sformatf("%0d stale frames counted, 2 were sent", core_count[CORE_STALE_FRAME]));
    end else if (case_name == "clock_stop_relock") begin
      if (core_count[CORE_RELOCKED] < 1) error("no relock counted after the clock stop");
    end
  endtask

  // a hang still shows the counters, unless the register block is what hangs
  initial begin : watchdog
    #1000;
    #(timeout_us * 1000.0 - 1000.0);
    u_asic.describe();
    monitor.describe_unsettled();
    $display("tb: scenario done %0d, step %s, %0d gates passed, at a gate %0d", scenario_done, apptag_step, u_asic.gates_passed,
             u_asic.at_gate);
    error($sformatf("watchdog at %0.0f us: %0d announces, %0d sectors, item %0d of %0d, %0d open", timeout_us,
                    monitor.announce_count, monitor.sector_frames, u_asic.position, u_asic.order_length, u_asic.open_count));
    fork
      dump_registers();
      #200000;
    join_any
    verdict();
  end

endmodule
