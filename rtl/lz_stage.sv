module lz_stage
  import pi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        declare,
  input  logic        start,
  input  logic        flush,
  input  logic [16:0] compressed_bytes,

  input  logic        stage_valid,
  input  logic [71:0] stage_data,
  input  logic        at_boundary,
  output logic        pop,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_bad,
  input  logic        word_pop,
  output logic        starved,

  output logic        corrected,
  output logic        uncorrectable
);

  logic [14:0] need;
  logic        need_left;
  logic        running, raw_valid, fixed_valid, fixed_bad;
  logic [71:0] raw_word;
  logic [63:0] fixed_word;
  logic [4:0]  level;
  logic        space;

  assign need_left = need != 0;
  assign pop       = running && stage_valid && need_left && space && !at_boundary;
  assign starved   = need_left && at_boundary && !raw_valid && !fixed_valid && level == 0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      need        <= '0;
      running     <= 1'b0;
      raw_valid   <= 1'b0;
      fixed_valid <= 1'b0;
      space       <= 1'b0;
    end else begin
      if (declare) need <= 15'((18'(compressed_bytes) + 18'd7) >> 3);
      else if (pop) need <= need - 1'b1;
      if (start) running <= 1'b1;
      else if (flush) running <= 1'b0;
      raw_valid   <= pop && !flush;
      fixed_valid <= raw_valid && !flush;
      // space is one cycle old, so the limit leaves room for the word popped meanwhile
      space       <= level + 5'(raw_valid) + 5'(fixed_valid) <= 5'd12;
    end
  end

  // secded correction
  secded_result_t result;
  assign result = secded_decode(raw_word);

  always_ff @(posedge clk) begin
    raw_word   <= stage_data;
    fixed_word <= result.word[63:0];
    fixed_bad  <= result.uncorrectable;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      corrected     <= raw_valid && !flush && result.corrected;
      uncorrectable <= raw_valid && !flush && result.uncorrectable;
    end
  end

  lz_fifo #(.WIDTH(65), .DEPTH(16)) words (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .push       (fixed_valid),
    .push_data  ({fixed_bad, fixed_word}),
    .pop        (word_pop),
    .head_valid (word_valid),
    .head_data  ({word_bad, word_data}),
    .level      (level)
  );

endmodule
