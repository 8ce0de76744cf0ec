module gray_counter #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             step,
  output logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] value_plus,
  output logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] gray_plus
);

  // the next count and its gray code are held in flops, so that step only enables them
  function automatic logic [WIDTH-1:0] to_gray(input logic [WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      value <= '0;
      value_plus <= WIDTH'(1);
      gray <= '0;
      gray_plus <= to_gray(WIDTH'(1));
    end else if (step) begin
      value <= value_plus;
      value_plus <= value_plus + 1'b1;
      gray <= gray_plus;
      gray_plus <= to_gray(value_plus + 1'b1);
    end

endmodule
