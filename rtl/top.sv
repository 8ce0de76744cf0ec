module top (
  input  logic        rx_clk,
  input  logic        rx_frame,
  input  logic [7:0]  rx_data,
  output logic        tx_clk,
  output logic        tx_frame,
  output logic [15:0] tx_data,
  input  logic        ref_clk,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  input  logic        rst_n,
  output logic        irq_n,
  output logic        link_up,
  output logic        fault
);

  import pi_pkg::*;

  // pll a: 300 MHz transmit edge clock, vco 600 MHz
  logic pll_a_clkop;
  logic pll_a_lock;

  (* BEL = "X125/Y4/EHXPLL_UR", FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "300",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .CLKOP_DIV(2), .CLKOP_ENABLE("ENABLED"),
    .CLKOP_CPHASE(1), .CLKOP_FPHASE(0), .FEEDBK_PATH("CLKOP"), .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA")
  ) u_pll_a (
    .CLKI(ref_clk), .CLKFB(pll_a_clkop), .CLKOP(pll_a_clkop), .LOCK(pll_a_lock),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOS(), .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // pll b: 90 MHz engine clock and 50 MHz register clock, vco 450 MHz
  logic engine_clk;
  logic reg_clk;
  logic pll_b_lock;

  (* BEL = "X124/Y94/EHXPLL_LR", FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "90",
     FREQUENCY_PIN_CLKOS = "50", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(10), .CLKFB_DIV(9), .CLKOP_DIV(5), .CLKOS_DIV(9),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"),
    .CLKOP_CPHASE(4), .CLKOP_FPHASE(0), .CLKOS_CPHASE(8), .CLKOS_FPHASE(0),
    .FEEDBK_PATH("CLKOP"), .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB")
  ) u_pll_b (
    .CLKI(ref_clk), .CLKFB(engine_clk), .CLKOP(engine_clk), .CLKOS(reg_clk), .LOCK(pll_b_lock),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // transmit edge clock, bridged to banks 2 and 3
  logic tx_bridge_clk;
  logic tx_edge_clk;
  logic core_clk;

  logic tx_edge_stop;
  logic tx_edge_rst;

  ECLKBRIDGECS u_tx_bridge (.CLK0(pll_a_clkop), .SEL(1'b0), .ECSOUT(tx_bridge_clk));
  ECLKSYNCB u_tx_sync (.ECLKI(tx_bridge_clk), .STOP(tx_edge_stop), .ECLKO(tx_edge_clk));
  CLKDIVF #(.DIV("2.0")) u_tx_div (.CLKI(tx_edge_clk), .RST(tx_edge_rst), .ALIGNWD(1'b0), .CDIVX(core_clk));

  // gearing start in the reference clock: stop the edge clock, release the divider and the
  // output gearing together, then run the edge clock, so every ODDRX2F starts on the same phase
  logic [4:0] tx_start_count;

  always_ff @(posedge ref_clk or negedge pll_a_lock)
    if (!pll_a_lock) begin
      tx_start_count <= '0;
      tx_edge_stop <= 1'b1;
      tx_edge_rst <= 1'b1;
    end else begin
      if (tx_start_count != 5'd31) tx_start_count <= tx_start_count + 1'b1;
      if (tx_start_count == 5'd15) tx_edge_rst <= 1'b0;
      if (tx_start_count == 5'd23) tx_edge_stop <= 1'b0;
    end

  // reset sources
  logic soft_rx;
  logic soft_engine;
  logic soft_core;
  logic pin_reset;
  logic epoch_rst;
  logic core_rst;
  logic engine_rst;
  logic reg_rst;

  assign pin_reset = !rst_n;

  reset_sync u_epoch_rst (.clk(core_clk), .rst_in(pin_reset || tx_edge_rst), .rst_out(epoch_rst));
  logic core_rst_early;
  reset_sync u_core_rst (.clk(core_clk), .rst_in(pin_reset || tx_edge_rst || soft_core), .rst_out(core_rst_early));
  reset_sync u_engine_rst (.clk(engine_clk), .rst_in(pin_reset || !pll_b_lock || soft_engine), .rst_out(engine_rst));
  reset_sync u_reg_rst (.clk(reg_clk), .rst_in(pin_reset || !pll_b_lock), .rst_out(reg_rst));

  // a fourth stage, so that the synchronizer stays by its sources and only this flop, which the
  // floorplan fixes at the centre of the die, drives the loads in every corner
  (* keep *)
  always_ff @(posedge core_clk or posedge core_rst_early)
    if (core_rst_early) core_rst <= 1'b1;
    else core_rst <= 1'b0;

  logic soft_rx_core;
  cdc_sync u_soft_rx_sync (.clk(core_clk), .rst(core_rst), .d(soft_rx), .q(soft_rx_core));

  // receive link
  logic        ff_valid;
  logic [63:0] ff_data;
  logic        ff_parity_error;
  logic        ff_pop;
  logic        locked;
  logic        clock_present;
  logic        ev_crc_error;
  logic        ev_length_error;
  logic        ev_overflow;
  logic        ev_framing_lost;
  logic        ev_relocked;

  rx_link u_rx_link (
    .rx_clk, .rx_frame, .rx_data,
    .core_clk, .core_rst,
    .rx_reset_request(soft_rx_core),
    .ff_valid, .ff_data, .ff_parity_error, .ff_pop,
    .locked, .clock_present,
    .ev_crc_error, .ev_length_error, .ev_overflow, .ev_framing_lost, .ev_relocked
  );

  // dispatcher
  logic              stage_wr_en   [LANES];
  logic [63:0]       stage_wr_data [LANES];
  logic              stage_full    [LANES];
  logic [9:0]        stage_wr_ptr  [LANES];
  logic [9:0]        stage_used    [LANES];
  logic              stash_wr_en   [LANES];
  logic [4:0]        stash_addr    [LANES];
  logic [63:0]       stash_data    [LANES];
  logic              cmd_valid     [LANES];
  logic              cmd_ready     [LANES];
  logic [1:0]        cmd_type      [LANES];
  extent_desc_t      cmd_desc      [LANES];
  logic              cmd_slot      [LANES];
  logic [9:0]        cmd_pointer   [LANES];
  logic              lane_in_reset [LANES];
  logic              lane_valid    [LANES];
  logic [71:0]       lane_data     [LANES];
  logic [1:0]        lane_type     [LANES];
  logic              lane_slot     [LANES];
  logic              lane_open_valid [LANES];
  logic              lane_open_slot  [LANES];
  logic [15:0]       lane_open_tag   [LANES];
  logic [7:0]        lane_open_epoch [LANES];
  logic              lane_pop      [LANES];

  logic        abort_end_valid;
  logic        abort_end_ready;
  logic [2:0]  abort_end_lane;
  logic [15:0] abort_end_tag;
  logic [7:0]  abort_end_epoch;
  logic        abort_end_first;
  logic        announce_valid;
  logic        announce_ready;
  logic [7:0]  announce_epoch;
  logic        restart_active;
  logic        credit_valid;
  logic        credit_ready;
  logic [2:0]  credit_count;
  logic [15:0] credit_tag [4];
  logic [7:0]  credit_frames [4];
  logic [7:0]  credit_epoch;
  logic [7:0]  current_epoch;
  logic        end_notice_valid;
  logic [2:0]  end_notice_lane;
  logic [15:0] end_notice_tag;

  logic ev_frame_accepted;
  logic ev_stale_frame;
  logic ev_unknown_tag;
  logic ev_sequence_error;
  logic ev_beyond_credit;
  logic ev_protocol_violation;
  logic ev_new_epoch;
  logic ev_resync;
  logic [7:0] epoch;
  logic        lookup_valid;
  logic [15:0] lookup_volume;
  logic [2:0]  lookup_lane;
  logic        lookup_slot;

  dispatcher u_dispatcher (
    .core_clk, .core_rst, .epoch_rst,
    .ff_valid, .ff_data, .ff_parity_error, .ff_pop,
    .locked, .clock_present, .ev_crc_error, .ev_length_error, .ev_overflow, .ev_framing_lost,
    .stage_wr_en, .stage_wr_data, .stage_full, .stage_wr_ptr, .stage_used,
    .stash_wr_en, .stash_addr, .stash_data,
    .cmd_valid, .cmd_ready, .cmd_type, .cmd_desc, .cmd_slot, .cmd_pointer,
    .lane_in_reset,
    .abort_end_valid, .abort_end_ready, .abort_end_lane, .abort_end_tag, .abort_end_epoch, .abort_end_first,
    .announce_valid, .announce_ready, .announce_epoch, .restart_active,
    .credit_valid, .credit_ready, .credit_count, .credit_tag, .credit_frames, .credit_epoch,
    .current_epoch,
    .end_notice_valid, .end_notice_lane, .end_notice_tag,
    .lookup_valid, .lookup_volume, .lookup_lane, .lookup_slot,
    .ev_frame_accepted, .ev_stale_frame, .ev_unknown_tag, .ev_sequence_error, .ev_beyond_credit,
    .ev_protocol_violation, .ev_new_epoch, .ev_resync, .epoch
  );

  // lookup answers, broadcast to every lane
  logic        answer_valid;
  logic [2:0]  answer_lane;
  logic        answer_slot;
  app_check_t  answer_check;

  // ecc injection, one crossing for each destination clock
  logic    inject_valid;
  inject_t inject_request;
  logic    inject_core_ready;
  logic    inject_engine_ready;
  logic    inject_core_valid;
  inject_t inject_core;
  logic    inject_engine_valid;
  inject_t inject_engine;

  injection_crossing #(.MEMORIES(reg_pkg::INJECT_CORE_MEMORIES)) u_inject_core (
    .reg_clk, .reg_rst, .request_valid(inject_valid), .request(inject_request), .request_ready(inject_core_ready),
    .clk(core_clk), .rst(core_rst), .inject_valid(inject_core_valid), .inject_request(inject_core)
  );

  injection_crossing #(.MEMORIES(reg_pkg::INJECT_ENGINE_MEMORIES)) u_inject_engine (
    .reg_clk, .reg_rst, .request_valid(inject_valid), .request(inject_request), .request_ready(inject_engine_ready),
    .clk(engine_clk), .rst(engine_rst), .inject_valid(inject_engine_valid), .inject_request(inject_engine)
  );

  // lanes
  logic        lane_request_valid [LANES];
  logic        lane_request_ready [LANES];
  logic        lane_request_copy  [LANES];
  logic        lane_request_clear [LANES];
  logic [32*reg_pkg::LANE_COUNTERS-1:0] lane_snapshot [LANES];
  logic        lane_alert [LANES];

  logic ev_stage_corrected       [LANES];
  logic ev_stage_uncorrectable   [LANES];
  logic ev_window_corrected      [LANES];
  logic ev_window_uncorrectable  [LANES];
  logic ev_stash_corrected       [LANES];
  logic ev_stash_uncorrectable   [LANES];

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    // the answers pass a register of each lane's own in the middle column, because the register block
    // is placed freely and one wire from it to a far lane took a whole cycle
    logic       answer_relay_valid;
    logic [2:0] answer_relay_lane;
    logic       answer_relay_slot;
    app_check_t answer_relay_check;

    (* keep *)
    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) answer_relay_valid <= 1'b0;
      else answer_relay_valid <= answer_valid;

    (* keep *)
    always_ff @(posedge core_clk) begin
      answer_relay_lane <= answer_lane;
      answer_relay_slot <= answer_slot;
      answer_relay_check <= answer_check;
    end

    // the core-side injection requests pass a relay of each lane's own too, placed freely between the
    // crossing and the lane, because one wire from the crossing to a far lane took a whole cycle
    logic    inject_relay_valid;
    inject_t inject_relay;

    (* keep *)
    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) inject_relay_valid <= 1'b0;
      else inject_relay_valid <= inject_core_valid;

    (* keep *)
    always_ff @(posedge core_clk) inject_relay <= inject_core;

    lane #(.LANE(lane_index)) u_lane (
      .core_clk, .core_rst, .engine_clk, .engine_rst,
      .stage_wr_en(stage_wr_en[lane_index]), .stage_wr_data(stage_wr_data[lane_index]),
      .stage_full(stage_full[lane_index]), .stage_wr_ptr(stage_wr_ptr[lane_index]),
      .stage_used(stage_used[lane_index]),
      .stash_wr_en(stash_wr_en[lane_index]), .stash_addr(stash_addr[lane_index]),
      .stash_data(stash_data[lane_index]),
      .cmd_valid(cmd_valid[lane_index]), .cmd_ready(cmd_ready[lane_index]),
      .cmd_type(cmd_type[lane_index]), .cmd_desc(cmd_desc[lane_index]),
      .cmd_slot(cmd_slot[lane_index]), .cmd_pointer(cmd_pointer[lane_index]),
      .answer_valid(answer_relay_valid), .answer_lane(answer_relay_lane), .answer_slot(answer_relay_slot),
      .answer_check(answer_relay_check),
      .lane_valid(lane_valid[lane_index]), .lane_data(lane_data[lane_index]),
      .lane_type(lane_type[lane_index]), .lane_slot(lane_slot[lane_index]), .lane_pop(lane_pop[lane_index]),
      .lane_in_reset(lane_in_reset[lane_index]),
      .inject_core_valid(inject_relay_valid), .inject_core(inject_relay), .inject_engine_valid, .inject_engine,
      .ev_stage_corrected(ev_stage_corrected[lane_index]),
      .ev_stage_uncorrectable(ev_stage_uncorrectable[lane_index]),
      .ev_window_corrected(ev_window_corrected[lane_index]),
      .ev_window_uncorrectable(ev_window_uncorrectable[lane_index]),
      .ev_stash_corrected(ev_stash_corrected[lane_index]),
      .ev_stash_uncorrectable(ev_stash_uncorrectable[lane_index])
    );

    // open commands taken by the lane, so the write arbiter knows the extent of each stash slot
    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) lane_open_valid[lane_index] <= 1'b0;
      else lane_open_valid[lane_index] <= cmd_valid[lane_index] && cmd_ready[lane_index] && cmd_type[lane_index] == CMD_OPEN;

    // the descriptor is named first, because Icarus cannot select a field of an array element
    /* verilator lint_off UNUSEDSIGNAL */
    extent_desc_t open_desc;
    /* verilator lint_on UNUSEDSIGNAL */
    assign open_desc = cmd_desc[lane_index];

    always_ff @(posedge core_clk) begin
      lane_open_slot[lane_index] <= cmd_slot[lane_index];
      lane_open_tag[lane_index] <= open_desc.tag;
      lane_open_epoch[lane_index] <= open_desc.epoch;
    end

    event_counters #(.N(reg_pkg::LANE_COUNTERS), .ALERT_MASK(reg_pkg::LANE_ALERT_MASK)) u_lane_counters (
      .clk(engine_clk), .rst(engine_rst),
      .events({ev_stash_uncorrectable[lane_index], ev_stash_corrected[lane_index],
               ev_window_uncorrectable[lane_index], ev_window_corrected[lane_index],
               ev_stage_uncorrectable[lane_index], ev_stage_corrected[lane_index]}),
      .reg_clk, .reg_rst,
      .request_valid(lane_request_valid[lane_index]), .request_ready(lane_request_ready[lane_index]),
      .request_copy(lane_request_copy[lane_index]), .request_clear(lane_request_clear[lane_index]),
      .snapshot(lane_snapshot[lane_index]), .alert(lane_alert[lane_index])
    );
  end

  // checked-sector buffer and merger
  logic        tx_valid;
  logic        tx_ready;
  logic [63:0] tx_word;
  logic        tx_last;
  logic        log_valid;
  logic [35:0] log_entry;
  logic        log_ready;

  logic ev_lane_corrected;
  logic ev_lane_uncorrectable;
  logic ev_buffer_corrected;
  logic ev_buffer_uncorrectable;
  logic ev_sector_sent;
  logic ev_sector_failed;
  logic ev_app_tag_mismatch;
  logic ev_extent_end;
  logic ev_extent_error;

  sector_buffer u_sector_buffer (
    .core_clk, .core_rst, .epoch_rst,
    .lane_valid, .lane_data, .lane_type, .lane_slot, .lane_pop, .lane_in_reset,
    .lane_open_valid, .lane_open_slot, .lane_open_tag, .lane_open_epoch,
    .abort_end_valid, .abort_end_ready, .abort_end_lane, .abort_end_tag, .abort_end_epoch, .abort_end_first,
    .announce_valid, .announce_ready, .announce_epoch, .restart_active,
    .credit_valid, .credit_ready, .credit_count, .credit_tag, .credit_frames, .credit_epoch,
    .current_epoch, .locked,
    .end_notice_valid, .end_notice_lane, .end_notice_tag,
    .tx_valid, .tx_ready, .tx_data(tx_word), .tx_last,
    .inject_valid(inject_core_valid), .inject_request(inject_core),
    .ev_lane_corrected, .ev_lane_uncorrectable, .ev_buffer_corrected, .ev_buffer_uncorrectable,
    .ev_sector_sent, .ev_sector_failed, .ev_app_tag_mismatch, .ev_extent_end, .ev_extent_error,
    .log_valid, .log_entry, .log_ready
  );

  // transmit link
  tx_link u_tx_link (
    .tx_edge_clk, .tx_edge_rst, .core_clk, .core_rst,
    .tx_valid, .tx_ready, .tx_data(tx_word), .tx_last,
    .tx_clk, .tx_frame, .tx_data_pad(tx_data)
  );

  // counters
  logic        core_request_valid;
  logic        core_request_ready;
  logic        core_request_copy;
  logic        core_request_clear;
  logic [32*reg_pkg::CORE_COUNTERS-1:0] core_snapshot;
  logic        core_alert;
  logic        ev_log_lost;
  logic        ev_unchecked_open;
  logic        ev_table_error;

  event_counters #(.N(reg_pkg::CORE_COUNTERS), .ALERT_MASK(reg_pkg::CORE_ALERT_MASK)) u_core_counters (
    .clk(core_clk), .rst(core_rst),
    .events({ev_table_error, ev_unchecked_open, ev_app_tag_mismatch,
             ev_log_lost, ff_parity_error && ff_valid && ff_pop,
             ev_buffer_uncorrectable, ev_buffer_corrected, ev_lane_uncorrectable, ev_lane_corrected,
             ev_extent_error, ev_extent_end, ev_sector_failed, ev_sector_sent,
             ev_relocked, ev_framing_lost, ev_overflow, ev_length_error, ev_crc_error,
             ev_resync, ev_new_epoch, ev_protocol_violation, ev_beyond_credit, ev_sequence_error,
             ev_unknown_tag, ev_stale_frame, ev_frame_accepted}),
    .reg_clk, .reg_rst,
    .request_valid(core_request_valid), .request_ready(core_request_ready),
    .request_copy(core_request_copy), .request_clear(core_request_clear),
    .snapshot(core_snapshot), .alert(core_alert)
  );

  logic [7:0] announced_epoch;

  always_ff @(posedge core_clk or posedge epoch_rst)
    if (epoch_rst) announced_epoch <= '0;
    else if (announce_valid && announce_ready) announced_epoch <= announce_epoch;

  // register block
  logic [3:0] qspi_io_in;
  logic [3:0] qspi_io_out;
  logic [3:0] qspi_io_oe;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_qspi_io
    assign qspi_io[bit_index] = qspi_io_oe[bit_index] ? qspi_io_out[bit_index] : 1'bz;
  end
  assign qspi_io_in = qspi_io;

  reg_block u_reg_block (
    .clk(reg_clk), .rst(reg_rst),
    .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out, .qspi_io_oe,
    .soft_reset_rx(soft_rx), .soft_reset_engine(soft_engine), .soft_reset_core(soft_core),
    .inject_valid, .inject_request, .inject_core_ready, .inject_engine_ready,
    .core_request_valid, .core_request_ready, .core_request_copy, .core_request_clear,
    .core_snapshot, .core_alert,
    .lane_request_valid, .lane_request_ready, .lane_request_copy, .lane_request_clear,
    .lane_snapshot, .lane_alert,
    .core_clk, .core_rst, .log_valid, .log_entry, .log_ready, .ev_log_lost,
    .locked, .clock_present, .epoch, .announced_epoch,
    .number_rst(epoch_rst), .lookup_valid, .lookup_volume, .lookup_lane, .lookup_slot,
    .lane_in_reset, .pll_b_lock,
    .answer_valid, .answer_lane, .answer_slot, .answer_check, .ev_unchecked_open, .ev_table_error,
    .irq_n, .fault
  );

  // kept apart from the dispatcher's own copy of locked, which yosys would otherwise merge into
  // this flop at the pin
  (* keep *)
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) link_up <= 1'b0;
    else link_up <= locked;

endmodule
