module buffer_secded_decode
  import pi_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [71:0]          in_word,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic                 out_valid,
  output logic [71:0]          out_word,
  output logic [SIDE_BITS-1:0] out_side,
  output logic                 out_corrected,
  output logic                 out_uncorrectable,

  output logic                 stage_valid [3],
  output logic [SIDE_BITS-1:0] stage_side [3],
  output logic [71:0]          stage_word [3]
);

  // The secded_decode function of pi_pkg, split over three stages after the
  // input register to reach 200 MHz: sums of 16 bits, then the syndrome and
  // the overall parity, then the flip. The sums are formed from nibble sums
  // on kept nets, so no XOR tree is shared and deepened.
  function automatic logic [64 * 7 - 1:0] positions();
    logic [64 * 7 - 1:0] position;
    for (int i = 0; i < 64; i++) position[7 * i +: 7] = 7'(secded_position(i));
    return position;
  endfunction

  localparam logic [64 * 7 - 1:0] POSITION = positions();

  logic                 valid [4];
  logic [71:0]          word [3];
  logic [SIDE_BITS-1:0] side [3];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int stage = 0; stage < 4; stage++) valid[stage] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
      for (int stage = 1; stage < 4; stage++) valid[stage] <= valid[stage - 1];
    end

  always_ff @(posedge clk) begin
    word[0] <= in_word;
    side[0] <= in_side;
    for (int stage = 1; stage < 3; stage++) begin
      word[stage] <= word[stage - 1];
      side[stage] <= side[stage - 1];
    end
    out_side <= side[2];
  end

  // partial sums
  (* keep *) logic [18 * 8 - 1:0] nibble;
  logic [3:0] partial [7];
  logic [4:0] parity_partial;

  always_comb
    for (int index = 0; index < 18; index++) begin
      for (int check = 0; check < 7; check++) begin
        nibble[8 * index + check] = 1'b0;
        for (int bit_index = 0; bit_index < 4; bit_index++)
          if (index < 16 && POSITION[7 * ((4 * index + bit_index) % 64) + check])
            nibble[8 * index + check] ^= word[0][4 * index + bit_index];
      end
      nibble[8 * index + 7] = ^word[0][4 * index +: 4];
    end

  always_ff @(posedge clk) begin
    for (int check = 0; check < 7; check++)
      for (int group = 0; group < 4; group++)
        partial[check][group] <= nibble[32 * group + check] ^ nibble[32 * group + 8 + check] ^ nibble[32 * group + 16 + check]
                                 ^ nibble[32 * group + 24 + check];
    for (int group = 0; group < 4; group++)
      parity_partial[group] <= nibble[32 * group + 7] ^ nibble[32 * group + 15] ^ nibble[32 * group + 23]
                               ^ nibble[32 * group + 31];
    parity_partial[4] <= nibble[8 * 16 + 7] ^ nibble[8 * 17 + 7];
  end

  // syndrome
  logic [6:0] syndrome;
  logic       odd;

  always_ff @(posedge clk) begin
    for (int check = 0; check < 7; check++)
      syndrome[check] <= ^partial[check] ^ word[1][64 + check];
    odd <= ^parity_partial;
  end

  // Correction. Every syndrome below 72 names one bit of the word, the
  // overall parity bit included, so a single error is one with odd parity and
  // a syndrome below 72. The syndrome is decoded in two kept halves, so each
  // output bit takes one more LUT.
  (* keep *) logic [7:0]  syndrome_high;
  (* keep *) logic [15:0] syndrome_low;
  logic [71:0] flip;
  logic        named;

  always_comb begin
    for (int value = 0; value < 8; value++) syndrome_high[value] = syndrome[6:4] == 3'(value);
    for (int value = 0; value < 16; value++) syndrome_low[value] = syndrome[3:0] == 4'(value);
    for (int i = 0; i < 64; i++)
      flip[i] = odd && syndrome_high[POSITION[7 * i + 4 +: 3]] && syndrome_low[POSITION[7 * i +: 4]];
    for (int check = 0; check < 7; check++) flip[64 + check] = odd && syndrome_high[(1 << check) >> 4] && syndrome_low[(1 << check) & 15];
    flip[71] = odd && syndrome_high[0] && syndrome_low[0];
    named = syndrome < 7'd72;
  end

  always_ff @(posedge clk) begin
    out_word <= word[2] ^ flip;
    out_corrected <= odd && named;
    out_uncorrectable <= odd ? !named : syndrome != 7'd0;
  end

  assign out_valid = valid[3];

  // the inner stages, for users that look ahead at the side field
  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    assign stage_valid[stage] = valid[stage];
    assign stage_side[stage] = side[stage];
    assign stage_word[stage] = word[stage];
  end

endmodule
