module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter WID = 0;
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  localparam [20479:0] CONTENTS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  // port pins
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] out_a;
  wire [17:0] out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // options not modelled stop the simulation rather than run with a wrong RAM
  localparam WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  function legal_width(input integer width);
    legal_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  initial begin
    if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B))
      $fatal(1, "%m: DATA_WIDTH %0d/%0d is not a DP16KD width", DATA_WIDTH_A, DATA_WIDTH_B);
    if (WIDE && (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36))
      $fatal(1, "%m: a 36-bit port is modelled only with the other port at 36");
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "%m: REGMODE %s/%s is not modelled", REGMODE_A, REGMODE_B);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "%m: RESETMODE %s is not modelled", RESETMODE);
    if (!WIDE && ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE")
                  || (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE")))
      $fatal(1, "%m: WRITEMODE %s/%s is not modelled", WRITEMODE_A, WRITEMODE_B);
    if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV"))
      $fatal(1, "%m: clock selection %s/%s is not modelled", CLKAMUX, CLKBMUX);
  end

  // storage, written by both ports and loaded from INITVAL rows of 16 words in 20-bit slots
  /* verilator lint_off MULTIDRIVEN */
  reg [17:0] memory [0:1023];
  /* verilator lint_on MULTIDRIVEN */

  integer w;
  initial
    for (w = 0; w < 1024; w = w + 1)
      memory[w] = CONTENTS[w * 20 +: 18];

  // narrow ports leave out the ninth bits, and below 36 bits the word address is always address[13:4]
  function [4:0] data_bit(input integer index);
    data_bit = index < 8 ? index : index + 1;
  endfunction

  function [17:0] lane_mask(input integer width, input [13:0] address);
    integer i;
    begin
      lane_mask = 18'd0;
      case (width)
        18: lane_mask = 18'h3ffff;
        9: lane_mask = address[3] ? 18'h3fe00 : 18'h001ff;
        default:
          for (i = 0; i < width; i = i + 1)
            lane_mask[data_bit(i + width * (address[3:0] / width))] = 1'b1;
      endcase
    end
  endfunction

  function [17:0] place(input integer width, input [13:0] address, input [17:0] data);
    integer i;
    begin
      place = 18'd0;
      case (width)
        18: place = data;
        9: place = address[3] ? {data[8:0], 9'd0} : {9'd0, data[8:0]};
        default:
          for (i = 0; i < width; i = i + 1)
            place[data_bit(i + width * (address[3:0] / width))] = data[i];
      endcase
    end
  endfunction

  function [17:0] pick(input integer width, input [13:0] address, input [17:0] word);
    integer i;
    begin
      pick = 18'd0;
      case (width)
        18: pick = word;
        9: pick = {9'd0, address[3] ? word[17:9] : word[8:0]};
        default:
          for (i = 0; i < width; i = i + 1)
            pick[i] = word[data_bit(i + width * (address[3:0] / width))];
      endcase
    end
  endfunction

  // in x18 mode address[1:0] are the byte write enables
  function [17:0] write_mask(input integer width, input [13:0] address);
    write_mask = width == 18 ? {{9{address[1]}}, {9{address[0]}}} : lane_mask(width, address);
  endfunction

  function [2:0] decode(input [39:0] setting);
    decode = {setting[23:16] == "1", setting[15:8] == "1", setting[7:0] == "1"};
  endfunction

  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire selected_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire selected_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
  wire clear_a_now = RESETMODE == "ASYNC" && RSTA;
  wire clear_b_now = RESETMODE == "ASYNC" && RSTB;
  wire clear_a_edge = RESETMODE == "SYNC" && RSTA;
  wire clear_b_edge = RESETMODE == "SYNC" && RSTB;

  reg [17:0] latch_a, latch_b, register_a, register_b;

  initial begin
    latch_a = 18'd0;
    latch_b = 18'd0;
    register_a = 18'd0;
    register_b = 18'd0;
  end

  generate
    if (WIDE) begin : pseudo_dual_port

      // 36-bit write, a pair of words at address[13:5] with byte enables on address[3:0]
      wire [9:0] write_low = {address_a[13:5], 1'b0};
      wire [9:0] write_high = {address_a[13:5], 1'b1};
      wire [9:0] read_low = {address_b[13:5], 1'b0};
      wire [9:0] read_high = {address_b[13:5], 1'b1};

      always @(posedge clock_a)
        if (CEA && selected_a && WEA) begin
          if (address_a[0]) memory[write_low][8:0] <= data_a[8:0];
          if (address_a[1]) memory[write_low][17:9] <= data_a[17:9];
          if (address_a[2]) memory[write_high][8:0] <= data_b[8:0];
          if (address_a[3]) memory[write_high][17:9] <= data_b[17:9];
        end

      // 36-bit read, lower half on the DOA pins. both halves follow the clock and OCE of port B and
      // the REGMODE of their own pins
      always @(posedge clock_b or posedge clear_b_now)
        if (clear_b_now) begin
          {latch_b, latch_a} <= 36'd0;
          {register_b, register_a} <= 36'd0;
        end else begin
          if (clear_b_edge) {latch_b, latch_a} <= 36'd0;
          else if (CEB && selected_b) {latch_b, latch_a} <= {memory[read_high], memory[read_low]};

          if (clear_b_edge) {register_b, register_a} <= 36'd0;
          else if (OCEB) {register_b, register_a} <= {latch_b, latch_a};
        end

      assign out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
      assign out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

    end else begin : true_dual_port

      // any width up to 18 on either port

      wire [9:0] word_a = address_a[13:4];
      wire [9:0] word_b = address_b[13:4];
      wire [17:0] mask_a = write_mask(DATA_WIDTH_A, address_a);
      wire [17:0] mask_b = write_mask(DATA_WIDTH_B, address_b);
      wire [17:0] stored_a = memory[word_a];
      wire [17:0] stored_b = memory[word_b];
      wire [17:0] written_a = (stored_a & ~mask_a) | (place(DATA_WIDTH_A, address_a, data_a) & mask_a);
      wire [17:0] written_b = (stored_b & ~mask_b) | (place(DATA_WIDTH_B, address_b, data_b) & mask_b);

      always @(posedge clock_a)
        if (CEA && selected_a && WEA) memory[word_a] <= written_a;

      always @(posedge clock_a or posedge clear_a_now)
        if (clear_a_now) begin
          latch_a <= 18'd0;
          register_a <= 18'd0;
        end else begin
          if (clear_a_edge) latch_a <= 18'd0;
          else if (CEA && selected_a) begin
            if (!WEA || WRITEMODE_A == "READBEFOREWRITE") latch_a <= pick(DATA_WIDTH_A, address_a, stored_a);
            else if (WRITEMODE_A == "WRITETHROUGH") latch_a <= pick(DATA_WIDTH_A, address_a, written_a);
          end

          if (clear_a_edge) register_a <= 18'd0;
          else if (OCEA) register_a <= latch_a;
        end

      always @(posedge clock_b)
        if (CEB && selected_b && WEB) memory[word_b] <= written_b;

      always @(posedge clock_b or posedge clear_b_now)
        if (clear_b_now) begin
          latch_b <= 18'd0;
          register_b <= 18'd0;
        end else begin
          if (clear_b_edge) latch_b <= 18'd0;
          else if (CEB && selected_b) begin
            if (!WEB || WRITEMODE_B == "READBEFOREWRITE") latch_b <= pick(DATA_WIDTH_B, address_b, stored_b);
            else if (WRITEMODE_B == "WRITETHROUGH") latch_b <= pick(DATA_WIDTH_B, address_b, written_b);
          end

          if (clear_b_edge) register_b <= 18'd0;
          else if (OCEB) register_b <= latch_b;
        end

      assign out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
      assign out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

    end
  endgenerate
endmodule
