`timescale 1ns/1ps
module tb_buffer_secded;
  import pi_pkg::*;

  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [71:0] in_word = '0;
  logic [31:0] in_side = '0;
  logic        out_valid;
  logic [71:0] out_word;
  logic [31:0] out_side;
  logic        out_corrected;
  logic        out_uncorrectable;
  logic        stage_valid [3];
  logic [31:0] stage_side [3];
  logic [71:0] stage_word [3];

  always #2.5 clk = ~clk;

  buffer_secded_decode #(.SIDE_BITS(32)) dut (.*);

  // words sent, by the number in the side field
  logic [71:0] sent [0:16383];
  int          checked = 0;
  int          errors = 0;
  int          singles = 0;
  int          doubles = 0;
  int          number = 0;
  int          lead_errors = 0;

  // The write arbiter reads the side field a stage early and encodes the
  // last inner word, so both must lead the outputs by one cycle, and an
  // uncorrectable word must leave unchanged.
  logic        last_valid = 1'b0;
  logic [31:0] last_side;
  logic [71:0] last_word;

  always @(posedge clk) begin
    if (out_valid && (!last_valid || out_side !== last_side || (out_uncorrectable && out_word !== last_word))) begin
      if (lead_errors < 10) $display("ERROR word %0d: the inner stage did not lead the output", out_side);
      lead_errors++;
    end
    last_valid <= stage_valid[2];
    last_side <= stage_side[2];
    last_word <= stage_word[2];
  end

  always @(posedge clk)
    if (out_valid) begin
      secded_result_t expected;
      expected = secded_decode(sent[out_side[13:0]]);
      if (out_word !== expected.word || out_corrected !== expected.corrected
          || out_uncorrectable !== expected.uncorrectable) begin
        if (errors < 10)
          $display("ERROR word %0d: got %h %b%b, expected %h %b%b", out_side, out_word, out_corrected,
                   out_uncorrectable, expected.word, expected.corrected, expected.uncorrectable);
        errors++;
      end
      if (expected.corrected) singles++;
      if (expected.uncorrectable) doubles++;
      checked++;
    end

  task automatic send(input logic [71:0] word);
    @(negedge clk);
    in_valid = 1'b1;
    in_word = word;
    in_side = 32'(number);
    sent[number[13:0]] = word;
    number++;
  endtask

  initial begin
    logic [63:0] data;
    logic [71:0] code;
    repeat (3) @(posedge clk);
    rst = 1'b0;
    for (int round = 0; round < 4; round++) begin
      data = {$urandom, $urandom};
      if (round == 0) data = '0;
      if (round == 1) data = '1;
      code = secded_encode(data);
      send(code);
      for (int i = 0; i < 72; i++) begin
        send(code ^ (72'd1 << i));
        for (int j = i + 1; j < 72; j++) send(code ^ (72'd1 << i) ^ (72'd1 << j));
      end
    end
    for (int k = 0; k < 2000; k++) send({$urandom, $urandom, 8'($urandom)});
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    $display("secded decode: %0d words checked, %0d corrected, %0d uncorrectable, %0d errors, %0d lead errors",
             checked, singles, doubles, errors, lead_errors);
    if (errors == 0 && lead_errors == 0 && checked == number && checked > 10000) $display("PASS tb_buffer_secded");
    else $display("FAIL tb_buffer_secded");
    $finish;
  end

endmodule
