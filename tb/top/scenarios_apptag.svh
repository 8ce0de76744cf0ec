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
      $display("tb: counter core %-20s %0d", apptag_counter_name(TB_APP_TAG_MISMATCHES + i), value);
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
    foreach (log_table_entry[i]) begin
      volume = int'(log_table_entry[i][23:8]);
      if (log_table_entry[i][31:24] != 0) error($sformatf("table-error log entry %h has a status", log_table_entry[i]));
      if (volume > 255 || !table_injected[volume])
        error($sformatf("table-error log entry %h names volume %0d, whose entry was never written bad", log_table_entry[i],
                        volume));
      if (log_table_entry[i][7:0] > 8'd11) error($sformatf("table-error log entry %h names no lane and slot", log_table_entry[i]));
`ifndef NETLIST
      found = 0;
      for (int b = 0; b < monitor.blocks_used; b++)
        if (monitor.block_used[b] && u_asic.volume_of(u_asic.block_item[b]) == volume
            && probe.lane_of_block[b] == int'(log_table_entry[i][7:1]))
          found = 1;
      if (!found)
        error($sformatf("table-error log entry %h: no extent of volume %0d ran on lane %0d", log_table_entry[i], volume,
                        log_table_entry[i][7:1]));
`endif
    end
  endtask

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
    wait (u_asic.at_gate);
    #1000;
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

  task automatic free_gate();
    wait (u_asic.at_gate);
    u_asic.sync_permits = 1;
  endtask

  // phases of the lookups against each register block reset: in flight at its start, inside it, and in the
  // cycles after it while core_clk still sees it
  int          phase_count [3] = '{0, 0, 0};

  task automatic lookup_phases();
`ifndef NETLIST
    realtime start;
    realtime stop;
    foreach (probe.reg_reset_start[r]) begin
      start = probe.reg_reset_start[r];
      stop = r < probe.reg_reset_end.size() ? probe.reg_reset_end[r] : 1.0e30;
      foreach (probe.pair_request[i]) begin
        if (probe.pair_request[i] < start && probe.pair_answer[i] > start) phase_count[0]++;
        else if (probe.pair_request[i] >= start && probe.pair_request[i] < stop) phase_count[1]++;
        else if (probe.pair_request[i] >= stop && probe.pair_request[i] < stop + 100.0) phase_count[2]++;
      end
    end
    $display("tb: lookups against the register block resets: %0d in flight at the start, %0d inside, %0d in the 100 ns after",
             phase_count[0], phase_count[1], phase_count[2]);
    if (phase_count[0] == 0) error("no lookup was in flight when a register block reset started");
    if (phase_count[1] == 0) error("no lookup request came inside a register block reset");
    if (phase_count[2] == 0) error("no lookup request came within 100 ns after a register block reset");
`else
    error("the lookup phases need the backdoor");
`endif
  endtask

  // scenarios
  int          apptag_table_errors_seen = 0;

  function automatic bit apptag_scenario(input string name);
    return name == "apptag_reg_reset_phases" || name == "apptag_reset_burst" || name == "apptag_reg_reset_first_access"
           || name == "apptag_core_reset_first_access" || name == "apptag_engine_reset_first_access"
           || name == "apptag_rx_reset_first_access";
  endfunction

  function automatic bit apptag_setup(input string name);
    if (!apptag_scenario(name)) return 0;
    traffic = "apptag_burst";
    timeout_us = 5000;
    counters_comparable = 0;
    return 1;
  endfunction

  task automatic apptag_load(input string name);
    if (apptag_scenario(name)) u_asic.sync_permits = 0;
  endtask

  // register block reset against every phase of a lookup, nothing may fail
  task automatic reg_reset_phases();
    real offsets [5] = '{-600.0, -250.0, -100.0, -30.0, 30.0};
    foreach (offsets[i]) aimed_reset(CONTROL_REG_RESET, offsets[i]);
  endtask

  task automatic reset_burst();
    int w;
    realtime first;
    aimed_reset(CONTROL_REG_RESET, -300.0);

    w = monitor.open_window(1, 1, 1, 1);
    aimed_reset(CONTROL_CORE_RESET, -300.0);
    monitor.end_window(w, 1);

    // PLL B is unlocked while lookups are in flight; its answers are table errors, which may only add failures
    wait (u_asic.at_gate);
    w = monitor.open_window(0, 0, 0, 1);
    monitor.window_apptag_fail[w] = 1;
    u_asic.sync_permits = 1;
`ifndef NETLIST
    probe.wait_lookup_after($realtime, first);
    #150;
`endif
    drop_pll_lock(1, 2000.0);
    #3000;
    monitor.end_window(w, 0);
    free_gate();
    free_gate();
  endtask

  task automatic reg_reset_first_access();
`ifndef NETLIST
    logic [31:0] value;
    realtime released;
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
    for (int g = 0; g < 4; g++) free_gate();
`else
    error("apptag_reg_reset_first_access needs the backdoor");
`endif
  endtask

  // an old-epoch OPEN of a checked volume in the first cycle after the core reset makes no lookup
  task automatic core_reset_first_access();
`ifndef NETLIST
    int w;
    w = monitor.open_window(1, 1, 1, 1);
    probe.stale_volume = 16'h80;
    probe.stale_epoch = u_asic.epoch;
    probe.stale_frame_armed = 1;
    aimed_reset(CONTROL_CORE_RESET, -200.0);
    monitor.end_window(w, 1);
    wait (!probe.stale_frame_armed);
    for (int g = 0; g < 4; g++) free_gate();
`else
    error("apptag_core_reset_first_access needs the backdoor");
`endif
  endtask

  // OPENs wait at their command slices for answers while the lanes go into reset; the first lane command after
  // the reset and every extent after it must carry its own answer
  task automatic engine_reset_lookup();
`ifndef NETLIST
    int w;
    int cycles;
    w = monitor.open_window(0, 0, 0, 1);
    fork
      aimed_reset(CONTROL_ENGINE_RESET, -200.0);
      first_command_after_lane_reset(cycles);
    join
    #3000;
    monitor.end_window(w, 0);
    $display("tb: first lane command %0d core_clk cycles after the engine reset ended", cycles);
    if (cycles < 0) error("no lane command within 2000 cycles of the end of the engine reset");
    for (int g = 0; g < 4; g++) free_gate();
`else
    error("apptag_engine_reset_first_access needs the backdoor");
`endif
  endtask

  task automatic rx_reset_lookup();
`ifndef NETLIST
    int w;
    int requests;
    logic [7:0] old_epoch;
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
    for (int g = 0; g < 4; g++) free_gate();
`else
    error("apptag_rx_reset_first_access needs the backdoor");
`endif
  endtask

  task automatic apptag_run(input string name);
    if (name == "apptag_reg_reset_phases") reg_reset_phases();
    else if (name == "apptag_reset_burst") reset_burst();
    else if (name == "apptag_reg_reset_first_access") reg_reset_first_access();
    else if (name == "apptag_core_reset_first_access") core_reset_first_access();
    else if (name == "apptag_engine_reset_first_access") engine_reset_lookup();
    else if (name == "apptag_rx_reset_first_access") rx_reset_lookup();
  endtask

  task automatic apptag_end_checks();
    if (!apptag_scenario(case_name)) return;
    if (u_asic.gates_passed != 5) error($sformatf("%0d of the 5 gated bursts were released", u_asic.gates_passed));
`ifndef NETLIST
    if (case_name == "apptag_reg_reset_phases" || case_name == "apptag_reg_reset_first_access") begin
      if (probe.answer_states[2] != 0) error($sformatf("%0d lookups answered with a table error around a register reset",
                                                       probe.answer_states[2]));
    end
    if (case_name == "apptag_reg_reset_phases") lookup_phases();
    if (case_name == "apptag_reset_burst")
      $display("tb: %0d sectors failed with status bit 3 beyond the model in the PLL B window, %0d table errors answered",
               monitor.apptag_extra_failures, probe.answer_states[2]);
`endif
  endtask
