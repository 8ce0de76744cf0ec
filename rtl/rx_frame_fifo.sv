module rx_frame_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_en,
  input  logic [71:0] wr_data,
  input  logic        wr_commit,
  input  logic        wr_rewind,
  output logic        wr_full,

  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_parity_error,
  input  logic        rd_pop
);

  localparam int ADDR_BITS = 9;
  localparam int SPILL_DEPTH = 4;

  typedef logic [ADDR_BITS:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // reset of the other side
  /* verilator lint_off SYNCASYNCNET */
  logic rd_rst_at_wr;
  logic wr_rst_at_rd;
  cdc_sync #(.RESET_VALUE(1'b1)) u_rd_rst_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_rst), .q(rd_rst_at_wr));
  cdc_sync #(.RESET_VALUE(1'b1)) u_wr_rst_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_rst), .q(wr_rst_at_rd));
  /* verilator lint_on SYNCASYNCNET */

  pointer_t rd_gray;
  pointer_t published_gray;

  // write side
  pointer_t wr_ptr;
  pointer_t wr_next;
  pointer_t committed;
  pointer_t published;
  pointer_t rd_gray_at_wr;
  pointer_t rd_seen;
  pointer_t rd_seen_gray;
  pointer_t wr_used;
  logic     wr_full_seen;

  cdc_sync #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr));

  // the read pointer is followed one step a cycle instead of decoded, which
  // keeps the decode out of the full path and only ever errs towards full
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      rd_seen <= '0;
      rd_seen_gray <= '0;
    end else if (rd_seen_gray != rd_gray_at_wr) begin
      rd_seen <= rd_seen + 1'b1;
      rd_seen_gray <= to_gray(rd_seen + 1'b1);
    end

  // full comes a cycle late, so one entry is kept spare
  assign wr_used = wr_ptr - rd_seen;
  assign wr_full = rd_rst_at_wr || wr_full_seen;
  assign wr_next = wr_ptr + pointer_t'(wr_en && !wr_full);

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_ptr <= '0;
      committed <= '0;
      wr_full_seen <= 1'b0;
    end else begin
      wr_ptr <= wr_rewind ? committed : wr_next;
      if (wr_commit) committed <= wr_next;
      wr_full_seen <= wr_used >= pointer_t'((1 << ADDR_BITS) - 1);
    end

  // the published pointer walks one word a cycle towards the commit value, so
  // its Gray code never changes in more than one bit between two reader samples
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      published <= '0;
      published_gray <= '0;
    end else begin
      if (published != committed) published <= published + 1'b1;
      published_gray <= to_gray(published);
    end

  // read side
  pointer_t    published_gray_at_rd;
  pointer_t    fetch_ptr;
  pointer_t    fetch_gray;
  pointer_t    rd_ptr;
  logic        fetch;
  logic        fetched;
  logic        staged;
  logic        checked;
  logic [71:0] staged_data;
  logic [63:0] checked_data;
  logic [7:0]  checked_bytes;
  logic        checked_parity_error;
  logic        pop;
  logic        take;
  logic        spill;
  logic [2:0]  spill_count;
  logic [1:0]  spill_write;
  logic [1:0]  spill_read;
  logic [64:0] spill_entries [SPILL_DEPTH];
  logic        head_valid;
  logic        head_offer;
  logic        head_ready;
  logic [63:0] head_data;
  logic        head_parity_error;
  logic [2:0]  outstanding;

  cdc_sync #(.WIDTH(ADDR_BITS + 1)) u_published_sync (.clk(rd_clk), .rst(rd_rst), .d(published_gray), .q(published_gray_at_rd));

  assign head_offer = head_valid && !wr_rst_at_rd;
  assign pop = head_offer && head_ready;
  assign take = !head_valid || pop;
  assign spill = checked && !(take && spill_count == '0);
  assign checked_parity_error = checked_bytes != '0;

  // fetch only while the head and spill entries can take every word in flight
  assign fetch = !wr_rst_at_rd && fetch_gray != published_gray_at_rd && outstanding != 3'(SPILL_DEPTH + 1);

  // the block ram output register is on, so a fetched word is staged two cycles later
  rx_frame_ebr u_ram (
    .write_clk(wr_clk), .write_enable(wr_en && !wr_full), .write_address(wr_ptr[ADDR_BITS-1:0]),
    .write_data(wr_data),
    .read_clk(rd_clk), .read_enable(fetch), .read_address(fetch_ptr[ADDR_BITS-1:0]), .read_data(staged_data)
  );

  always_ff @(posedge rd_clk) begin
    checked_data <= staged_data[63:0];
    checked_bytes <= pi_pkg::byte_parity64(staged_data[63:0]) ^ staged_data[71:64];
  end

  always_ff @(posedge rd_clk)
    if (spill) spill_entries[spill_write] <= {checked_parity_error, checked_data};

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      fetch_ptr <= '0;
      fetch_gray <= '0;
      fetched <= 1'b0;
      staged <= 1'b0;
      checked <= 1'b0;
      rd_ptr <= '0;
      rd_gray <= '0;
      spill_count <= '0;
      spill_write <= '0;
      spill_read <= '0;
      head_valid <= 1'b0;
      outstanding <= '0;
      head_data <= '0;
      head_parity_error <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_ptr <= fetch_ptr + 1'b1;
        fetch_gray <= to_gray(fetch_ptr + 1'b1);
      end
      outstanding <= outstanding + 3'(fetch) - 3'(pop);
      fetched <= fetch;
      staged <= fetched;
      checked <= staged;
      if (pop) rd_ptr <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + pointer_t'(pop));

      if (spill) spill_write <= spill_write + 2'd1;
      if (take && spill_count != '0) spill_read <= spill_read + 2'd1;
      spill_count <= spill_count + 3'(spill) - 3'(take && spill_count != '0);

      if (take) begin
        if (spill_count != '0) begin
          head_valid <= 1'b1;
          {head_parity_error, head_data} <= spill_entries[spill_read];
        end else if (checked) begin
          head_valid <= 1'b1;
          {head_parity_error, head_data} <= {checked_parity_error, checked_data};
        end else begin
          head_valid <= 1'b0;
        end
      end
    end

  // the output is a register slice, so rd_pop drives only its registers and every output is a flop
  register_slice #(.WIDTH(65)) u_output (
    .clk(rd_clk), .rst(rd_rst), .flush(wr_rst_at_rd),
    .in_valid(head_offer), .in_ready(head_ready), .in_data({head_parity_error, head_data}),
    .out_valid(rd_valid), .out_ready(rd_pop), .out_data({rd_parity_error, rd_data})
  );

endmodule
