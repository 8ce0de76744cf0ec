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
  logic [ADDR_BITS:0]   wr_ptr_plus;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ADDR_BITS:0]   wr_gray_plus;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ADDR_BITS:0]   used_if_write;
  logic [ADDR_BITS:0]   used_if_idle;
  logic                 wr_full_count;

  // both outcomes are formed from registers, and the write enable only selects between them
  assign wr_step = wr_en && !wr_full;
  assign wr_full = rd_rst_at_wr || wr_full_count;
  assign used_if_write = wr_ptr_plus - rd_ptr_at_wr;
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

  gray_counter #(.WIDTH(ADDR_BITS + 1)) u_wr_count (
    .clk(wr_clk), .rst(wr_rst), .step(wr_step),
    .value(wr_ptr), .value_plus(wr_ptr_plus), .gray(wr_gray), .gray_plus(wr_gray_plus)
  );

  cdc_sync #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr));

  // read side, first word fall through with an output register behind the ram register
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic [ADDR_BITS:0] fetch_gray;
  logic [ADDR_BITS:0] fetch_gray_plus;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ADDR_BITS:0] fetch_ptr;
  logic [ADDR_BITS:0] fetch_ptr_plus;
  logic [ADDR_BITS:0] rd_ptr_plus;
  logic [ADDR_BITS:0] rd_gray_plus;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               available_next;
  logic [WIDTH-1:0]   ram_data;
  logic               ram_valid;
  logic               out_valid;
  logic               available;
  logic               fetch;
  logic               move;
  logic               take;

  // compared in gray code, which needs no decode, and kept as nets, so that synthesis cannot fold
  // the late fetch select into the compares
  (* keep *) logic    more_if_fetch;
  (* keep *) logic    more_if_idle;

  cdc_sync #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));

  assign rd_valid = out_valid && !wr_rst_at_rd;
  assign take = rd_pop && rd_valid;
  // the compare is made a cycle ahead for both outcomes of fetch, and fetch only selects between
  // them, so that fetch, which enables the wide read registers, starts from flops
  assign available = !wr_rst_at_rd && available_next;
  assign move = ram_valid && (!out_valid || take);
  assign fetch = available && (!ram_valid || move);
  assign more_if_fetch = wr_gray_at_rd != fetch_gray_plus;
  assign more_if_idle = wr_gray_at_rd != fetch_gray;

  gray_counter #(.WIDTH(ADDR_BITS + 1)) u_fetch_count (
    .clk(rd_clk), .rst(rd_rst), .step(fetch),
    .value(fetch_ptr), .value_plus(fetch_ptr_plus), .gray(fetch_gray), .gray_plus(fetch_gray_plus)
  );

  gray_counter #(.WIDTH(ADDR_BITS + 1)) u_rd_count (
    .clk(rd_clk), .rst(rd_rst), .step(take),
    .value(rd_ptr), .value_plus(rd_ptr_plus), .gray(rd_gray), .gray_plus(rd_gray_plus)
  );

  always_ff @(posedge rd_clk)
    if (fetch) ram_data <= memory[fetch_ptr[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk)
    if (move) rd_data <= ram_data;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      available_next <= 1'b0;
      ram_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      available_next <= fetch ? more_if_fetch : more_if_idle;
      if (fetch) ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;
      if (move) out_valid <= 1'b1;
      else if (take) out_valid <= 1'b0;
    end

endmodule
