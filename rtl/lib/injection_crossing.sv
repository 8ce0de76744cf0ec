module injection_crossing
  import pi_pkg::inject_t;
#(
  parameter logic [7:0] MEMORIES = '0
) (
  input  logic    reg_clk,
  input  logic    reg_rst,
  input  logic    request_valid,
  input  inject_t request,
  output logic    request_ready,

  input  logic    clk,
  input  logic    rst,
  output logic    inject_valid,
  output inject_t inject_request
);

  // a request for a memory of the other crossing, or one that arrives while request_ready is
  // low, is not taken
  cdc_handshake #(.WIDTH($bits(inject_t))) u_handshake (
    .src_clk(reg_clk), .src_rst(reg_rst),
    .src_valid(request_valid && MEMORIES[request.memory]), .src_ready(request_ready), .src_data(request),
    .dst_clk(clk), .dst_rst(rst),
    .dst_valid(inject_valid), .dst_ready(1'b1), .dst_data(inject_request)
  );

endmodule
