module register_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // every output is a flop, so a slice at each end of a long wire runs it from flop to flop
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_ready || !out_valid) begin
        out_valid <= skid_valid || (in_valid && in_ready);
        skid_valid <= 1'b0;
      end else if (in_valid && in_ready) begin
        skid_valid <= 1'b1;
      end
      in_ready <= (out_ready || !out_valid) ? 1'b1 : !(skid_valid || (in_valid && in_ready));
    end

  always_ff @(posedge clk) begin
    if (out_ready || !out_valid) out_data <= skid_valid ? skid_data : in_data;
    if (in_ready && !(out_ready || !out_valid)) skid_data <= in_data;
  end

endmodule
