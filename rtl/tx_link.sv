module tx_link (
  input  logic        tx_edge_clk,
  input  logic        tx_edge_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,
  input  logic        tx_last,
  output logic        tx_clk,
  output logic        tx_frame,
  output logic [15:0] tx_data_pad
);

  // input slice, so the long wire from the merger runs flop to flop
  logic        slice_valid;
  logic        slice_ready;
  logic [63:0] slice_data;
  logic        slice_last;

  register_slice #(.WIDTH(65)) u_input_slice (
    .clk(core_clk), .rst(core_rst), .flush(1'b0),
    .in_valid(tx_valid), .in_ready(tx_ready), .in_data({tx_last, tx_data}),
    .out_valid(slice_valid), .out_ready(slice_ready), .out_data({slice_last, slice_data})
  );

  // accept stage
  logic        accept;
  logic        in_frame;
  logic        draining;
  logic        underrun;
  logic [1:0]  gap;
  logic        part_valid;
  logic        part_last;
  logic [63:0] part_word;
  logic [127:0] part_term;
  logic        word_valid;
  logic        word_last;
  logic [63:0] word;
  logic [31:0] word_term;

  assign accept = slice_valid && slice_ready;
  assign underrun = in_frame && slice_ready && !slice_valid;

  // a frame may not pause, so a missing word ends it with a wrong crc and the
  // rest of that frame is taken and dropped
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      slice_ready <= 1'b0;
      in_frame <= 1'b0;
      draining <= 1'b0;
      gap <= '0;
      part_valid <= 1'b0;
      part_last <= 1'b0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      part_valid <= accept && !draining;
      part_last <= accept && slice_last && !draining;
      word_valid <= part_valid;
      word_last <= part_last;

      if (accept && slice_last) begin
        in_frame <= 1'b0;
        draining <= 1'b0;
        gap <= draining ? 2'd1 : 2'd2;
        slice_ready <= 1'b0;
      end else if (underrun) begin
        in_frame <= 1'b0;
        draining <= 1'b1;
      end else if (accept && !draining) begin
        in_frame <= 1'b1;
      end else if (gap != '0) begin
        gap <= gap - 2'd1;
      end else begin
        slice_ready <= 1'b1;
      end
    end

  // The data term of each crc bit is summed over quarters of the word in one
  // stage and the quarters are added in the next, so no tree is deeper than
  // two LUTs.
  logic [2047:0] masked_data;

  always_comb
    for (int row = 0; row < 32; row++) masked_data[64 * row +: 64] = slice_data & pi_pkg::CRC32_DATA_MASKS[64 * row +: 64];

  always_ff @(posedge core_clk) begin
    part_word <= slice_data;
    for (int row = 0; row < 32; row++)
      for (int quarter = 0; quarter < 4; quarter++)
        part_term[4 * row + quarter] <= ^masked_data[64 * row + 16 * quarter +: 16];
    word <= part_word;
    for (int row = 0; row < 32; row++) word_term[row] <= ^part_term[4 * row +: 4];
  end

  // send stage
  logic [31:0] crc;
  logic [31:0] crc_image;
  logic        crc_due;
  logic        sending;
  logic [63:0] link_word;
  logic        link_frame;

  always_comb
    for (int row = 0; row < 32; row++) crc_image[row] = ^(crc & pi_pkg::CRC32_STATE_MASKS[32 * row +: 32]);

  // The crc is the one loop here. It loads only while words pass or after
  // the crc word, so its feedback holds the state term, the data term and
  // the word flag, and the hold is an enable.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) crc <= pi_pkg::CRC32_INIT;
    else if (word_valid || sending || crc_due) crc <= word_valid ? crc_image ^ word_term : pi_pkg::CRC32_INIT;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      crc_due <= 1'b0;
      sending <= 1'b0;
      link_word <= pi_pkg::TX_IDLE_WORD;
      link_frame <= 1'b0;
    end else begin
      crc_due <= word_valid && word_last;
      if (word_valid) begin
        link_word <= word;
        link_frame <= 1'b1;
        sending <= !word_last;
      end else if (sending) begin
        link_word <= {32'd0, crc};
        link_frame <= 1'b1;
        sending <= 1'b0;
      end else if (crc_due) begin
        link_word <= {32'd0, crc ^ pi_pkg::CRC32_XOR};
        link_frame <= 1'b1;
      end else begin
        link_word <= pi_pkg::TX_IDLE_WORD;
        link_frame <= 1'b0;
      end
    end

  // gearing and forwarded clock
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    ODDRX2F u_gearing (
      .SCLK(core_clk), .ECLK(tx_edge_clk), .RST(tx_edge_rst),
      .D0(link_word[4 * lane]), .D1(link_word[4 * lane + 1]), .D2(link_word[4 * lane + 2]), .D3(link_word[4 * lane + 3]),
      .Q(tx_data_pad[lane])
    );
  end

  ODDRX2F u_frame_gearing (
    .SCLK(core_clk), .ECLK(tx_edge_clk), .RST(tx_edge_rst),
    .D0(link_frame), .D1(link_frame), .D2(link_frame), .D3(link_frame), .Q(tx_frame)
  );

  ODDRX2F u_clock_gearing (
    .SCLK(core_clk), .ECLK(tx_edge_clk), .RST(tx_edge_rst),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(tx_clk)
  );

endmodule
