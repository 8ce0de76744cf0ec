`timescale 1ns/1ps
module tb_reg_block;
  import pi_pkg::*;
  import reg_pkg::*;

  localparam real BOARD_DELAY = 10.0;
  localparam real MASTER_SETUP = 5.0;
  localparam logic [31:0] LOG_PATTERN = 32'h5a3c_0000;

  // clocks
  logic clk = 1'b0;
  logic core_clk = 1'b0;
  logic engine_clk = 1'b0;

  always #10.0 clk = ~clk;
  always #3.333 core_clk = ~core_clk;
  always #5.556 engine_clk = ~engine_clk;

  // resets as top builds them
  logic hard_reset = 1'b1;
  logic reg_hold = 1'b0;
  logic core_hold = 1'b0;
  logic engine_hold = 1'b0;
  logic rst;
  logic core_rst;
  logic engine_rst;
  logic soft_reset_rx;
  logic soft_reset_engine;
  logic soft_reset_core;

  reset_sync u_reg_reset (.clk(clk), .rst_in(hard_reset || reg_hold), .rst_out(rst));
  reset_sync u_core_reset (.clk(core_clk), .rst_in(hard_reset || core_hold || soft_reset_core), .rst_out(core_rst));
  reset_sync u_engine_reset (.clk(engine_clk), .rst_in(hard_reset || engine_hold || soft_reset_engine), .rst_out(engine_rst));

  // qspi bus
  logic       sck = 1'b0;
  logic       cs_n = 1'b1;
  logic [3:0] master_out = '0;
  logic       master_oe = 1'b0;
  logic [3:0] floating = '0;
  logic [3:0] io_in;
  logic [3:0] io_out;
  logic [3:0] io_oe;

  assign io_in = master_oe ? master_out : floating;

  // dut and counters
  logic        inject_valid;
  inject_t     inject_request;
  logic        inject_core_ready;
  logic        inject_engine_ready;
  logic        core_inject_valid;
  inject_t     core_inject_request;
  logic        engine_inject_valid;
  inject_t     engine_inject_request;
  logic        core_request_valid;
  logic        core_request_ready;
  logic        core_request_copy;
  logic        core_request_clear;
  logic [32*CORE_COUNTERS-1:0] core_snapshot;
  logic        core_alert;
  logic        lane_request_valid [LANES];
  logic        lane_request_ready [LANES];
  logic        lane_request_copy [LANES];
  logic        lane_request_clear [LANES];
  logic [32*LANE_COUNTERS-1:0] lane_snapshot [LANES];
  logic        lane_alert [LANES];
  logic        log_valid = 1'b0;
  logic [35:0] log_entry = '0;
  logic        log_ready;
  logic        ev_log_lost;
  logic        locked = 1'b0;
  logic        clock_present = 1'b0;
  logic [7:0]  epoch = '0;
  logic [7:0]  announced_epoch = '0;
  logic        irq_n;
  logic        fault;
  logic        lane_in_reset [LANES];
  logic        pll_b_lock = 1'b1;
  logic        lookup_valid = 1'b0;
  logic [15:0] lookup_volume = '0;
  logic [2:0]  lookup_lane = '0;
  logic        lookup_slot = 1'b0;
  logic        answer_valid;
  logic [2:0]  answer_lane;
  logic        answer_slot;
  app_check_t  answer_check;
  logic        ev_unchecked_open;
  logic        ev_table_error;

  initial
    for (int l = 0; l < LANES; l++) lane_in_reset[l] = 1'b0;

  reg_block dut (
    .clk(clk), .rst(rst),
    .qspi_sck(sck), .qspi_cs_n(cs_n), .qspi_io_in(io_in), .qspi_io_out(io_out), .qspi_io_oe(io_oe),
    .soft_reset_rx(soft_reset_rx), .soft_reset_engine(soft_reset_engine), .soft_reset_core(soft_reset_core),
    .inject_valid(inject_valid), .inject_request(inject_request),
    .inject_core_ready(inject_core_ready), .inject_engine_ready(inject_engine_ready),
    .core_request_valid(core_request_valid), .core_request_ready(core_request_ready),
    .core_request_copy(core_request_copy), .core_request_clear(core_request_clear),
    .core_snapshot(core_snapshot), .core_alert(core_alert),
    .lane_request_valid(lane_request_valid), .lane_request_ready(lane_request_ready),
    .lane_request_copy(lane_request_copy), .lane_request_clear(lane_request_clear),
    .lane_snapshot(lane_snapshot), .lane_alert(lane_alert),
    .core_clk(core_clk), .core_rst(core_rst),
    .log_valid(log_valid), .log_entry(log_entry), .log_ready(log_ready), .ev_log_lost(ev_log_lost),
    .locked(locked), .clock_present(clock_present), .epoch(epoch), .announced_epoch(announced_epoch),
    .number_rst(hard_reset), .lookup_valid(lookup_valid), .lookup_volume(lookup_volume), .lookup_lane(lookup_lane),
    .lookup_slot(lookup_slot), .lane_in_reset(lane_in_reset), .pll_b_lock(pll_b_lock),
    .answer_valid(answer_valid), .answer_lane(answer_lane), .answer_slot(answer_slot), .answer_check(answer_check),
    .ev_unchecked_open(ev_unchecked_open), .ev_table_error(ev_table_error),
    .irq_n(irq_n), .fault(fault)
  );

  // injection crossings as top wires them
  injection_crossing #(.MEMORIES(INJECT_CORE_MEMORIES)) u_inject_core (
    .reg_clk(clk), .reg_rst(rst),
    .request_valid(inject_valid), .request(inject_request), .request_ready(inject_core_ready),
    .clk(core_clk), .rst(core_rst), .inject_valid(core_inject_valid), .inject_request(core_inject_request)
  );

  injection_crossing #(.MEMORIES(INJECT_ENGINE_MEMORIES)) u_inject_engine (
    .reg_clk(clk), .reg_rst(rst),
    .request_valid(inject_valid), .request(inject_request), .request_ready(inject_engine_ready),
    .clk(engine_clk), .rst(engine_rst), .inject_valid(engine_inject_valid), .inject_request(engine_inject_request)
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // core events
  int core_rate = 0;
  logic [CORE_COUNTERS-1:0] core_events = '0;
  logic [CORE_COUNTERS-1:0] core_vector;
  longint core_total [CORE_COUNTERS];

  assign core_vector = core_events | (CORE_COUNTERS'(ev_log_lost) << CORE_LOG_LOST)
                       | (CORE_COUNTERS'(ev_unchecked_open) << CORE_UNCHECKED_OPEN)
                       | (CORE_COUNTERS'(ev_table_error) << CORE_TABLE_ERROR);

  always @(posedge core_clk)
    for (int i = 0; i < CORE_COUNTERS; i++)
      core_events[i] <= i != CORE_LOG_LOST && i != CORE_UNCHECKED_OPEN && i != CORE_TABLE_ERROR && core_rate != 0
                        && ($urandom % 100) < core_rate;

  event_counters #(.N(CORE_COUNTERS), .ALERT_MASK(CORE_ALERT_MASK)) u_core_counters (
    .clk(core_clk), .rst(core_rst), .events(core_vector),
    .reg_clk(clk), .reg_rst(rst),
    .request_valid(core_request_valid), .request_ready(core_request_ready),
    .request_copy(core_request_copy), .request_clear(core_request_clear),
    .snapshot(core_snapshot), .alert(core_alert)
  );

  // reference model of the counter rules: an event in the copy or clear cycle goes to the new period
  logic [31:0] core_model [CORE_COUNTERS];
  logic [31:0] core_model_snapshot [CORE_COUNTERS];
  realtime     core_loaded = 0;
  int          core_clears = 0;

  always @(posedge core_clk) begin
    for (int i = 0; i < CORE_COUNTERS; i++) begin
      if (u_core_counters.copy) core_model_snapshot[i] <= core_model[i];
      else if (u_core_counters.clear) core_model_snapshot[i] <= '0;
      if (u_core_counters.clear) core_model[i] <= {31'd0, core_vector[i]};
      else if (core_vector[i] && core_model[i] != '1) core_model[i] <= core_model[i] + 1;
      if (core_vector[i]) core_total[i]++;
    end
    if (u_core_counters.copy || u_core_counters.clear) core_loaded = $realtime;
    if (u_core_counters.clear) core_clears++;
  end

  // lane events
  int lane_rate = 0;
  bit event_at_release = 1'b0;
  int release_events = 0;
  logic [LANE_COUNTERS-1:0] lane_force [LANES];
  logic [31:0] lane_model [LANES][LANE_COUNTERS];
  logic [31:0] lane_model_snapshot [LANES][LANE_COUNTERS];
  longint      lane_total [LANES][LANE_COUNTERS];
  realtime     lane_loaded [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LANE_COUNTERS-1:0] events = '0;

    initial lane_force[lane] = '0;

    // an event in the first cycle after the engine reset ends
    always @(posedge engine_clk) begin
      for (int i = 0; i < LANE_COUNTERS; i++)
        events[i] <= lane_force[lane][i] || (lane_rate != 0 && ($urandom % 100) < lane_rate);
      if (event_at_release && engine_rst && !u_engine_reset.stages[1]) begin
        events[LANE_STASH_CORRECTED] <= 1'b1;
        release_events++;
      end
    end

    event_counters #(.N(LANE_COUNTERS), .ALERT_MASK(LANE_ALERT_MASK)) u_counters (
      .clk(engine_clk), .rst(engine_rst), .events(events),
      .reg_clk(clk), .reg_rst(rst),
      .request_valid(lane_request_valid[lane]), .request_ready(lane_request_ready[lane]),
      .request_copy(lane_request_copy[lane]), .request_clear(lane_request_clear[lane]),
      .snapshot(lane_snapshot[lane]), .alert(lane_alert[lane])
    );

    always @(posedge engine_clk) begin
      for (int i = 0; i < LANE_COUNTERS; i++) begin
        if (u_counters.copy) lane_model_snapshot[lane][i] <= lane_model[lane][i];
        else if (u_counters.clear) lane_model_snapshot[lane][i] <= '0;
        if (u_counters.clear) lane_model[lane][i] <= {31'd0, events[i]};
        else if (events[i] && lane_model[lane][i] != '1) lane_model[lane][i] <= lane_model[lane][i] + 1;
        if (events[i]) lane_total[lane][i]++;
      end
      if (u_counters.copy || u_counters.clear) lane_loaded[lane] = $realtime;
    end
  end

  // local counters inside the block
  logic [31:0] local_model [LOCAL_COUNTERS];
  logic [31:0] local_model_snapshot [LOCAL_COUNTERS];

  always @(posedge clk)
    for (int i = 0; i < LOCAL_COUNTERS; i++) begin
      if (dut.u_local_counters.copy) local_model_snapshot[i] <= local_model[i];
      else if (dut.u_local_counters.clear) local_model_snapshot[i] <= '0;
      if (dut.u_local_counters.clear) local_model[i] <= {31'd0, dut.local_events[i]};
      else if (dut.local_events[i] && local_model[i] != '1) local_model[i] <= local_model[i] + 1;
    end

  // snapshot crossing: a snapshot is sampled only if it was loaded at least one reg_clk period earlier
  always @(posedge clk)
    if (dut.read_valid) begin
      if (dut.address[15:8] == ADDR_CORE_COUNTERS[15:8] && !dut.busy[0]) begin
        checks++;
        if ($realtime - core_loaded < 20.0) fail("core snapshot sampled within one cycle of its load");
      end
      for (int lane = 0; lane < LANES; lane++)
        if (dut.address[15:8] == ADDR_LANE_COUNTERS[15:8] && dut.address[7:4] == 4'(lane) && !dut.busy[lane + 1]) begin
          checks++;
          if ($realtime - lane_loaded[lane] < 20.0) fail($sformatf("lane %0d snapshot sampled within one cycle of its load", lane));
        end
    end

  // qspi master
  real     sck_high = 40.0;
  real     sck_low = 40.0;
  realtime output_changed = 0;
  int      contention = 0;

  always @(io_out or io_oe) output_changed = $realtime;

  always @(master_oe or io_oe)
    if (master_oe && io_oe != 0) begin
      contention++;
      fail("master and slave drive the bus together");
    end

  task automatic qspi(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                      output logic [31:0] result, input int stop_after = -1, input int extra = 0,
                      input bit hold_select = 0);
    logic [55:0] nibbles;
    int driven;
    int total;
    bit reading;

    reading = command == QSPI_READ;
    nibbles = {command, address, data};
    driven = reading ? 6 : 14;
    total = reading ? 6 + DUMMY_CLOCKS + 8 : 14;
    result = '0;

    cs_n = 1'b0;
    master_oe = 1'b1;
    master_out = nibbles[55:52];
    #(40.0 + ($urandom % 20000) / 1000.0);

    for (int k = 1; k <= total + extra; k++) begin
      if (stop_after >= 0 && k > stop_after) break;
      sck = 1'b1;
      if (reading && k > 6 + DUMMY_CLOCKS && k <= total) begin
        if (io_oe != 4'hf) fail($sformatf("slave not driving at read clock %0d", k));
        if ($realtime - output_changed < BOARD_DELAY + MASTER_SETUP)
          fail($sformatf("read data changed %0.1f ns before the sampling edge", $realtime - output_changed));
        result = {result[27:0], io_out};
      end
      #(sck_high);
      sck = 1'b0;
      if (k < driven) master_out = nibbles[55 - 4 * k -: 4];
      else master_oe = 1'b0;
      floating = 4'($urandom);
      #(sck_low);
    end

    if (!hold_select) begin
      cs_n = 1'b1;
      master_oe = 1'b0;
      #(80.0 + ($urandom % 20000) / 1000.0);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    qspi(QSPI_WRITE, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    qspi(QSPI_READ, address, '0, data);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    checks++;
    if (value !== expected) fail($sformatf("%s: address %h read %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_counters_idle();
    logic [31:0] value;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(ADDR_COUNTER_CONTROL, value);
      if (value[7:0] == 0) return;
    end
    fail("counter sources stay busy");
  endtask

  task automatic check_counters(input string what);
    for (int i = 0; i < CORE_COUNTERS; i++)
      expect_register(ADDR_CORE_COUNTERS + 16'(i), core_model_snapshot[i], $sformatf("%s core counter %0d", what, i));
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < LANE_COUNTERS; i++)
        expect_register(ADDR_LANE_COUNTERS + 16'(LANE_STRIDE * lane + i), lane_model_snapshot[lane][i],
                        $sformatf("%s lane %0d counter %0d", what, lane, i));
    for (int i = 0; i < LOCAL_COUNTERS; i++)
      expect_register(ADDR_LOCAL_COUNTERS + 16'(i), local_model_snapshot[i], $sformatf("%s local counter %0d", what, i));
  endtask

  task automatic snapshot_counters(input bit copy, input bit clear);
    write_register(ADDR_COUNTER_CONTROL, {30'd0, clear, copy});
    wait_counters_idle();
  endtask

  // error log source in core_clk
  int          log_to_send = 0;
  int          log_gap_min = 10;
  int          log_gap_max = 30;
  int          log_sequence = 0;
  int          log_wait = 0;
  int          log_lost = 0;
  int          log_refused = 0;
  bit          log_at_release = 1'b0;
  bit          log_type_high = 1'b0;
  int          release_offers = 0;
  logic [35:0] log_accepted [$];
  realtime     log_accept_time [$];
  realtime     core_reset_time = 0;

  always @(posedge core_rst) core_reset_time = $realtime;

  function automatic logic [35:0] log_word(input int number);
    return {1'b0, 3'(number) ^ 3'h5, 32'(number) ^ LOG_PATTERN};
  endfunction

  // entries are offered in the first cycle after a core reset ends when log_at_release is set
  always @(posedge core_clk) begin
    if (log_valid && log_ready) begin
      log_accepted.push_back(log_entry);
      log_accept_time.push_back($realtime);
    end
    if (log_valid && !log_ready) log_lost++;
    if (log_valid && !log_ready && !core_rst) log_refused++;
    log_valid <= 1'b0;
    if (log_at_release && core_rst && !u_core_reset.stages[1]) begin
      log_valid <= 1'b1;
      log_entry <= log_word(log_sequence);
      log_sequence <= log_sequence + 1;
      release_offers++;
    end else if (log_wait > 0) begin
      log_wait <= log_wait - 1;
    end else if (log_to_send > 0) begin
      log_valid <= 1'b1;
      log_entry <= log_word(log_sequence) | {log_type_high, 35'd0};
      log_sequence <= log_sequence + 1;
      log_to_send <= log_to_send - 1;
      log_wait <= log_gap_min + ($urandom % (log_gap_max - log_gap_min + 1));
    end
  end

  bit expect_parity_error = 1'b0;

  task automatic pop_entry(output logic [35:0] entry, output bit valid);
    logic [31:0] head;
    logic [31:0] data;
    read_register(ADDR_LOG_HEAD, head);
    valid = head[LOG_VALID];
    entry = '0;
    if (!valid) return;
    if (head[LOG_PARITY] != expect_parity_error) fail($sformatf("log parity flag %0d", head[LOG_PARITY]));
    read_register(ADDR_LOG_POP, data);
    entry = {head[3:0], data};
  endtask

  // injection monitor
  logic [$bits(inject_t)-1:0] core_injections [$];
  logic [$bits(inject_t)-1:0] engine_injections [$];

  always @(posedge core_clk)
    if (core_inject_valid) core_injections.push_back(core_inject_request);

  always @(posedge engine_clk)
    if (engine_inject_valid) engine_injections.push_back(engine_inject_request);

  function automatic inject_t make_request(input logic [2:0] memory, input logic [2:0] lane, input bit double_bit,
                                           input logic [13:0] address);
    inject_t request;
    request.memory = memory;
    request.lane = lane;
    request.double_bit = double_bit;
    request.address = address;
    return request;
  endfunction

  function automatic logic [31:0] inject_word(input inject_t request);
    logic [31:0] word;
    word = '0;
    word[INJECT_ADDRESS +: 14] = request.address;
    word[INJECT_DOUBLE] = request.double_bit;
    word[INJECT_LANE +: 3] = request.lane;
    word[INJECT_MEMORY +: 3] = request.memory;
    return word;
  endfunction

  function automatic int deliveries(input inject_t request);
    int count;
    count = 0;
    foreach (core_injections[i]) if (core_injections[i] === request) count++;
    foreach (engine_injections[i]) if (engine_injections[i] === request) count++;
    return count;
  endfunction

  // one write, then exactly one delivery through the crossing of its memory, or none if refused
  task automatic check_injection(input inject_t request, input bit refused, input string what,
                                 input logic [31:0] busy = '0);
    bit to_engine;
    core_injections.delete();
    engine_injections.delete();
    write_register(ADDR_ECC_INJECT, inject_word(request));
    #400;
    to_engine = INJECT_ENGINE_MEMORIES[request.memory];
    checks++;
    if (refused && core_injections.size() + engine_injections.size() != 0)
      fail($sformatf("%s: refused request delivered", what));
    if (!refused && (deliveries(request) != 1 || core_injections.size() + engine_injections.size() != 1
                     || (to_engine ? engine_injections.size() : core_injections.size()) != 1))
      fail($sformatf("%s: %0d core and %0d engine deliveries", what, core_injections.size(), engine_injections.size()));
    expect_register(ADDR_ECC_INJECT, inject_word(request) | busy | (32'(refused) << INJECT_REFUSED), what);
  endtask

  // a reset of one domain at a swept time after the request leaves the block
  // kinds: 0 reg_clk alone, 1 core_clk alone, 2 engine_clk alone
  int inject_outcome [3][2];

  task automatic injection_reset(input int kind, input real offset, input inject_t request);
    core_injections.delete();
    engine_injections.delete();
    fork
      write_register(ADDR_ECC_INJECT, inject_word(request));
      begin
        do @(posedge clk); while (!inject_valid);
        #(offset);
        case (kind)
          0: reg_hold = 1'b1;
          1: core_hold = 1'b1;
          default: engine_hold = 1'b1;
        endcase
        #100;
        reg_hold = 1'b0;
        core_hold = 1'b0;
        engine_hold = 1'b0;
      end
    join
    #1000;
    checks++;
    if (deliveries(request) > 1) fail($sformatf("reset kind %0d at %0.1f ns: request repeated %0d times", kind, offset, deliveries(request)));
    if (core_injections.size() + engine_injections.size() != deliveries(request))
      fail($sformatf("reset kind %0d at %0.1f ns: foreign request delivered", kind, offset));
    inject_outcome[kind][deliveries(request) == 1]++;
  endtask

  `include "table_checks.svh"

  // test sequence
  logic [31:0] value;
  logic [35:0] entry;
  logic [35:0] expected_entry;
  bit          valid;
  longint      sums_core [CORE_COUNTERS];
  longint      sums_lane [LANES][LANE_COUNTERS];
  longint      base_core [CORE_COUNTERS];
  longint      base_lane [LANES][LANE_COUNTERS];
  int          first_sequence;
  int          expected_sequence;
  realtime     release_time;
  realtime     select_time;
  int          stops [7] = '{1, 2, 3, 6, 7, 10, 13};
  int          position;
  logic [63:0] outputs;
  int          clears_before;

  task automatic accumulate_counters();
    for (int i = 0; i < CORE_COUNTERS; i++) begin
      read_register(ADDR_CORE_COUNTERS + 16'(i), value);
      sums_core[i] += value;
      checks++;
      if (value !== core_model_snapshot[i]) fail($sformatf("core counter %0d read %h, model %h", i, value, core_model_snapshot[i]));
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < LANE_COUNTERS; i++) begin
        read_register(ADDR_LANE_COUNTERS + 16'(LANE_STRIDE * lane + i), value);
        sums_lane[lane][i] += value;
        checks++;
        if (value !== lane_model_snapshot[lane][i]) fail($sformatf("lane %0d counter %0d read %h, model %h", lane, i, value, lane_model_snapshot[lane][i]));
      end
  endtask

  initial begin : watchdog
    #20ms;
    $display("FAIL: watchdog");
    $fatal(1);
  end

  initial begin
    for (int i = 0; i < CORE_COUNTERS; i++) core_total[i] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_loaded[lane] = 0;
      for (int i = 0; i < LANE_COUNTERS; i++) lane_total[lane][i] = 0;
    end

    #95 hard_reset = 1'b0;
    #400;
    checks++;
    // icarus misjudges $isunknown on a wide concatenation, so the outputs are gathered first
    outputs = {irq_n, fault, io_out, io_oe, log_ready, ev_log_lost, soft_reset_rx, soft_reset_engine,
               soft_reset_core, inject_valid, inject_request, core_inject_valid, engine_inject_valid,
               core_request_valid, core_request_copy, core_request_clear};
    if ($isunknown(outputs))
      fail("unknown control output after reset");
    for (int lane = 0; lane < LANES; lane++) begin
      checks++;
      outputs = {lane_request_valid[lane], lane_request_copy[lane], lane_request_clear[lane]};
      if ($isunknown(outputs))
        fail($sformatf("unknown lane %0d output after reset", lane));
    end
    locked = 1'b1;
    clock_present = 1'b1;
    epoch = 8'h21;
    announced_epoch = 8'h20;

    // identification and scratch
    expect_register(ADDR_ID, ID_VALUE, "id");
    expect_register(ADDR_VERSION, VERSION_VALUE, "version");
    expect_register(ADDR_SCRATCH, 32'h0, "scratch default");
    for (int i = 0; i < 8; i++) begin
      logic [31:0] pattern;
      pattern = (i == 0) ? 32'hffff_ffff : (i == 1) ? 32'h0 : (i == 2) ? 32'ha5a5_5a5a : $urandom;
      write_register(ADDR_SCRATCH, pattern);
      expect_register(ADDR_SCRATCH, pattern, "scratch");
    end

    // unmapped and read-only addresses
    expect_register(16'h0003, 32'h0, "hole");
    expect_register(16'h00ff, 32'h0, "hole");
    expect_register(ADDR_CORE_COUNTERS + 16'(CORE_COUNTERS), 32'h0, "beyond core counters");
    expect_register(ADDR_LANE_COUNTERS + 16'(LANE_COUNTERS), 32'h0, "beyond lane counters");
    expect_register(ADDR_LANE_COUNTERS + 16'(LANE_STRIDE * LANES), 32'h0, "beyond lanes");
    expect_register(ADDR_VOLUME_TABLE, 32'h0, "volume table");
    write_register(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, "id after write");

    // slower and uneven clocks
    sck_high = 40.0; sck_low = 117.0;
    write_register(ADDR_SCRATCH, 32'h0bad_cafe);
    expect_register(ADDR_SCRATCH, 32'h0bad_cafe, "scratch uneven sck");
    sck_high = 500.0; sck_low = 500.0;
    write_register(ADDR_SCRATCH, 32'h7777_1111);
    expect_register(ADDR_SCRATCH, 32'h7777_1111, "scratch 1 MHz sck");
    sck_high = 40.0; sck_low = 40.0;

    // soft reset levels
    write_register(ADDR_CONTROL, 32'h1);
    #100;
    checks++;
    if (!soft_reset_rx || soft_reset_engine || soft_reset_core) fail("control rx level");
    expect_register(ADDR_CONTROL, 32'h1, "control rx");
    write_register(ADDR_CONTROL, 32'h4);
    #300;
    checks++;
    if (soft_reset_rx || soft_reset_engine || !soft_reset_core || !core_rst) fail("control core level");
    write_register(ADDR_CONTROL, 32'h0);
    #300;
    checks++;
    if (soft_reset_rx || soft_reset_engine || soft_reset_core || core_rst) fail("control release");

    // link status
    #1000;
    expect_register(ADDR_LINK_STATUS, 32'h0020_2103, "link status");
    write_register(ADDR_INT_STATUS, 32'h7);
    expect_register(ADDR_INT_STATUS, 32'h0, "interrupts clear");
    checks++;
    if (!irq_n || fault) fail("irq or fault with nothing pending");

    // counters, quiet
    core_rate = 20;
    lane_rate = 20;
    #3000;
    core_rate = 0;
    lane_rate = 0;
    #200;
    snapshot_counters(1, 0);
    check_counters("quiet");

    // counters with traffic: no event lost or counted twice across copy and clear
    snapshot_counters(0, 1);
    check_counters("cleared");
    for (int i = 0; i < CORE_COUNTERS; i++) begin sums_core[i] = 0; base_core[i] = core_total[i]; end
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < LANE_COUNTERS; i++) begin sums_lane[lane][i] = 0; base_lane[lane][i] = lane_total[lane][i]; end
    core_rate = 30;
    lane_rate = 30;
    for (int round = 0; round < 4; round++) begin
      #($urandom % 3000);
      snapshot_counters(1, 1);
      accumulate_counters();
    end
    snapshot_counters(1, 0);
    check_counters("copy under traffic");
    core_rate = 0;
    lane_rate = 0;
    #200;
    snapshot_counters(1, 1);
    accumulate_counters();
    for (int i = 0; i < CORE_COUNTERS; i++) begin
      checks++;
      if (sums_core[i] != core_total[i] - base_core[i])
        fail($sformatf("core counter %0d: snapshots add to %0d, events %0d", i, sums_core[i], core_total[i] - base_core[i]));
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < LANE_COUNTERS; i++) begin
        checks++;
        if (sums_lane[lane][i] != lane_total[lane][i] - base_lane[lane][i])
          fail($sformatf("lane %0d counter %0d: snapshots add to %0d, events %0d", lane, i, sums_lane[lane][i], lane_total[lane][i] - base_lane[lane][i]));
      end
    $display("conservation: core counter 0 took %0d events over five snapshots", sums_core[0]);

    // saturation, with an event every cycle and with two idle cycles between events. The stop flag is a
    // cycle late, and only the gaps show a counter that stops one count early
    for (int gap = 0; gap <= 2; gap += 2) begin
      @(negedge core_clk);
      u_core_counters.count[CORE_RESYNC] = 32'hffff_fffd;
      core_model[CORE_RESYNC] = 32'hffff_fffd;
      // the event is forced low between pulses, because a released variable keeps its forced value until the
      // generator next assigns it
      repeat (6) begin
        force core_events[CORE_RESYNC] = 1'b1;
        @(negedge core_clk);
        force core_events[CORE_RESYNC] = 1'b0;
        repeat (gap) @(negedge core_clk);
      end
      @(negedge core_clk);
      release core_events[CORE_RESYNC];
      #100;
      snapshot_counters(1, 0);
      expect_register(ADDR_CORE_COUNTERS + 16'(CORE_RESYNC), 32'hffff_ffff, $sformatf("saturated counter, gap %0d", gap));
      check_counters($sformatf("saturation, gap %0d", gap));
      snapshot_counters(0, 1);
      expect_register(ADDR_CORE_COUNTERS + 16'(CORE_RESYNC), 32'h0, "saturated counter cleared");
    end

    // a source in reset stays busy and reads as zero, and its counts survive
    lane_rate = 10;
    #2000;
    lane_rate = 0;
    #200;
    snapshot_counters(1, 0);
    checks++;
    if (lane_model_snapshot[2][1] == 0) fail("no lane events before the engine reset");
    engine_hold = 1'b1;
    #200;
    write_register(ADDR_COUNTER_CONTROL, 32'h1);
    #500;
    expect_register(ADDR_COUNTER_CONTROL, 32'h7e, "lanes busy while engine in reset");
    expect_register(ADDR_LANE_COUNTERS + 16'(LANE_STRIDE * 2 + 1), 32'h0, "busy lane reads zero");
    expect_register(ADDR_CORE_COUNTERS + 16'(CORE_FRAME_ACCEPTED), core_model_snapshot[CORE_FRAME_ACCEPTED], "idle core source");
    write_register(ADDR_COUNTER_CONTROL, 32'h2);
    event_at_release = 1'b1;
    engine_hold = 1'b0;
    wait_counters_idle();
    event_at_release = 1'b0;
    checks++;
    if (release_events != LANES) fail("no lane event in the first cycle after the engine reset");
    checks++;
    if (lane_model_snapshot[2][1] == 0) fail("lane counts lost in engine reset");
    check_counters("after engine reset");

    // ecc alerts, interrupt and fault
    write_register(ADDR_INT_STATUS, 32'h7);
    expect_register(ADDR_INT_STATUS, 32'h0, "causes cleared after traffic");
    write_register(ADDR_INT_ENABLE, 32'h2);
    lane_force[3][LANE_WINDOW_CORRECTED] = 1'b1;
    @(posedge engine_clk);
    @(posedge engine_clk);
    lane_force[3][LANE_WINDOW_CORRECTED] = 1'b0;
    #1000;
    expect_register(ADDR_INT_STATUS, 32'h0, "corrected error raises nothing");
    lane_force[3][LANE_WINDOW_UNCORRECTABLE] = 1'b1;
    @(posedge engine_clk);
    @(posedge engine_clk);
    lane_force[3][LANE_WINDOW_UNCORRECTABLE] = 1'b0;
    #1000;
    expect_register(ADDR_INT_STATUS, 32'h2, "window uncorrectable");
    checks++;
    if (irq_n || !fault) fail("irq or fault missing on ecc error");
    write_register(ADDR_INT_STATUS, 32'h2);
    #100;
    expect_register(ADDR_INT_STATUS, 32'h0, "ecc cleared");

    // a cause that arrives in the cycle of its clear stays set
    fork
      write_register(ADDR_INT_STATUS, 32'h2);
      begin
        do @(posedge clk); while (!(dut.u_qspi.active && dut.u_qspi.rise && dut.u_qspi.clocks == 5'd13));
        force core_alert = 1'b1;
        @(posedge clk);
        @(negedge clk);
        release core_alert;
      end
    join
    expect_register(ADDR_INT_STATUS, 32'h2, "set wins over clear");
    write_register(ADDR_INT_STATUS, 32'h2);
    expect_register(ADDR_INT_STATUS, 32'h0, "ecc cleared again");
    checks++;
    if (!irq_n || fault) fail("irq or fault stays after clear");
    force core_events[CORE_BUFFER_UNCORRECTABLE] = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    release core_events[CORE_BUFFER_UNCORRECTABLE];
    #1000;
    expect_register(ADDR_INT_STATUS, 32'h2, "buffer uncorrectable");
    write_register(ADDR_INT_STATUS, 32'h2);

    // link loss
    write_register(ADDR_INT_ENABLE, 32'h4);
    @(posedge core_clk);
    locked = 1'b0;
    repeat (2) @(posedge core_clk);
    locked = 1'b1;
    #1000;
    expect_register(ADDR_INT_STATUS, 32'h4, "short link loss");
    checks++;
    if (irq_n || !fault) fail("irq or fault missing on link loss");
    locked = 1'b0;
    clock_present = 1'b0;
    epoch = 8'h22;
    #1000;
    write_register(ADDR_INT_STATUS, 32'h4);
    expect_register(ADDR_INT_STATUS, 32'h4, "link still down");
    expect_register(ADDR_LINK_STATUS, 32'h0020_2200, "link status down");
    locked = 1'b1;
    clock_present = 1'b1;
    announced_epoch = 8'h22;
    #1000;
    write_register(ADDR_INT_STATUS, 32'h4);
    expect_register(ADDR_INT_STATUS, 32'h0, "link up again");
    expect_register(ADDR_LINK_STATUS, 32'h0022_2203, "link status up");
    checks++;
    if (!irq_n || fault) fail("irq or fault after link recovery");

    // injection, every memory at the top of its address range
    expect_register(ADDR_ECC_INJECT, 32'h0, "inject after reset");
    check_injection(make_request(INJ_STAGE, 3'd0, 1'b0, 14'h1ff), 1'b0, "stage lane 0 single");
    check_injection(make_request(INJ_WINDOW, 3'd5, 1'b1, 14'h7ff), 1'b0, "window lane 5 double");
    check_injection(make_request(INJ_STASH, 3'd2, 1'b0, 14'h01f), 1'b0, "stash lane 2 single");
    check_injection(make_request(INJ_LANE, 3'd4, 1'b1, 14'h1ff), 1'b0, "lane fifo lane 4 double");
    check_injection(make_request(INJ_BUFFER, 3'd7, 1'b1, 14'h1fff), 1'b0, "buffer double");
    check_injection(make_request(INJ_SLOT, 3'd0, 1'b0, 14'h01f), 1'b0, "slot queue copy single");
    check_injection(make_request(INJ_WINDOW, 3'd1, 1'b0, 14'h000), 1'b0, "window address 0");

    // refused requests
    check_injection(make_request(INJ_TABLE, 3'd0, 1'b0, 14'h100), 1'b1, "table address 256");
    check_injection(make_request(3'd7, 3'd0, 1'b0, 14'h000), 1'b1, "memory code 7");
    check_injection(make_request(INJ_STAGE, 3'd6, 1'b0, 14'h000), 1'b1, "stage lane 6");
    check_injection(make_request(INJ_LANE, 3'd7, 1'b0, 14'h000), 1'b1, "lane fifo lane 7");
    check_injection(make_request(INJ_STASH, 3'd0, 1'b0, 14'h020), 1'b1, "stash address 32");
    check_injection(make_request(INJ_WINDOW, 3'd0, 1'b0, 14'h800), 1'b1, "window address 2048");
    check_injection(make_request(INJ_BUFFER, 3'd0, 1'b0, 14'h2000), 1'b1, "buffer address 8192");
    check_injection(make_request(INJ_SLOT, 3'd0, 1'b1, 14'h020), 1'b1, "slot 32");
    check_injection(make_request(INJ_STAGE, 3'd3, 1'b0, 14'h055), 1'b0, "accepted after refusals");

    // a crossing whose domain is in reset refuses, the other one still takes requests
    core_hold = 1'b1;
    #300;
    check_injection(make_request(INJ_STAGE, 3'd1, 1'b0, 14'h010), 1'b1, "stage in core reset", 32'd1 << INJECT_CORE_BUSY);
    check_injection(make_request(INJ_WINDOW, 3'd1, 1'b0, 14'h010), 1'b0, "window in core reset", 32'd1 << INJECT_CORE_BUSY);
    core_hold = 1'b0;
    engine_hold = 1'b1;
    #300;
    check_injection(make_request(INJ_LANE, 3'd2, 1'b1, 14'h020), 1'b1, "lane fifo in engine reset", 32'd1 << INJECT_ENGINE_BUSY);
    check_injection(make_request(INJ_BUFFER, 3'd0, 1'b0, 14'h020), 1'b0, "buffer in engine reset", 32'd1 << INJECT_ENGINE_BUSY);
    engine_hold = 1'b0;
    #300;
    check_injection(make_request(INJ_STAGE, 3'd1, 1'b0, 14'h010), 1'b0, "stage after core reset");
    check_injection(make_request(INJ_LANE, 3'd2, 1'b1, 14'h020), 1'b0, "lane fifo after engine reset");

    // a register block reset right behind an injection
    core_injections.delete();
    engine_injections.delete();
    write_register(ADDR_ECC_INJECT, inject_word(make_request(INJ_SLOT, 3'd0, 1'b1, 14'h003)));
    write_register(ADDR_CONTROL, 32'h8);
    #2000;
    checks++;
    if (core_injections.size() != 1 || engine_injections.size() != 0) fail("injection around a block reset");
    expect_register(ADDR_ECC_INJECT, 32'h0, "inject after block reset");

    // a reset of each domain alone while a request crosses: never repeated, never altered
    for (int kind = 0; kind < 3; kind++)
      for (real offset = 0.0; offset < 260.0; offset += 7.0)
        injection_reset(kind, offset, make_request(kind == 2 ? INJ_WINDOW : INJ_BUFFER, 3'd3, 1'b1, 14'(int'(offset))));
    for (int kind = 0; kind < 3; kind++) begin
      $display("injection with %s reset: %0d delivered, %0d cut off",
               kind == 0 ? "reg_clk" : kind == 1 ? "core_clk" : "engine_clk", inject_outcome[kind][1], inject_outcome[kind][0]);
      checks++;
      // a reset of the memory's domain alone loses nothing, a reg_clk reset may cut a request off
      if (kind == 0 && (inject_outcome[kind][0] == 0 || inject_outcome[kind][1] == 0)) fail("reset sweep missed the crossing");
      if (kind != 0 && inject_outcome[kind][0] != 0) fail("a destination reset alone lost an injection request");
    end
    write_register(ADDR_INT_STATUS, 32'h7);
    check_injection(make_request(INJ_WINDOW, 3'd0, 1'b0, 14'h001), 1'b0, "window after the reset sweep");
    check_injection(make_request(INJ_STASH, 3'd5, 1'b1, 14'h01e), 1'b0, "stash after the reset sweep");

    // error log fill and overflow
    write_register(ADDR_INT_ENABLE, 32'h1);
    log_accepted.delete();
    log_lost = 0;
    first_sequence = log_sequence;
    log_gap_min = 10;
    log_gap_max = 30;
    log_to_send = LOG_ENTRIES + 20;
    wait (log_to_send == 0);
    #2000;
    expect_register(ADDR_LOG_STATUS, LOG_ENTRIES, "log full");
    expect_register(ADDR_INT_STATUS, 32'h1, "log interrupt");
    checks++;
    if (irq_n || fault) fail("log interrupt pin");
    snapshot_counters(1, 0);
    expect_register(ADDR_LOCAL_COUNTERS + 16'(LOCAL_LOG_DROPPED), 32'd20, "log drops");
    checks++;
    if (log_lost != 0 || log_accepted.size() != LOG_ENTRIES + 20) fail("log crossing refused spaced entries");

    // an aborted pop leaves the entry in place
    qspi(QSPI_READ, ADDR_LOG_POP, '0, value, 12);
    expect_register(ADDR_LOG_STATUS, LOG_ENTRIES, "aborted pop");
    for (int i = 0; i < LOG_ENTRIES; i++) begin
      pop_entry(entry, valid);
      checks++;
      if (!valid || entry !== log_accepted[i])
        fail($sformatf("log entry %0d read %h valid %0d, expected %h", i, entry, valid, log_accepted[i]));
    end
    expect_register(ADDR_LOG_STATUS, 32'h0, "log empty");
    expect_register(ADDR_LOG_HEAD, 32'h0, "empty head");
    expect_register(ADDR_LOG_POP, 32'h0, "empty pop");
    expect_register(ADDR_INT_STATUS, 32'h0, "log interrupt gone");
    checks++;
    if (!irq_n) fail("irq after log drained");

    // error log burst at full core rate
    log_accepted.delete();
    log_lost = 0;
    log_gap_min = 0;
    log_gap_max = 0;
    snapshot_counters(0, 1);
    log_to_send = 100;
    wait (log_to_send == 0);
    #2000;
    snapshot_counters(1, 0);
    expect_register(ADDR_CORE_COUNTERS + 16'(CORE_LOG_LOST), log_lost, "log lost at crossing");
    expect_register(ADDR_LOG_STATUS, log_accepted.size(), "log burst stored");
    $display("log burst: %0d accepted, %0d refused at the crossing", log_accepted.size(), log_lost);
    checks++;
    if (log_lost == 0) fail("burst never filled the crossing");
    for (int i = 0; i < log_accepted.size(); i++) begin
      pop_entry(entry, valid);
      checks++;
      if (!valid || entry !== log_accepted[i]) fail($sformatf("burst entry %0d read %h, expected %h", i, entry, log_accepted[i]));
    end

    // error log with pops between arrivals
    log_accepted.delete();
    log_gap_min = 150;
    log_gap_max = 600;
    log_to_send = 24;
    for (int i = 0; i < 24; i++) begin
      do pop_entry(entry, valid); while (!valid);
      checks++;
      if (entry !== log_accepted[i]) fail($sformatf("interleaved entry %0d read %h, expected %h", i, entry, log_accepted[i]));
    end

    // a flipped bit in the log memory is flagged, and type bit 3 is not stored
    log_accepted.delete();
    log_gap_min = 10;
    log_gap_max = 20;
    log_to_send = 1;
    wait (log_to_send == 0);
    #500;
    log_type_high = 1'b1;
    log_to_send = 1;
    wait (log_to_send == 0);
    #500;
    log_type_high = 1'b0;
    expect_register(ADDR_LOG_STATUS, 32'd2, "two entries for the parity check");
    entry = dut.log_memory[dut.log_read_ptr[7:0]];
    entry[5] = ~entry[5];
    dut.log_memory[dut.log_read_ptr[7:0]] = entry;
    #100;
    expect_parity_error = 1'b1;
    pop_entry(entry, valid);
    expect_parity_error = 1'b0;
    checks++;
    if (entry !== (log_accepted[0] ^ 36'h20)) fail($sformatf("corrupted entry read %h", entry));
    pop_entry(entry, valid);
    expected_entry = log_accepted[1];
    checks++;
    if (entry !== {1'b0, expected_entry[34:0]} || !expected_entry[35]) fail($sformatf("type bit 3 entry read %h", entry));

    // aborted and unknown commands
    snapshot_counters(0, 1);
    write_register(ADDR_SCRATCH, 32'h1111_2222);
    foreach (stops[i]) qspi(QSPI_WRITE, ADDR_SCRATCH, 32'hdead_0000 + i, value, stops[i]);
    qspi(QSPI_WRITE, ADDR_SCRATCH, 32'hdead_beef, value, 0);
    expect_register(ADDR_SCRATCH, 32'h1111_2222, "aborted writes");
    qspi(QSPI_READ, ADDR_SCRATCH, '0, value, 10);
    qspi(8'h55, ADDR_SCRATCH, 32'h3333_4444, value);
    qspi(8'h0c, ADDR_SCRATCH, 32'h3333_4444, value);
    expect_register(ADDR_SCRATCH, 32'h1111_2222, "unknown commands");
    qspi(QSPI_WRITE, ADDR_SCRATCH, 32'h5555_6666, value, -1, 9);
    qspi(QSPI_READ, ADDR_SCRATCH, '0, value, -1, 5);
    checks++;
    if (value !== 32'h5555_6666) fail("clocks past the end of a command");
    snapshot_counters(1, 0);
    expect_register(ADDR_LOCAL_COUNTERS + 16'(LOCAL_COMMAND_ABORTED), 32'd8, "aborted commands");
    expect_register(ADDR_LOCAL_COUNTERS + 16'(LOCAL_COMMAND_UNKNOWN), 32'd2, "unknown commands");

    // core soft reset in mid-traffic: counts survive, the log crossing refuses and resumes
    snapshot_counters(0, 1);
    core_rate = 20;
    lane_rate = 20;
    log_accepted.delete();
    log_accept_time.delete();
    log_lost = 0;
    log_refused = 0;
    log_gap_min = 20;
    log_gap_max = 60;
    log_to_send = 1000000;
    log_at_release = 1'b1;
    #1000;
    write_register(ADDR_CONTROL, 32'h4);
    #500;
    write_register(ADDR_CONTROL, 32'h0);
    wait (!core_rst);
    #3000;
    log_to_send = 0;
    log_at_release = 1'b0;
    core_rate = 0;
    lane_rate = 0;
    #2000;
    snapshot_counters(1, 0);
    check_counters("after core reset");
    expect_register(ADDR_CORE_COUNTERS + 16'(CORE_LOG_LOST), log_refused, "log refused after core reset");
    checks++;
    if (release_offers != 1) fail("no log entry offered in the first cycle after the core reset");
    // only entries still in the crossing when the core reset starts may be missing
    read_register(ADDR_LOG_STATUS, value);
    position = 0;
    for (int i = 0; i < value; i++) begin
      pop_entry(entry, valid);
      while (position < log_accepted.size() && log_accepted[position] !== entry) begin
        checks++;
        if (core_reset_time - log_accept_time[position] > 200.0 || log_accept_time[position] > core_reset_time)
          fail($sformatf("log entry %h accepted at %0.1f ns is missing after the core reset", log_accepted[position], log_accept_time[position]));
        position++;
      end
      position++;
    end
    checks++;
    if (position != log_accepted.size()) fail($sformatf("log after core reset ends at %0d of %0d", position, log_accepted.size()));

    // reg_clk soft reset in mid-traffic, then a command in the first cycle after it ends
    write_register(ADDR_SCRATCH, 32'hcafe_f00d);
    write_register(ADDR_INT_ENABLE, 32'h7);
    write_register(ADDR_CONTROL, 32'h1);
    core_rate = 20;
    lane_rate = 20;
    log_accepted.delete();
    log_accept_time.delete();
    log_gap_min = 20;
    log_gap_max = 60;
    log_to_send = 1000000;
    #3000;
    clears_before = core_clears;
    fork
      begin
        qspi(QSPI_WRITE, ADDR_CONTROL, 32'h9, value, -1, 0, 1);
        cs_n = 1'b1;
        master_oe = 1'b0;
      end
      begin
        @(posedge dut.block_rst);
        @(negedge dut.block_rst);
        release_time = $realtime;
      end
    join
    checks++;
    if (!cs_n) fail("select still low when the reset ends");
    #1;
    select_time = $realtime;
    read_register(ADDR_SCRATCH, value);
    checks++;
    if (value !== 32'h0) fail($sformatf("scratch after reg reset read %h", value));
    if (select_time - release_time >= 20.0) fail("select not in the first cycle after the reset");
    expect_register(ADDR_CONTROL, 32'h0, "control after reg reset");
    checks++;
    if (soft_reset_rx) fail("rx soft reset survives reg reset");
    expect_register(ADDR_INT_ENABLE, 32'h0, "int enable after reg reset");
    expect_register(ADDR_CORE_COUNTERS + 16'(CORE_FRAME_ACCEPTED), 32'h0, "core counter after reg reset");
    expect_register(ADDR_LANE_COUNTERS + 16'(LANE_STRIDE * 5 + 4), 32'h0, "lane counter after reg reset");
    expect_register(ADDR_LOCAL_COUNTERS + 16'(LOCAL_COMMAND_ABORTED), 32'h0, "local counter after reg reset");
    expect_register(ADDR_LINK_STATUS, 32'h0022_2203, "link status after reg reset");
    #2000;
    log_to_send = 0;
    core_rate = 0;
    lane_rate = 0;
    #3000;
    snapshot_counters(1, 0);
    check_counters("after reg reset");
    checks++;
    if (core_clears - clears_before != 1) fail($sformatf("%0d clears after the reg reset", core_clears - clears_before));
    checks++;
    if (core_model_snapshot[CORE_FRAME_ACCEPTED] == 0) fail("no core traffic counted after reg reset");
    // the log holds exactly the entries accepted after the reset
    read_register(ADDR_LOG_STATUS, value);
    checks++;
    if (value == 0 || value > log_accepted.size()) fail($sformatf("%0d log entries after reg reset", value));
    position = log_accepted.size() - value;
    checks++;
    if (position > 0 && log_accept_time[position - 1] > release_time) fail("log entry accepted after the reg reset is missing");
    for (int i = 0; i < value; i++) begin
      pop_entry(entry, valid);
      checks++;
      if (entry !== log_accepted[position + i]) fail($sformatf("log entry %0d after reg reset read %h, expected %h", i, entry, log_accepted[position + i]));
    end

    // volume table and lookups
    table_checks();
    log_under_lookups();
    lookup_counts();

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS");
    else begin
      $display("FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
