module async_fifo #(
  parameter int WIDTH = 72,
  parameter int ADDR_BITS = 9
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst,
  input  logic                 wr_en,
  input  logic [WIDTH-1:0]     wr_data,
  output logic                 wr_full,
  output logic [ADDR_BITS:0]   wr_ptr,
  output logic [ADDR_BITS:0]   wr_used,

  input  logic                 rd_clk,
  input  logic                 rd_rst,
  input  logic                 rd_pop,
  output logic                 rd_valid,
  output logic [WIDTH-1:0]     rd_data,
  output logic [ADDR_BITS:0]   rd_ptr
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // each bit is the parity of the gray bits above it, written as its own tree and not as a chain
  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    for (int i = 0; i <= ADDR_BITS; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // both sides refuse transfers until the other side is out of reset too
  /* verilator lint_off SYNCASYNCNET */
  logic rd_rst_at_wr;
  logic wr_rst_at_rd;
  cdc_sync #(.RESET_VALUE(1'b1)) u_rd_rst_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_rst), .q(rd_rst_at_wr));
  cdc_sync #(.RESET_VALUE(1'b1)) u_wr_rst_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_rst), .q(wr_rst_at_rd));
  /* verilator lint_on SYNCASYNCNET */

  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_gray;

  // write side
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic [ADDR_BITS:0] rd_ptr_at_wr;

  logic                 wr_step;
  logic [ADDR_BITS:0]   wr_ptr_next;
  logic [ADDR_BITS:0]   used_if_write;
  logic [ADDR_BITS:0]   used_if_idle;
  logic                 wr_full_count;

  // both outcomes are formed from registers, and the write enable only selects between them
  assign wr_step = wr_en && !wr_full;
  assign wr_ptr_next = wr_ptr + wr_step;
  assign wr_full = rd_rst_at_wr || wr_full_count;
  assign used_if_write = wr_ptr + 1'b1 - rd_ptr_at_wr;
  assign used_if_idle = wr_ptr - rd_ptr_at_wr;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      rd_ptr_at_wr <= '0;
      wr_used <= '0;
      wr_full_count <= 1'b0;
    end else begin
      rd_ptr_at_wr <= from_gray(rd_gray_at_wr);
      wr_used <= wr_step ? used_if_write : used_if_idle;
      wr_full_count <= wr_step ? used_if_write[ADDR_BITS] : used_if_idle[ADDR_BITS];
    end

  always_ff @(posedge wr_clk)
    if (wr_step) memory[wr_ptr[ADDR_BITS-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_step ? to_gray(wr_ptr + 1'b1) : to_gray(wr_ptr);
    end

  cdc_sync #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr));

  // read side, first word fall through with an output register behind the ram register
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic [ADDR_BITS:0] fetch_ptr;
  logic [ADDR_BITS:0] fetch_ptr_plus;
  logic               available_next;
  logic [WIDTH-1:0]   ram_data;
  logic               ram_valid;
  logic               out_valid;
  logic               available;
  logic               fetch;
  logic               move;
  logic               take;

  cdc_sync #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));

  assign rd_valid = out_valid && !wr_rst_at_rd;
  assign take = rd_pop && rd_valid;
  // the compare is made a cycle ahead for both outcomes of fetch, so that fetch, which enables the
  // wide read registers, starts from flops
  assign available = !wr_rst_at_rd && available_next;
  assign move = ram_valid && (!out_valid || take);
  assign fetch = available && (!ram_valid || move);

  always_ff @(posedge rd_clk)
    if (fetch) ram_data <= memory[fetch_ptr[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk)
    if (move) rd_data <= ram_data;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      fetch_ptr <= '0;
      fetch_ptr_plus <= (ADDR_BITS + 1)'(1);
      available_next <= 1'b0;
      ram_valid <= 1'b0;
      out_valid <= 1'b0;
      rd_ptr <= '0;
      rd_gray <= '0;
    end else begin
      available_next <= fetch ? from_gray(wr_gray_at_rd) != fetch_ptr_plus : from_gray(wr_gray_at_rd) != fetch_ptr;
      if (fetch) begin
        fetch_ptr <= fetch_ptr_plus;
        fetch_ptr_plus <= fetch_ptr_plus + 1'b1;
      end
      if (fetch) ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;
      if (move) out_valid <= 1'b1;
      else if (take) out_valid <= 1'b0;
      if (take) rd_ptr <= rd_ptr + 1'b1;
      rd_gray <= take ? to_gray(rd_ptr + 1'b1) : to_gray(rd_ptr);
    end

endmodule
