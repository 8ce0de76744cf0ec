module cdc_handshake #(
  parameter int WIDTH = 8,
  parameter bit DESTINATION_REGISTER = 1'b1
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  input  logic             dst_ready,
  output logic [WIDTH-1:0] dst_data
);

  // each side is reset by its own reset, and the acknowledge and the request synchronizer by the
  // source's, so a reset of the destination alone neither loses nor repeats the transfer in flight
  /* verilator lint_off SYNCASYNCNET */
  logic either_rst;
  logic src_side_rst;
  logic dst_side_rst;
  logic either_at_src;
  logic src_reset_at_dst;
  /* verilator lint_on SYNCASYNCNET */

  assign either_rst = src_rst || dst_rst;

  reset_sync u_src_reset (.clk(src_clk), .rst_in(src_rst), .rst_out(src_side_rst));
  reset_sync u_dst_reset (.clk(dst_clk), .rst_in(dst_rst), .rst_out(dst_side_rst));
  reset_sync u_either_reset (.clk(src_clk), .rst_in(either_rst), .rst_out(either_at_src));
  reset_sync u_src_reset_at_dst (.clk(dst_clk), .rst_in(src_side_rst), .rst_out(src_reset_at_dst));

  logic             request;
  logic             acknowledge;
  logic             owed;
  logic [WIDTH-1:0] held;
  logic             request_dst;
  logic             acknowledge_src;
  logic             owed_src;
  logic             src_busy;

  // source side
  cdc_sync u_acknowledge_sync (.clk(src_clk), .rst(src_side_rst), .d(acknowledge), .q(acknowledge_src));
  cdc_sync #(.RESET_VALUE(1'b1)) u_owed_sync (.clk(src_clk), .rst(src_side_rst), .d(owed), .q(owed_src));

  assign src_ready = !src_busy && !either_at_src;

  always_ff @(posedge src_clk or posedge src_side_rst)
    if (src_side_rst) begin
      request <= 1'b0;
      src_busy <= 1'b1;
    end else if (!src_busy) begin
      if (src_valid && !either_at_src) begin
        request <= 1'b1;
        src_busy <= 1'b1;
      end
    end else if (request && acknowledge_src) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_src && !owed_src && !either_at_src) begin
      src_busy <= 1'b0;
    end

  // held has no reset, because a reset must not change it under a capture in the other clock
  always_ff @(posedge src_clk)
    if (src_valid && src_ready) held <= src_data;

  // destination side
  // owed marks a captured word that is not yet taken; a destination reset forgets it, and the
  // request, still high, captures it again
  logic capture;

  cdc_sync u_request_sync (.clk(dst_clk), .rst(src_reset_at_dst), .d(request), .q(request_dst));

  assign capture = request_dst && !acknowledge && !owed;

  always_ff @(posedge dst_clk or posedge dst_side_rst)
    if (dst_side_rst) owed <= 1'b0;
    else if (capture) owed <= 1'b1;
    else if (owed && dst_ready) owed <= 1'b0;

  always_ff @(posedge dst_clk or posedge src_reset_at_dst)
    if (src_reset_at_dst) acknowledge <= 1'b0;
    else if (owed && dst_ready && !dst_side_rst) acknowledge <= 1'b1;
    else if (acknowledge && !request_dst) acknowledge <= 1'b0;

  assign dst_valid = owed;

  // without the destination register, dst_data is held itself, which is stable only while dst_valid
  // is high, so the destination must use it only then
  if (DESTINATION_REGISTER) begin : g_destination_register
    always_ff @(posedge dst_clk)
      if (capture) dst_data <= held;
  end else begin : g_held_data
    assign dst_data = held;
  end

endmodule
