module rx_frame_ebr (
  input         write_clk,
  input         write_enable,
  input  [8:0]  write_address,
  input  [71:0] write_data,
  input         read_clk,
  input         read_enable,
  input  [8:0]  read_address,
  output [71:0] read_data
);

// read_slang cannot bind the parameters of a library primitive, so yosys reads
// this file with its Verilog frontend; simulation takes the model below, which
// has the same two-cycle read
`ifdef SYNTHESIS

  wire [71:0] data_out;

  assign read_data = data_out;

  // 512 x 36 in each, written on port a and read on port b; the lower half of a
  // read word leaves on the DOA pins, so both halves get the output register

  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"), .GSR("DISABLED")
  ) ram0 (
    .CLKA(write_clk), .CEA(write_enable), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
    .ADA5(write_address[0]), .ADA6(write_address[1]), .ADA7(write_address[2]), .ADA8(write_address[3]), .ADA9(write_address[4]),
    .ADA10(write_address[5]), .ADA11(write_address[6]), .ADA12(write_address[7]), .ADA13(write_address[8]),
    .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]), .DIA4(write_data[4]), .DIA5(write_data[5]),
    .DIA6(write_data[6]), .DIA7(write_data[7]), .DIA8(write_data[8]), .DIA9(write_data[9]), .DIA10(write_data[10]), .DIA11(write_data[11]),
    .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]), .DIA15(write_data[15]), .DIA16(write_data[16]), .DIA17(write_data[17]),
    .DIB0(write_data[18]), .DIB1(write_data[19]), .DIB2(write_data[20]), .DIB3(write_data[21]), .DIB4(write_data[22]), .DIB5(write_data[23]),
    .DIB6(write_data[24]), .DIB7(write_data[25]), .DIB8(write_data[26]), .DIB9(write_data[27]), .DIB10(write_data[28]), .DIB11(write_data[29]),
    .DIB12(write_data[30]), .DIB13(write_data[31]), .DIB14(write_data[32]), .DIB15(write_data[33]), .DIB16(write_data[34]), .DIB17(write_data[35]),
    .CLKB(read_clk), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
    .ADB5(read_address[0]), .ADB6(read_address[1]), .ADB7(read_address[2]), .ADB8(read_address[3]), .ADB9(read_address[4]),
    .ADB10(read_address[5]), .ADB11(read_address[6]), .ADB12(read_address[7]), .ADB13(read_address[8]),
    .DOA0(data_out[0]), .DOA1(data_out[1]), .DOA2(data_out[2]), .DOA3(data_out[3]), .DOA4(data_out[4]), .DOA5(data_out[5]),
    .DOA6(data_out[6]), .DOA7(data_out[7]), .DOA8(data_out[8]), .DOA9(data_out[9]), .DOA10(data_out[10]), .DOA11(data_out[11]),
    .DOA12(data_out[12]), .DOA13(data_out[13]), .DOA14(data_out[14]), .DOA15(data_out[15]), .DOA16(data_out[16]), .DOA17(data_out[17]),
    .DOB0(data_out[18]), .DOB1(data_out[19]), .DOB2(data_out[20]), .DOB3(data_out[21]), .DOB4(data_out[22]), .DOB5(data_out[23]),
    .DOB6(data_out[24]), .DOB7(data_out[25]), .DOB8(data_out[26]), .DOB9(data_out[27]), .DOB10(data_out[28]), .DOB11(data_out[29]),
    .DOB12(data_out[30]), .DOB13(data_out[31]), .DOB14(data_out[32]), .DOB15(data_out[33]), .DOB16(data_out[34]), .DOB17(data_out[35])
  );

  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"), .GSR("DISABLED")
  ) ram1 (
    .CLKA(write_clk), .CEA(write_enable), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
    .ADA5(write_address[0]), .ADA6(write_address[1]), .ADA7(write_address[2]), .ADA8(write_address[3]), .ADA9(write_address[4]),
    .ADA10(write_address[5]), .ADA11(write_address[6]), .ADA12(write_address[7]), .ADA13(write_address[8]),
    .DIA0(write_data[36]), .DIA1(write_data[37]), .DIA2(write_data[38]), .DIA3(write_data[39]), .DIA4(write_data[40]), .DIA5(write_data[41]),
    .DIA6(write_data[42]), .DIA7(write_data[43]), .DIA8(write_data[44]), .DIA9(write_data[45]), .DIA10(write_data[46]), .DIA11(write_data[47]),
    .DIA12(write_data[48]), .DIA13(write_data[49]), .DIA14(write_data[50]), .DIA15(write_data[51]), .DIA16(write_data[52]), .DIA17(write_data[53]),
    .DIB0(write_data[54]), .DIB1(write_data[55]), .DIB2(write_data[56]), .DIB3(write_data[57]), .DIB4(write_data[58]), .DIB5(write_data[59]),
    .DIB6(write_data[60]), .DIB7(write_data[61]), .DIB8(write_data[62]), .DIB9(write_data[63]), .DIB10(write_data[64]), .DIB11(write_data[65]),
    .DIB12(write_data[66]), .DIB13(write_data[67]), .DIB14(write_data[68]), .DIB15(write_data[69]), .DIB16(write_data[70]), .DIB17(write_data[71]),
    .CLKB(read_clk), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
    .ADB5(read_address[0]), .ADB6(read_address[1]), .ADB7(read_address[2]), .ADB8(read_address[3]), .ADB9(read_address[4]),
    .ADB10(read_address[5]), .ADB11(read_address[6]), .ADB12(read_address[7]), .ADB13(read_address[8]),
    .DOA0(data_out[36]), .DOA1(data_out[37]), .DOA2(data_out[38]), .DOA3(data_out[39]), .DOA4(data_out[40]), .DOA5(data_out[41]),
    .DOA6(data_out[42]), .DOA7(data_out[43]), .DOA8(data_out[44]), .DOA9(data_out[45]), .DOA10(data_out[46]), .DOA11(data_out[47]),
    .DOA12(data_out[48]), .DOA13(data_out[49]), .DOA14(data_out[50]), .DOA15(data_out[51]), .DOA16(data_out[52]), .DOA17(data_out[53]),
    .DOB0(data_out[54]), .DOB1(data_out[55]), .DOB2(data_out[56]), .DOB3(data_out[57]), .DOB4(data_out[58]), .DOB5(data_out[59]),
    .DOB6(data_out[60]), .DOB7(data_out[61]), .DOB8(data_out[62]), .DOB9(data_out[63]), .DOB10(data_out[64]), .DOB11(data_out[65]),
    .DOB12(data_out[66]), .DOB13(data_out[67]), .DOB14(data_out[68]), .DOB15(data_out[69]), .DOB16(data_out[70]), .DOB17(data_out[71])
  );

`else

  reg [71:0] memory [0:511];
  reg [71:0] array_out;
  reg [71:0] output_register;

  assign read_data = output_register;

  always @(posedge write_clk)
    if (write_enable) memory[write_address] <= write_data;

  always @(posedge read_clk) begin
    if (read_enable) array_out <= memory[read_address];
    output_register <= array_out;
  end

`endif

endmodule
