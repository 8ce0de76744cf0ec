module register_unit
  import pi_pkg::LANES, pi_pkg::inject_t, pi_pkg::app_check_t;
  import reg_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        engine_clk,
  input  logic        engine_rst,

  // qspi pins
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic [3:0]  qspi_io_oe,

  // soft resets
  output logic        soft_reset_rx,
  output logic        soft_reset_engine,
  output logic        soft_reset_core,

  // core_clk side
  input  logic [CORE_COUNTERS-4:0] core_events,
  input  logic        log_valid,
  input  logic [35:0] log_entry,
  output logic        log_ready,
  input  logic        locked,
  input  logic        clock_present,
  input  logic [7:0]  epoch,
  input  logic [7:0]  announced_epoch,

  // volume lookup
  input  logic        number_rst,
  input  logic        lookup_valid,
  input  logic [15:0] lookup_volume,
  input  logic [2:0]  lookup_lane,
  input  logic        lookup_slot,
  input  logic        lane_in_reset [LANES],
  input  logic        pll_b_lock,
  output logic        answer_valid,
  output logic [2:0]  answer_lane,
  output logic        answer_slot,
  output app_check_t  answer_check,

  // engine_clk side
  input  logic [LANES-1:0][LANE_COUNTERS-1:0] lane_events,

  // ecc injection
  output logic        inject_core_valid,
  output inject_t     inject_core,
  output logic        inject_engine_valid,
  output inject_t     inject_engine,

  // status pins
  output logic        irq_n,
  output logic        fault
);

  // ecc injection crossings
  logic    inject_valid;
  inject_t inject_request;
  logic    inject_core_ready;
  logic    inject_engine_ready;

  injection_crossing #(.MEMORIES(INJECT_CORE_MEMORIES)) u_inject_core (
    .reg_clk, .reg_rst, .request_valid(inject_valid), .request(inject_request), .request_ready(inject_core_ready),
    .clk(core_clk), .rst(core_rst), .inject_valid(inject_core_valid), .inject_request(inject_core)
  );

  injection_crossing #(.MEMORIES(INJECT_ENGINE_MEMORIES)) u_inject_engine (
    .reg_clk, .reg_rst, .request_valid(inject_valid), .request(inject_request), .request_ready(inject_engine_ready),
    .clk(engine_clk), .rst(engine_rst), .inject_valid(inject_engine_valid), .inject_request(inject_engine)
  );

  // lane counter sets
  logic        lane_request_valid [LANES];
  logic        lane_request_ready [LANES];
  logic        lane_request_copy  [LANES];
  logic        lane_request_clear [LANES];
  logic [32*LANE_COUNTERS-1:0] lane_snapshot [LANES];
  logic        lane_alert [LANES];

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    event_counters #(.N(LANE_COUNTERS), .ALERT_MASK(LANE_ALERT_MASK)) u_lane_counters (
      .clk(engine_clk), .rst(engine_rst),
      .events(lane_events[lane_index]),
      .reg_clk, .reg_rst,
      .request_valid(lane_request_valid[lane_index]), .request_ready(lane_request_ready[lane_index]),
      .request_copy(lane_request_copy[lane_index]), .request_clear(lane_request_clear[lane_index]),
      .snapshot(lane_snapshot[lane_index]), .alert(lane_alert[lane_index])
    );
  end

  // core counter set
  logic        core_request_valid;
  logic        core_request_ready;
  logic        core_request_copy;
  logic        core_request_clear;
  logic [32*CORE_COUNTERS-1:0] core_snapshot;
  logic        core_alert;
  logic        ev_log_lost;
  logic        ev_unchecked_open;
  logic        ev_table_error;

  // the application-tag mismatch is the top bit of core_events, as in the image
  event_counters #(.N(CORE_COUNTERS), .ALERT_MASK(CORE_ALERT_MASK)) u_core_counters (
    .clk(core_clk), .rst(core_rst),
    .events({ev_table_error, ev_unchecked_open, core_events[CORE_COUNTERS-4], ev_log_lost,
             core_events[CORE_COUNTERS-5:0]}),
    .reg_clk, .reg_rst,
    .request_valid(core_request_valid), .request_ready(core_request_ready),
    .request_copy(core_request_copy), .request_clear(core_request_clear),
    .snapshot(core_snapshot), .alert(core_alert)
  );

  // register block
  reg_block u_reg_block (
    .clk(reg_clk), .rst(reg_rst),
    .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out, .qspi_io_oe,
    .soft_reset_rx, .soft_reset_engine, .soft_reset_core,
    .inject_valid, .inject_request, .inject_core_ready, .inject_engine_ready,
    .core_request_valid, .core_request_ready, .core_request_copy, .core_request_clear,
    .core_snapshot, .core_alert,
    .lane_request_valid, .lane_request_ready, .lane_request_copy, .lane_request_clear,
    .lane_snapshot, .lane_alert,
    .core_clk, .core_rst, .log_valid, .log_entry, .log_ready, .ev_log_lost,
    .locked, .clock_present, .epoch, .announced_epoch,
    .number_rst, .lookup_valid, .lookup_volume, .lookup_lane, .lookup_slot, .lane_in_reset, .pll_b_lock,
    .answer_valid, .answer_lane, .answer_slot, .answer_check, .ev_unchecked_open, .ev_table_error,
    .irq_n, .fault
  );

endmodule
