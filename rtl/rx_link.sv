module rx_link (
  input  logic        rx_clk,
  input  logic        rx_frame,
  input  logic [7:0]  rx_data,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rx_reset_request,
  output logic        ff_valid,
  output logic [63:0] ff_data,
  output logic        ff_parity_error,
  input  logic        ff_pop,
  output logic        locked,
  output logic        clock_present,
  output logic        ev_crc_error,
  output logic        ev_length_error,
  output logic        ev_overflow,
  output logic        ev_framing_lost,
  output logic        ev_relocked
);

  localparam int FRAME_LANE = 8;

  logic rx_edge_clk;
  logic rx_word_clk;
  logic edge_stop;
  logic edge_reset;

  // receive clock chain, and below the delays, all on the parameter defaults
  // (DIV "2.0", DEL_MODE "USER_DEFINED" from tap 0), because a flow that reads
  // the cell library as plain blackboxes gives read_slang no parameters to bind
  ECLKSYNCB u_edge_sync (.ECLKI(rx_clk), .STOP(edge_stop), .ECLKO(rx_edge_clk));

  CLKDIVF u_word_divider (.CLKI(rx_edge_clk), .RST(edge_reset), .ALIGNWD(1'b0), .CDIVX(rx_word_clk));

  // deskew and gearing, every lane with its own tap
  logic [8:0] pads;
  logic [8:0] delayed;
  logic [8:0] delay_loadn;
  logic [8:0] delay_move;
  logic [3:0] lane_bits [9];

  assign pads = {rx_frame, rx_data};

  for (genvar lane = 0; lane <= FRAME_LANE; lane++) begin : g_lane
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF u_delay (
      .A(pads[lane]), .LOADN(delay_loadn[lane]), .MOVE(delay_move[lane]), .DIRECTION(1'b0),
      .Z(delayed[lane]), .CFLAG()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F u_gearing (
      .D(delayed[lane]), .SCLK(rx_word_clk), .ECLK(rx_edge_clk), .RST(edge_reset), .ALIGNWD(1'b0),
      .Q0(lane_bits[lane][0]), .Q1(lane_bits[lane][1]), .Q2(lane_bits[lane][2]), .Q3(lane_bits[lane][3])
    );
  end

  // receive word clock resets
  /* verilator lint_off SYNCASYNCNET */
  logic word_reset;
  logic word_rst;
  logic reader_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic activity_rst;

  reset_sync u_word_reset (.clk(rx_word_clk), .rst_in(word_reset), .rst_out(word_rst));
  reset_sync u_activity_reset (.clk(rx_word_clk), .rst_in(core_rst), .rst_out(activity_rst));

  // clock activity, kept out of the word domain reset so that it runs during a restart
  logic [3:0] activity_count;
  logic       activity;

  always_ff @(posedge rx_word_clk or posedge activity_rst)
    if (activity_rst) activity_count <= '0;
    else activity_count <= activity_count + 4'd1;

  cdc_sync u_activity_sync (.clk(core_clk), .rst(core_rst), .d(activity_count[3]), .q(activity));

  // control levels
  logic train_request;
  logic train_request_word;
  logic run;
  logic run_word;
  logic train_done;
  logic train_ok;
  logic train_done_core;
  logic train_ok_core;

  cdc_sync u_train_request_sync (.clk(rx_word_clk), .rst(word_rst), .d(train_request), .q(train_request_word));
  cdc_sync u_run_sync (.clk(rx_word_clk), .rst(word_rst), .d(run), .q(run_word));
  cdc_sync u_train_done_sync (.clk(core_clk), .rst(core_rst), .d(train_done), .q(train_done_core));
  cdc_sync u_train_ok_sync (.clk(core_clk), .rst(core_rst), .d(train_ok), .q(train_ok_core));

  // word alignment and framing
  logic [31:0] link_word;
  logic [3:0]  frame_bits;
  logic        fifo_wr_en;
  logic [71:0] fifo_wr_data;
  logic        fifo_commit;
  logic        fifo_rewind;
  logic        fifo_full;
  logic        crc_error;
  logic        length_error;
  logic        overflow;
  logic        framing_fault;

  rx_align u_align (
    .clk(rx_word_clk), .rst(word_rst), .lane_bits(lane_bits), .train_request(train_request_word),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .train_done(train_done), .train_ok(train_ok),
    .link_word(link_word), .frame_bits(frame_bits)
  );

  rx_framer u_framer (
    .clk(rx_word_clk), .rst(word_rst), .run(run_word), .link_word(link_word), .frame_bits(frame_bits),
    .fifo_wr_en(fifo_wr_en), .fifo_wr_data(fifo_wr_data), .fifo_commit(fifo_commit), .fifo_rewind(fifo_rewind),
    .fifo_full(fifo_full), .crc_error(crc_error), .length_error(length_error), .overflow(overflow),
    .framing_fault(framing_fault)
  );

  // frame fifo
  logic reader_reset;

  reset_sync u_reader_reset (.clk(core_clk), .rst_in(core_rst || reader_reset), .rst_out(reader_rst));

  rx_frame_fifo u_fifo (
    .wr_clk(rx_word_clk), .wr_rst(word_rst), .wr_en(fifo_wr_en), .wr_data(fifo_wr_data),
    .wr_commit(fifo_commit), .wr_rewind(fifo_rewind), .wr_full(fifo_full),
    .rd_clk(core_clk), .rd_rst(reader_rst), .rd_valid(ff_valid), .rd_data(ff_data),
    .rd_parity_error(ff_parity_error), .rd_pop(ff_pop)
  );

  // a popped word with bad parity ends the lock one cycle later, so ff_pop enters a flop first
  logic parity_fault;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) parity_fault <= 1'b0;
    else parity_fault <= ff_pop && ff_valid && ff_parity_error;

  // events into core_clk
  logic framing_fault_core;
  logic crc_error_core;
  logic length_error_core;
  logic overflow_core;

  rx_event_sync u_crc_error_sync (
    .src_clk(rx_word_clk), .src_rst(word_rst), .src_event(crc_error),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_clear(word_reset), .dst_event(crc_error_core)
  );

  rx_event_sync u_length_error_sync (
    .src_clk(rx_word_clk), .src_rst(word_rst), .src_event(length_error),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_clear(word_reset), .dst_event(length_error_core)
  );

  rx_event_sync u_overflow_sync (
    .src_clk(rx_word_clk), .src_rst(word_rst), .src_event(overflow),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_clear(word_reset), .dst_event(overflow_core)
  );

  rx_event_sync u_framing_fault_sync (
    .src_clk(rx_word_clk), .src_rst(word_rst), .src_event(framing_fault),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_clear(word_reset), .dst_event(framing_fault_core)
  );

  // lock state machine
  logic lock_state;
  logic clock_seen;
  logic framing_lost;
  logic relocked;

  rx_lock u_lock (
    .clk(core_clk), .rst(core_rst), .activity(activity), .rx_reset_request(rx_reset_request),
    .framing_fault(framing_fault_core), .parity_fault(parity_fault),
    .train_done(train_done_core), .train_ok(train_ok_core),
    .edge_stop(edge_stop), .edge_reset(edge_reset), .reader_reset(reader_reset), .word_reset(word_reset),
    .train_request(train_request), .run(run), .locked(lock_state), .clock_present(clock_seen),
    .ev_framing_lost(framing_lost), .ev_relocked(relocked)
  );

  // output flops, which drive nothing inside the link, so each can sit at the far end of its wire
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      locked <= 1'b0;
      clock_present <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_length_error <= 1'b0;
      ev_overflow <= 1'b0;
      ev_framing_lost <= 1'b0;
      ev_relocked <= 1'b0;
    end else begin
      locked <= lock_state;
      clock_present <= clock_seen;
      ev_crc_error <= crc_error_core;
      ev_length_error <= length_error_core;
      ev_overflow <= overflow_core;
      ev_framing_lost <= framing_lost;
      ev_relocked <= relocked;
    end

endmodule
