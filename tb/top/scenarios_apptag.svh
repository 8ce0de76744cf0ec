  // addresses and codes of the application-tag check, taken from the interface document rather than the
  // package, so that a wrong package value shows as a failure
  localparam logic [15:0] TB_ADDR_TABLE        = 16'h1000;
  localparam logic [15:0] TB_ADDR_TABLE_STATUS = 16'h0017;
  localparam logic [2:0]  TB_INJ_TABLE         = 3'd6;
  localparam int          TB_CORE_COUNTERS     = 26;
  localparam int          TB_APP_TAG_MISMATCHES = 23;
  localparam int          TB_UNCHECKED_OPENS   = 24;
  localparam int          TB_TABLE_ERRORS      = 25;
  localparam int          TB_LOG_TABLE_ERROR   = 5;
  localparam int          TB_LOG_SECTOR        = 1;

  // volume table as the testbench wrote it, with parity, as the lookups must see it
  logic [35:0] table_stored [256];
  bit          table_injected [256];
  int          table_writes = 0;

  initial
    for (int v = 0; v < 256; v++) begin
      table_stored[v] = '0;
      table_injected[v] = 0;
    end

  function automatic logic [3:0] byte_parity(input logic [31:0] word);
    return {^word[31:24], ^word[23:16], ^word[15:8], ^word[7:0]};
  endfunction

  function automatic bit parity_good(input logic [35:0] stored);
    return byte_parity(stored[31:0]) == stored[35:32];
  endfunction

  // injection 0 none, 1 single, 2 double
  task automatic table_write(input int volume, input logic [31:0] entry, input int injection);
    logic [31:0] value;
    logic [31:0] flip;
    string armed;
    flip = injection == 0 ? 32'h0 : injection == 1 ? 32'h001 : 32'h101;
    armed = "";
    if (injection == 1) armed = ", single flip armed";
    if (injection == 2) armed = ", double flip armed";
    if (injection != 0) begin
      qspi.write_register(ADDR_ECC_INJECT, inject_word(TB_INJ_TABLE, 0, injection == 2, volume));
      qspi.read_register(ADDR_ECC_INJECT, value);
      if (value[INJECT_REFUSED]) error($sformatf("ECC_INJECT for table entry %0d refused", volume));
    end
    qspi.write_register(TB_ADDR_TABLE + 16'(volume), entry);
    table_stored[volume] = {byte_parity(entry), entry ^ flip};
    if (injection != 0) table_injected[volume] = 1;
    table_writes++;
    qspi.read_register(TB_ADDR_TABLE + 16'(volume), value);
    if (value != (entry ^ flip))
      error($sformatf("table entry %0d reads %h after a write of %h%s", volume, value, entry, armed));
    qspi.read_register(TB_ADDR_TABLE_STATUS, value);
    if (value != 32'(injection != 0))
      error($sformatf("TABLE_STATUS reads %h after reading entry %0d, expected %0d", value, volume, injection != 0));
    $display("tb: table entry %0d written with %h%s at %0.3f us", volume, entry, armed, $realtime / 1000.0);
  endtask

  // the ASIC waits at a table item until it is written; lookups of OPENs sent before it end first
  initial forever begin : table_service
    int item;
    wait (u_asic.table_request >= 0);
    item = u_asic.table_request;
    #2000;
    table_write(u_asic.item_frame[item], u_asic.item_tag[item], u_asic.item_frames[item]);
    u_asic.table_done[item] = 1;
    u_asic.table_request = -1;
  end

  // counters and log
  logic [31:0] apptag_count [3];
  int          log_entries_read = 0;
  int          log_table_errors = 0;
  int          log_apptag_sectors = 0;
  int          log_parity_errors = 0;
  logic [31:0] log_table_entry [$];

  function automatic string apptag_counter_name(input int index);
    if (index == TB_APP_TAG_MISMATCHES) return "app_tag_mismatches";
    if (index == TB_UNCHECKED_OPENS) return "unchecked_opens";
    if (index == TB_TABLE_ERRORS) return "table_errors";
    return "unknown";
  endfunction

  // read after the copy that dump_registers makes
  task automatic read_apptag_counters();
    logic [31:0] value;
    if (CORE_COUNTERS != TB_CORE_COUNTERS)
      error($sformatf("the register package gives %0d core counters, the interface document %0d", CORE_COUNTERS,
                      TB_CORE_COUNTERS));
    for (int i = 0; i < 3; i++) begin
      qspi.read_register(ADDR_CORE_COUNTERS + 16'(TB_APP_TAG_MISMATCHES + i), value);
      apptag_count[i] = value;
    end
    qspi.read_register(TB_ADDR_TABLE_STATUS, value);
    $display("tb: register table_status %h", value);
  endtask

  // every entry is popped, so this runs last
  task automatic read_log();
    logic [31:0] head;
    logic [31:0] data;
    for (int i = 0; i < 300; i++) begin
      qspi.read_register(ADDR_LOG_HEAD, head);
      if (!head[LOG_VALID]) break;
      qspi.read_register(ADDR_LOG_POP, data);
      log_entries_read++;
      if (head[LOG_PARITY]) log_parity_errors++;
      if (head[2:0] == 3'(TB_LOG_TABLE_ERROR)) begin
        log_table_errors++;
        log_table_entry.push_back(data);
      end
      if (head[2:0] == 3'(TB_LOG_SECTOR) && data[24 + 3]) log_apptag_sectors++;
    end
    $display("tb: %0d log entries read, %0d table errors, %0d sectors with status bit 3", log_entries_read, log_table_errors,
             log_apptag_sectors);
  endtask

  // unchecked OPENs from the volumes of the blocks that the FPGA opened
  function automatic int unchecked_from_volumes();
    int count;
    count = 0;
    for (int b = 0; b < monitor.blocks_used; b++)
      if (monitor.block_used[b] && monitor.block_opened[b] && monitor.block_mode[b] != 2
          && u_asic.volume_of(u_asic.block_item[b]) > 255)
        count++;
    return count;
  endfunction

  function automatic int opened_blocks();
    int count;
    count = 0;
    for (int b = 0; b < monitor.blocks_used; b++)
      if (monitor.block_used[b] && monitor.block_opened[b] && monitor.block_mode[b] != 2) count++;
    return count;
  endfunction

  task automatic apptag_compare_counters();
    int unchecked;
    int table_errors;
    if (apptag_count[0] != monitor.apptag_sectors)
      error($sformatf("%0d application-tag mismatches counted, %0d SECTOR frames with status bit 3 seen", apptag_count[0],
                      monitor.apptag_sectors));
    if (monitor.counts_given && monitor.counts_missing == 0) begin
      if (monitor.apptag_sectors != monitor.expected_mismatches)
        error($sformatf("%0d SECTOR frames with status bit 3 seen, the model gives %0d", monitor.apptag_sectors,
                        monitor.expected_mismatches));
      unchecked = monitor.expected_unchecked;
      table_errors = monitor.expected_table_errors;
    end else begin
      unchecked = unchecked_from_volumes();
      table_errors = 0;
    end
    if (apptag_count[1] != unchecked)
      error($sformatf("%0d unchecked OPENs counted, %0d expected", apptag_count[1], unchecked));
    if (apptag_count[2] != table_errors)
      error($sformatf("%0d table errors counted, %0d expected", apptag_count[2], table_errors));
`ifndef NETLIST
    if (probe.lookup_requests != opened_blocks())
      error($sformatf("%0d lookup requests for %0d OPENs taken", probe.lookup_requests, opened_blocks()));
`endif

    // the log holds every failed sector and every table error, unless it overflowed
    if (monitor.counts_given) begin
      read_log();
      if (log_parity_errors != 0) error($sformatf("%0d log entries fail their parity", log_parity_errors));
      if (log_table_errors != table_errors)
        error($sformatf("%0d table-error log entries, %0d expected", log_table_errors, table_errors));
      if (log_apptag_sectors != monitor.apptag_sectors)
        error($sformatf("%0d failed-sector log entries with status bit 3, %0d SECTOR frames", log_apptag_sectors,
                        monitor.apptag_sectors));
      check_table_log_entries();
    end
  endtask

  // status zero, a volume whose entry was written bad, and 2 x lane + slot of an OPEN of that volume
  task automatic check_table_log_entries();
    int volume;
    bit found;
    logic [31:0] entry;
    // each entry is copied, because icarus takes no part-select of a queue element
    foreach (log_table_entry[i]) begin
      entry = log_table_entry[i];
      volume = int'(entry[23:8]);
      if (entry[31:24] != 0) error($sformatf("table-error log entry %h has a status", entry));
      if (volume > 255 || !table_injected[volume])
        error($sformatf("table-error log entry %h names volume %0d, whose entry was never written bad", entry, volume));
      if (entry[7:0] > 8'd11) error($sformatf("table-error log entry %h names no lane and slot", entry));
`ifndef NETLIST
      found = 0;
      for (int b = 0; b < monitor.blocks_used; b++)
        if (monitor.block_used[b] && u_asic.volume_of(u_asic.block_item[b]) == volume
            && probe.lane_of_block[b] == int'(entry[7:1]))
          found = 1;
      if (!found)
        error($sformatf("table-error log entry %h: no extent of volume %0d ran on lane %0d", entry, volume, entry[7:1]));
`endif
    end
  endtask

  // forced soft resets. icarus refuses a force on a variable that a port drives, and the netlist has no
  // such variable, so there the scenarios that need them fail at the force
`ifdef VERILATOR
`ifndef NETLIST
`define TB_FORCED_SOFT_RESET
`endif
`endif
`ifdef TB_FORCED_SOFT_RESET
  task automatic force_soft_reset(input int what);
    if (what == CONTROL_CORE_RESET) force dut.soft_core = 1'b1;
    else force dut.soft_engine = 1'b1;
  endtask

  task automatic release_soft_reset(input int what);
    if (what == CONTROL_CORE_RESET) release dut.soft_core;
    else release dut.soft_engine;
  endtask
`else
  task automatic force_soft_reset(input int what);
    error("forcing a soft reset needs Verilator and the RTL");
  endtask

  task automatic release_soft_reset(input int what);
  endtask
`endif

  // aimed resets
  // a CONTROL write takes effect about 1.1 us after it starts, and a burst's first lookup request follows its
  // permit by a few hundred ns; both are measured as the case goes and the next aim uses them
  real         open_latency = 300.0;
  real         write_latency = 1150.0;
  int          aimed = 0;
  realtime     aim_edge [16];
  realtime     aim_first_lookup [16];

  task automatic wait_edge(input int what, output realtime edge_time);
`ifndef NETLIST
    case (what)
      CONTROL_REG_RESET: @(posedge dut.u_reg_block.block_rst);
      CONTROL_CORE_RESET: @(posedge dut.core_rst);
      CONTROL_ENGINE_RESET: @(posedge dut.engine_rst);
      default: @(posedge dut.u_rx_link.reader_rst);
    endcase
`endif
    edge_time = $realtime;
  endtask

  // the burst behind the next gate is released so that its first lookup request comes offset ns after the edge of
  // the reset; a level reset is released 2 us later
  task automatic aimed_reset(input int what, input real offset);
    real permit_delay;
    real write_delay;
    realtime write_start;
    realtime permit_time;
    realtime edge_time;
    realtime first;
    wait_gate();
    #1000;
    // the slave samples SCK with reg_clk, so the write starts at a fixed phase of it
`ifndef NETLIST
    @(posedge dut.reg_clk);
`endif
    permit_delay = write_latency + offset - open_latency;
    write_delay = 0.0;
    if (permit_delay < 0.0) begin
      write_delay = -permit_delay;
      permit_delay = 0.0;
    end
    fork
      begin
        #(write_delay);
        write_start = $realtime;
        control(1 << what);
      end
      begin
        #(permit_delay);
        permit_time = $realtime;
        u_asic.sync_permits = 1;
      end
      wait_edge(what, edge_time);
    join
`ifndef NETLIST
    probe.wait_lookup_after(permit_time, first);
`else
    first = edge_time;
`endif
    write_latency = edge_time - write_start;
    open_latency = first - permit_time;
    if (aimed < 16) begin
      aim_edge[aimed] = edge_time;
      aim_first_lookup[aimed] = first;
    end
    aimed++;
    $display("tb: reset %0d edge at %0.3f us, first lookup of the burst %0.1f ns from it (aimed at %0.1f)", what,
             edge_time / 1000.0, first - edge_time, offset);
    if (what != CONTROL_REG_RESET) begin
      #2000;
      control(0);
    end
  endtask

  // the ASIC stands at a gate and the last permit has been used
  task automatic wait_gate();
    wait (u_asic.at_gate && u_asic.sync_permits == 0);
  endtask

  // returns once the ASIC has passed the gate
  task automatic free_gate();
    wait_gate();
    u_asic.sync_permits = 1;
    wait (u_asic.sync_permits == 0);
  endtask

  // scenarios
  function automatic bit apptag_scenario(input string name);
    return name == "apptag_reset_burst" || name == "apptag_core_reset_lookup" || name == "apptag_reg_reset_phases"
           || name == "apptag_first_open" || name == "apptag_engine_reset_queue" || name == "apptag_reset_answer_waiting"
           || name == "apptag_epoch_mid_lookup" || name == "apptag_reg_reset_first_access"
           || name == "apptag_core_reset_first_access" || name == "apptag_engine_reset_first_access"
           || name == "apptag_rx_reset_first_access";
  endfunction

  int          gates_expected = 0;
  string       apptag_step = "";

  function automatic void step(input string text);
    apptag_step = text;
    $display("tb: step %s at %0.3f us", text, $realtime / 1000.0);
  endfunction

  function automatic bit apptag_setup(input string name);
    if (!apptag_scenario(name)) return 0;
    counters_comparable = 0;
    timeout_us = 5000;
    case (1)
      name == "apptag_reset_burst": begin traffic = "apptag_alternate"; gates_expected = 5; end
      name == "apptag_core_reset_lookup": begin traffic = "apptag_pairs"; gates_expected = 12; timeout_us = 8000; end
      name == "apptag_reg_reset_phases": begin traffic = "apptag_cycle"; gates_expected = 16; timeout_us = 8000; end
      name == "apptag_first_open": begin traffic = "apptag_idle_open"; gates_expected = 4; end
      name == "apptag_engine_reset_queue": begin traffic = "apptag_queue"; gates_expected = 2; end
      name == "apptag_reset_answer_waiting": begin traffic = "apptag_long_open"; gates_expected = 4; end
      name == "apptag_epoch_mid_lookup": begin traffic = "apptag_crc_lookup"; gates_expected = 6; end
      name == "apptag_engine_reset_first_access": begin traffic = "apptag_burst"; gates_expected = 2; end
      default: begin traffic = "apptag_burst"; gates_expected = 5; end
    endcase
    return 1;
  endfunction

  // the ASIC stops at every sync, and the timing of the traffic is kept free of random idle words
  task automatic apptag_load(input string name);
    if (!apptag_scenario(name)) return;
    u_asic.sync_permits = 0;
    u_asic.extra_idle_max = 0;
  endtask

  task automatic free_gates();
    while (u_asic.gates_passed < gates_expected) free_gate();
  endtask

  // waiting lookups at the edge of a reset, from the record of requests
  int          waiting_at_edge = -1;

`ifndef NETLIST
  task automatic note_waiting();
    waiting_at_edge = probe.waiting_now();
    $display("tb: %0d lookups wait at the reset", waiting_at_edge);
  endtask
`endif

  // the round trip of a lookup that waited alone and that no reset met, from the record of requests
  real         round_trip = 140.0;

  realtime     pll_lost_at = 0;

  // L2: a burst of twelve OPENs alternating volumes 3 and 9 meets a REG_RESET, a core reset and a loss of PLL B lock,
  // each while at least four lookups wait; the aborted bursts are sent again by the next group
  task automatic reset_burst();
`ifndef NETLIST
    int w;
    realtime first;
    fork
      aimed_reset(CONTROL_REG_RESET, -700.0);
      begin
        wait_edge(CONTROL_REG_RESET, first);
        note_waiting();
        if (waiting_at_edge < 4) error($sformatf("the REG_RESET met %0d waiting lookups, at least 4 wanted", waiting_at_edge));
      end
    join

    w = monitor.open_window(1, 1, 1, 1);
    wait_gate();
    u_asic.sync_permits = 1;
    step("core reset burst");
    probe.wait_lookup_after($realtime, first);
    probe.wait_waiting(4, 3000.0);
    note_waiting();
    if (waiting_at_edge < 4) error($sformatf("the core reset met %0d waiting lookups, at least 4 wanted", waiting_at_edge));
    force_soft_reset(CONTROL_CORE_RESET);
    #1000;
    release_soft_reset(CONTROL_CORE_RESET);
    control(0);
    monitor.end_window(w, 1);
    free_gate();

    w = monitor.open_window(0, 0, 0, 1);
    wait_gate();
    u_asic.sync_permits = 1;
    step("PLL B burst");
    probe.wait_lookup_after($realtime, first);
    step("PLL B burst first lookup");
    probe.wait_waiting(4, 3000.0);
    note_waiting();
    if (waiting_at_edge < 4) error($sformatf("the loss of PLL B lock met %0d waiting lookups, at least 4 wanted", waiting_at_edge));
    step("PLL B lock lost");
    pll_lost_at = $realtime;
    drop_pll_lock(1, 10000.0);
    step("PLL B locked again");
    #3000;
    monitor.end_window(w, 0);
    free_gates();
    step("done");
`else
    error("apptag_reset_burst needs the backdoor");
`endif
  endtask

  // L2: a core reset swept over the round trip of the one lookup of an idle image; the volume 9 extent after the
  // announce takes the same lane and slot and must get its own answer
  task automatic core_reset_lookup();
`ifndef NETLIST
    real fractions [6] = '{0.05, 0.25, 0.45, 0.65, 0.85, 1.05};
    realtime first;
    int w;
    foreach (fractions[i]) begin
      w = monitor.open_window(1, 1, 1, 1);
      wait_gate();
      u_asic.sync_permits = 1;
      probe.wait_lookup_after($realtime, first);
      if (fractions[i] * round_trip > $realtime - first) #(fractions[i] * round_trip - ($realtime - first));
      force_soft_reset(CONTROL_CORE_RESET);
      $display("tb: core reset %0.1f ns after the request, %0.2f of the round trip", $realtime - first,
               ($realtime - first) / round_trip);
      #1000;
      release_soft_reset(CONTROL_CORE_RESET);
      control(0);
      monitor.end_window(w, 1);
      free_gate();
      round_trip = probe.undisturbed_round_trip(round_trip);
    end
`else
    error("apptag_core_reset_lookup needs the backdoor");
`endif
  endtask

  // L1: REG_RESET against each phase of a lookup, then against the first core_clk cycle after it ends
  int          first_cycle_hits = 0;

  task automatic reg_reset_phases();
`ifndef NETLIST
    real fractions [5] = '{-0.1, 0.1, 0.45, 0.8, 1.1};
    real reset_length;
    real miss;
    free_gate();
    free_gate();
    round_trip = probe.undisturbed_round_trip(round_trip);
    foreach (fractions[i]) begin
      aimed_reset(CONTROL_REG_RESET, -fractions[i] * round_trip);
      round_trip = probe.undisturbed_round_trip(round_trip);
    end
    reset_length = probe.reg_reset_end[0] - probe.reg_reset_start[0];
    for (int attempt = 0; first_cycle_hits == 0 && u_asic.gates_passed < gates_expected; attempt++) begin
      aimed_reset(CONTROL_REG_RESET, reset_length + 3.0);
      miss = aim_first_lookup[aimed - 1] - probe.reg_reset_end[probe.reg_reset_end.size() - 1];
      $display("tb: first request %0.1f ns after the register reset ended", miss);
      if (miss >= 0.0 && miss < 6.7) first_cycle_hits++;
      else reset_length = reset_length - (miss - 3.0);
    end
    if (first_cycle_hits == 0) error("no OPEN reached the lookup port in the first core_clk cycle after a register reset");
    free_gates();
`else
    error("apptag_reg_reset_phases needs the backdoor");
`endif
  endtask

  // phases of the lookups against each register block reset, as fractions of an undisturbed round trip
  int          phase_count [5] = '{0, 0, 0, 0, 0};

  task automatic lookup_phases();
`ifndef NETLIST
    realtime start;
    realtime stop;
    real x;
    // icarus takes no foreach over a queue of another module
    for (int r = 0; r < probe.reg_reset_start.size(); r++) begin
      start = probe.reg_reset_start[r];
      stop = r < probe.reg_reset_end.size() ? probe.reg_reset_end[r] : 1.0e30;
      for (int i = 0; i < probe.pair_request.size(); i++) begin
        x = (start - probe.pair_request[i]) / round_trip;
        if (!probe.alone(i)) continue;
        if (probe.pair_answer[i] > start) begin
          if (probe.pair_request[i] >= stop && probe.pair_request[i] - stop < 6.7) phase_count[4]++;
          else if (x > -(stop - start) / round_trip && x < 0.15) phase_count[0]++;
          else if (x >= 0.3 && x < 0.6) phase_count[1]++;
          else if (x >= 0.65 && x < 1.0) phase_count[2]++;
        end else if (start - probe.pair_answer[i] < 50.0) begin
          phase_count[3]++;
        end
      end
    end
    $display("tb: lookups against the register resets, round trip %0.1f ns: %0d starting, %0d reading, %0d answering, %0d just answered, %0d in the first cycle after",
             round_trip, phase_count[0], phase_count[1], phase_count[2], phase_count[3], phase_count[4]);
    if (phase_count[0] == 0) error("no register reset met a lookup before its request crossed");
    if (phase_count[1] == 0) error("no register reset met a lookup while its entry was read");
    if (phase_count[2] == 0) error("no register reset met a lookup while its answer crossed");
    if (phase_count[3] == 0) error("no register reset came just after an answer");
    if (phase_count[4] == 0) error("no lookup request came in the first cycle after a register reset");
`else
    error("the lookup phases need the backdoor");
`endif
  endtask

  // L1: the one lookup of an idle lane is delayed by a REG_RESET; the OPEN must wait for it
  task automatic first_open();
`ifndef NETLIST
    real fractions [4] = '{0.0, 0.3, 0.6, 0.9};
    foreach (fractions[i]) aimed_reset(CONTROL_REG_RESET, -fractions[i] * round_trip);
`else
    error("apptag_first_open needs the backdoor");
`endif
  endtask

  // L6: eleven OPENs wait at the port when the engine reset comes, the twelfth waits in the frame FIFO
  task automatic engine_reset_queue();
`ifndef NETLIST
    int w;
    int cycles;
    realtime first;
    w = monitor.open_window(0, 0, 0, 1);
    wait_gate();
    u_asic.sync_permits = 1;
    fork
      begin
        first_command_after_lane_reset(cycles);
        $display("tb: first lane command %0d core_clk cycles after lane 0 left the engine reset", cycles);
      end
    join_none
    probe.wait_lookup_after($realtime, first);
    probe.wait_waiting(6, 3000.0);
    note_waiting();
    if (waiting_at_edge < 6) error($sformatf("the engine reset met %0d waiting lookups, at least 6 wanted", waiting_at_edge));
    step("engine reset set");
    force_soft_reset(CONTROL_ENGINE_RESET);
    control(0);
    release_soft_reset(CONTROL_ENGINE_RESET);
    control(0);
    step("engine reset cleared");
    #3000;
    monitor.end_window(w, 0);
    free_gates();
    step("done");
`else
    error("apptag_engine_reset_queue needs the backdoor");
`endif
  endtask

  // L6: the answer of a 16-sector OPEN is registered while its fields arrive, and a lane reset comes before
  // the OPEN command leaves; the next OPEN of the slot must not find that answer
  string       run_name [2] = '{"engine reset", "PLL B lock loss"};

  task automatic reset_answer_waiting();
`ifndef NETLIST
    int w;
    int commands;
    for (int run = 0; run < 2; run++) begin
      w = monitor.open_window(0, 0, 0, 1);
      wait_gate();
      commands = probe.engine_opens[0];
      u_asic.sync_permits = 1;
      while (!(probe.last_answer_volume == 300 && probe.last_answer_time > u_asic.gate_time)) @(posedge dut.core_clk);
      if (run == 0) force_soft_reset(CONTROL_ENGINE_RESET);
      else dut.u_pll_b.lock_drop = 1'b1;
      $display("tb: %s %0.1f ns after the answer to lane %0d slot %0d, %0.1f ns after the gate, OPEN commands at lane 0 %0d before and %0d now",
               run_name[run], $realtime - probe.last_answer_time, probe.last_answer_place / 2,
               probe.last_answer_place % 2, $realtime - u_asic.gate_time, commands, probe.engine_opens[0]);
      if (probe.last_answer_place != 0) error("the 16-sector OPEN was not placed on lane 0 slot 0");
      #2000;
      if (probe.engine_opens[0] != commands) error("the OPEN command left before the reset that was to meet its answer");
      if (run == 0) begin
        release_soft_reset(CONTROL_ENGINE_RESET);
        control(0);
      end else begin
        dut.u_pll_b.lock_drop = 1'b0;
      end
      #3000;
      monitor.end_window(w, 0);
      free_gate();
    end
`else
    error("apptag_reset_answer_waiting needs the backdoor");
`endif
  endtask

  // an OPEN of volume 9 whose lookup a REG_RESET holds, and a DATA frame with a CRC error right behind it
  int          epoch_blocks [$];

  task automatic epoch_mid_lookup();
`ifndef NETLIST
    int announces;
    for (int attempt = 0; attempt < 3; attempt++) begin
      announces = monitor.announce_count;
      aimed_reset(CONTROL_REG_RESET, -0.1 * round_trip);
      wait_announce(announces);
      free_gate();
    end
`else
    error("apptag_epoch_mid_lookup needs the backdoor");
`endif
  endtask

  // the first cycle after each reset, with lookups in flight
  task automatic reg_reset_first_access();
`ifndef NETLIST
    logic [31:0] value;
    realtime released;
    free_gate();
    fork
      aimed_reset(CONTROL_REG_RESET, -200.0);
      begin
        qspi.end_gap = 0.0;
        probe.wait_register_reset();
        released = $realtime;
        qspi.read_register(TB_ADDR_TABLE + 16'h81, value);
        qspi.end_gap = 80.0;
        if (value != table_stored[8'h81][31:0])
          error($sformatf("table entry 0x81 read in the first cycle after the register reset gives %h", value));
      end
    join
    $display("tb: table read started %0.1f ns after the register block reset ended", qspi.last_start - released);
    if (qspi.last_start - released >= 20.0) error("the table read did not start in the first cycle after the register reset");
    qspi.read_register(TB_ADDR_TABLE_STATUS, value);
    if (value != 0) error($sformatf("TABLE_STATUS reads %h after the register reset", value));
    free_gates();
`else
    error("apptag_reg_reset_first_access needs the backdoor");
`endif
  endtask

  // an old-epoch OPEN of a checked volume in the first cycle after the core reset makes no lookup
  task automatic core_reset_first_access();
`ifndef NETLIST
    int w;
    free_gate();
    w = monitor.open_window(1, 1, 1, 1);
    probe.stale_volume = 16'h80;
    probe.stale_epoch = u_asic.epoch;
    probe.stale_frame_armed = 1;
    aimed_reset(CONTROL_CORE_RESET, -200.0);
    monitor.end_window(w, 1);
    wait (!probe.stale_frame_armed);
    free_gates();
`else
    error("apptag_core_reset_first_access needs the backdoor");
`endif
  endtask

  task automatic engine_reset_lookup();
`ifndef NETLIST
    int w;
    int cycles;
    free_gate();
    w = monitor.open_window(0, 0, 0, 1);
    // the later groups run free, so that the next OPEN follows the reset as soon as the ASIC can send it
    fork
      aimed_reset(CONTROL_ENGINE_RESET, -200.0);
      first_command_after_lane_reset(cycles, 40000);
      begin
        wait (u_asic.gates_passed == gates_expected);
        u_asic.sync_permits = -1;
      end
    join
    #3000;
    monitor.end_window(w, 0);
    $display("tb: first lane command %0d core_clk cycles after the engine reset ended", cycles);
    if (cycles < 0) error("no lane command within 40000 cycles of the end of the engine reset");
`else
    error("apptag_engine_reset_first_access needs the backdoor");
`endif
  endtask

  task automatic rx_reset_lookup();
`ifndef NETLIST
    int w;
    int requests;
    logic [7:0] old_epoch;
    free_gate();
    old_epoch = u_asic.epoch;
    w = monitor.open_window(0, 0, 1, 0);
    forced_open_volume = 16'h80;
    fork
      aimed_reset(CONTROL_RX_RESET, -200.0);
      begin
        @(posedge dut.u_rx_link.reader_rst);
        @(negedge dut.u_rx_link.reader_rst);
        requests = probe.lookup_requests;
        force_old_open(old_epoch, 16'hfffb);
        if (probe.lookup_requests != requests)
          error($sformatf("the old-epoch OPEN after the receive reset made %0d lookup requests", probe.lookup_requests - requests));
      end
    join
    monitor.end_window(w, 1);
    free_gates();
`else
    error("apptag_rx_reset_first_access needs the backdoor");
`endif
  endtask

  task automatic apptag_run(input string name);
    if (name == "apptag_reset_burst") reset_burst();
    else if (name == "apptag_core_reset_lookup") core_reset_lookup();
    else if (name == "apptag_reg_reset_phases") reg_reset_phases();
    else if (name == "apptag_first_open") first_open();
    else if (name == "apptag_engine_reset_queue") engine_reset_queue();
    else if (name == "apptag_reset_answer_waiting") reset_answer_waiting();
    else if (name == "apptag_epoch_mid_lookup") epoch_mid_lookup();
    else if (name == "apptag_reg_reset_first_access") reg_reset_first_access();
    else if (name == "apptag_core_reset_first_access") core_reset_first_access();
    else if (name == "apptag_engine_reset_first_access") engine_reset_lookup();
    else if (name == "apptag_rx_reset_first_access") rx_reset_lookup();
  endtask

  // extents of one volume that must have ended with a given status
  task automatic expect_ends(input int volume, input int first_block, input int count, input logic [7:0] status,
                             input logic [7:0] detail);
    for (int b = first_block; b < first_block + count && b < monitor.blocks_used; b++) begin
      if (volume >= 0 && u_asic.volume_of(u_asic.block_item[b]) != volume) continue;
      if (!monitor.block_ended[b] || monitor.block_end_status[b] != status || monitor.block_end_detail[b] != detail)
        error($sformatf("extent %04h ended %0d with status %0d detail %0d, expected status %0d detail %0d", monitor.block_tag[b],
                        monitor.block_ended[b], monitor.block_end_status[b], monitor.block_end_detail[b], status, detail));
    end
  endtask

  task automatic apptag_end_checks();
    if (!apptag_scenario(case_name)) return;
    if (u_asic.gates_passed != gates_expected)
      error($sformatf("%0d of the %0d gated groups were released", u_asic.gates_passed, gates_expected));
`ifndef NETLIST
    if (case_name == "apptag_reg_reset_phases" || case_name == "apptag_reg_reset_first_access"
        || case_name == "apptag_first_open" || case_name == "apptag_epoch_mid_lookup") begin
      if (probe.answer_states[2] != 0)
        error($sformatf("%0d lookups answered TABLE_ERROR around a register reset", probe.answer_states[2]));
    end
    if (case_name == "apptag_reg_reset_phases") begin
      lookup_phases();
      read_log();
      if (log_table_errors != 0) error($sformatf("%0d table-error log entries after the register resets", log_table_errors));
    end
    if (case_name == "apptag_reg_reset_phases" || case_name == "apptag_first_open" || case_name == "apptag_reg_reset_first_access")
      for (int b = 0; b < monitor.blocks_used; b++)
        if (monitor.block_ended[b] && monitor.block_end_status[b] != END_OK)
          error($sformatf("extent %04h ended with status %0d around a register reset", monitor.block_tag[b],
                          monitor.block_end_status[b]));
    if (case_name == "apptag_engine_reset_queue") expect_ends(-1, 0, EXTENT_SLOTS - 1, END_ABORT, DET_LANE_RESET);

    // the fourth burst: every extent that had not ended when PLL B lost its lock ends with ABORT
    if (case_name == "apptag_reset_burst")
      for (int b = 3 * EXTENT_SLOTS; b < 4 * EXTENT_SLOTS; b++)
        if (!monitor.block_ended[b] || monitor.block_end_time[b] > pll_lost_at)
          expect_ends(-1, b, 1, END_ABORT, DET_LANE_RESET);
    if (case_name == "apptag_epoch_mid_lookup") begin
      for (int b = 0; b < monitor.blocks_used; b += 2) expect_ends(-1, b, 1, END_ABORT, DET_EPOCH);
      check_open_before_abort();
    end
`endif
  endtask

`ifndef NETLIST
  // every ABORT that reached an engine came after the OPEN of the extent that it ended
  task automatic check_open_before_abort();
    int checked;
    checked = 0;
    for (int b = 0; b < monitor.blocks_used; b += 2) begin
      if (probe.lane_of_block[b] < 0) begin
        error($sformatf("no OPEN command of extent %04h was seen", monitor.block_tag[b]));
        continue;
      end
      if (!probe.engine_open_before_abort(probe.lane_of_block[b], probe.lane_open_time[b]))
        error($sformatf("the ABORT of extent %04h reached lane %0d ahead of its OPEN", monitor.block_tag[b], probe.lane_of_block[b]));
      checked++;
    end
    $display("tb: %0d extents cut by the CRC error reached their lane with the OPEN ahead of the ABORT", checked);
  endtask
`endif
