module buffer_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_load,
  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [71:0] write_data,
  input  logic        read_load,
  input  logic        read_enable,
  input  logic [10:0] read_address,
  output logic [71:0] read_data
);

  // Every bank registers its own copy of the shared write and read inputs, so
  // that no core_clk net drives more than the eight EBRs of one bank. A copy
  // loads only for its own bank, because the keep attribute alone does not
  // stop yosys from merging equal flip-flops of the four banks.
  (* keep *) logic        write_enable_copy;
  (* keep *) logic [10:0] write_address_copy;
  (* keep *) logic [71:0] write_data_copy;
  (* keep *) logic        read_enable_copy;
  (* keep *) logic [10:0] read_address_copy;
  logic [71:0]            array_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_enable_copy <= 1'b0;
      read_enable_copy <= 1'b0;
    end else begin
      write_enable_copy <= write_enable;
      read_enable_copy <= read_enable;
    end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_address_copy <= write_address;
      write_data_copy <= write_data;
    end
    if (read_load) read_address_copy <= read_address;
  end

  for (genvar column = 0; column < 8; column++) begin : g_ebr
    buffer_ebr u_ebr (
      .clk,
      .write_enable(write_enable_copy),
      .write_address(write_address_copy),
      .write_data(write_data_copy[9 * column +: 9]),
      .read_enable(read_enable_copy),
      .read_address(read_address_copy),
      .read_data(array_data[9 * column +: 9])
    );
  end

  // A register by the bank, because the four banks lie apart. It reads as
  // zero unless the bank was read, so the merger ORs the four banks without a
  // select that would reach all of them. The flag is kept inverted, so it
  // drives the reset of the register without a LUT.
  logic read_array;
  logic read_skip;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_array <= 1'b0;
      read_skip <= 1'b1;
    end else begin
      read_array <= read_enable_copy;
      read_skip <= !read_array;
    end

  always_ff @(posedge clk) read_data <= read_skip ? '0 : array_data;

endmodule
