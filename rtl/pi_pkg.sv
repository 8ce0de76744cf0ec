package pi_pkg;

  // link words
  localparam logic [31:0] RX_IDLE_WORD = 32'h3333_3333;
  localparam logic [63:0] TX_IDLE_WORD = 64'h3333_3333_3333_3333;
  localparam int MIN_IDLE_WORDS = 2;

  // receive frame types
  localparam logic [3:0] RX_OPEN   = 4'd1;
  localparam logic [3:0] RX_DATA   = 4'd2;
  localparam logic [3:0] RX_RESYNC = 4'd3;

  // transmit frame types
  localparam logic [3:0] TX_SECTOR      = 4'd1;
  localparam logic [3:0] TX_EXTENT_END  = 4'd2;
  localparam logic [3:0] TX_CREDIT      = 4'd3;
  localparam logic [3:0] TX_LINK_STATUS = 4'd4;

  // sizes
  localparam int LANES            = 6;
  localparam int SECTOR_BYTES     = 4096;
  localparam int SECTOR_WORDS     = 512;
  localparam int MAX_SECTORS      = 16;
  localparam int MAX_DATA_WORDS   = 128;
  localparam int STAGING_WORDS    = 512;
  localparam int WINDOW_BYTES     = 16384;
  localparam int HISTORY_BYTES    = 64;
  localparam int BUFFER_SLOTS     = 16;
  localparam int EXTENT_SLOTS     = 2 * LANES;
  localparam int MAX_COMPRESSED   = 65536;

  // sector status bits
  localparam int ST_GUARD   = 0;
  localparam int ST_REFTAG  = 1;
  localparam int ST_ECC     = 2;
  localparam int ST_APP_TAG = 3;

  // extent end status
  localparam logic [7:0] END_OK       = 8'd0;
  localparam logic [7:0] END_DECODE   = 8'd1;
  localparam logic [7:0] END_ECC      = 8'd2;
  localparam logic [7:0] END_ABORT    = 8'd3;

  // decode error detail
  localparam logic [7:0] DET_NONE           = 8'd0;
  localparam logic [7:0] DET_RESERVED_DIST  = 8'd1;
  localparam logic [7:0] DET_DIST_RANGE     = 8'd2;
  localparam logic [7:0] DET_LITERAL_OVER   = 8'd3;
  localparam logic [7:0] DET_MATCH_OVER     = 8'd4;
  localparam logic [7:0] DET_LENGTH_EXT     = 8'd5;
  localparam logic [7:0] DET_TRUNCATED      = 8'd6;
  localparam logic [7:0] DET_TRAILING       = 8'd7;
  localparam logic [7:0] DET_SHORT          = 8'd8;
  localparam logic [7:0] DET_STORED_LENGTH  = 8'd9;
  localparam logic [7:0] DET_STAGING_ECC    = 8'd10;
  localparam logic [7:0] DET_WINDOW_ECC     = 8'd11;
  localparam logic [7:0] DET_EPOCH          = 8'd12;
  localparam logic [7:0] DET_LANE_RESET     = 8'd13;
  localparam logic [7:0] DET_LANE_ECC       = 8'd14;
  localparam logic [7:0] DET_SLOT_ECC       = 8'd15;

  // lane fifo word types
  localparam logic [1:0] LW_DATA   = 2'd0;
  localparam logic [1:0] LW_PI     = 2'd1;
  localparam logic [1:0] LW_STATUS = 2'd2;
  localparam logic [1:0] LW_END    = 2'd3;

  // lane commands, core to engine
  localparam logic [1:0] CMD_OPEN     = 2'd1;
  localparam logic [1:0] CMD_BOUNDARY = 2'd2;
  localparam logic [1:0] CMD_ABORT    = 2'd3;

  // ecc injection request, aimed at one word address of one memory
  localparam logic [2:0] INJ_STAGE  = 3'd0;
  localparam logic [2:0] INJ_WINDOW = 3'd1;
  localparam logic [2:0] INJ_STASH  = 3'd2;
  localparam logic [2:0] INJ_LANE   = 3'd3;
  localparam logic [2:0] INJ_BUFFER = 3'd4;
  localparam logic [2:0] INJ_SLOT   = 3'd5;
  localparam logic [2:0] INJ_TABLE  = 3'd6;

  typedef struct packed {
    logic [2:0]  memory;
    logic [2:0]  lane;
    logic        double_bit;
    logic [13:0] address;
  } inject_t;

  // application-tag check of an extent, as the lookup of its volume answered it
  localparam logic [1:0] APP_UNCHECKED   = 2'd0;
  localparam logic [1:0] APP_CHECKED     = 2'd1;
  localparam logic [1:0] APP_TABLE_ERROR = 2'd2;

  typedef struct packed {
    logic [1:0]  state;
    logic [15:0] mask;
    logic [15:0] tag;
  } app_check_t;

  typedef struct packed {
    app_check_t  app_check;
    logic [15:0] tag;
    logic [7:0]  epoch;
    logic [63:0] start_lba;
    logic [4:0]  sectors;
    logic [16:0] compressed_bytes;
    logic        stored;
    logic        stash_slot;
  } extent_desc_t;

  // secded (72,64): extended hamming, check bits in [71:64]
  function automatic int secded_position(input int data_bit);
    if (data_bit < 1) return data_bit + 3;
    if (data_bit < 4) return data_bit + 4;
    if (data_bit < 11) return data_bit + 5;
    if (data_bit < 26) return data_bit + 6;
    if (data_bit < 57) return data_bit + 7;
    return data_bit + 8;
  endfunction

  function automatic logic [6:0] secded_hamming(input logic [63:0] data);
    logic [6:0] check = '0;
    for (int i = 0; i < 64; i++)
      for (int j = 0; j < 7; j++)
        if (((secded_position(i) >> j) & 1) != 0) check[j] ^= data[i];
    return check;
  endfunction

  // the overall parity is taken straight from the data bits whose position has even weight, so it
  // is one xor tree and does not wait for the check bits
  function automatic logic [71:0] secded_encode(input logic [63:0] data);
    logic [6:0] check = secded_hamming(data);
    logic overall = 1'b0;
    for (int i = 0; i < 64; i++)
      if ($countones(secded_position(i)) % 2 == 0) overall ^= data[i];
    return {overall, check, data};
  endfunction

  typedef struct packed {
    logic [71:0] word;
    logic        corrected;
    logic        uncorrectable;
  } secded_result_t;

  // corrected means one bit was flipped back
  function automatic secded_result_t secded_decode(input logic [71:0] word);
    logic [6:0] syndrome = secded_hamming(word[63:0]) ^ word[70:64];
    logic [71:0] flip = '0;
    secded_result_t result;
    for (int i = 0; i < 64; i++)
      if (syndrome == 7'(secded_position(i))) flip[i] = 1'b1;
    for (int j = 0; j < 7; j++)
      if (syndrome == 7'(1 << j)) flip[64 + j] = 1'b1;
    if (syndrome == 7'd0) flip[71] = 1'b1;
    // every syndrome up to 71 names a bit, so the flags need no decode of the mask
    if (^word) begin
      result.corrected = syndrome <= 7'd71;
      result.uncorrectable = syndrome > 7'd71;
    end else begin
      flip = '0;
      result.corrected = 1'b0;
      result.uncorrectable = syndrome != 7'd0;
    end
    result.word = word ^ flip;
    return result;
  endfunction

  // frame crc-32, reflected 0xedb88320, bits taken lsb first
  function automatic logic [31:0] crc32_next32(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] c = crc;
    for (int i = 0; i < 32; i++)
      c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hedb8_8320 : 32'h0);
    return c;
  endfunction

  function automatic logic [31:0] crc32_next64(input logic [31:0] crc, input logic [63:0] data);
    return crc32_next32(crc32_next32(crc, data[31:0]), data[63:32]);
  endfunction

  // crc-32 of one 64-bit word as a matrix: bit row of the next state is the parity of the
  // state under STATE_MASKS row and of the data under DATA_MASKS row
  function automatic logic [32 * 32 - 1:0] crc32_state_masks();
    logic [32 * 32 - 1:0] masks;
    for (int column = 0; column < 32; column++) begin
      logic [31:0] image;
      image = crc32_next64(32'd1 << column, 64'd0);
      for (int row = 0; row < 32; row++) masks[32 * row + column] = image[row];
    end
    return masks;
  endfunction

  function automatic logic [32 * 64 - 1:0] crc32_data_masks();
    logic [32 * 64 - 1:0] masks;
    for (int column = 0; column < 64; column++) begin
      logic [31:0] image;
      image = crc32_next64(32'd0, 64'd1 << column);
      for (int row = 0; row < 32; row++) masks[64 * row + column] = image[row];
    end
    return masks;
  endfunction

  localparam logic [32 * 32 - 1:0] CRC32_STATE_MASKS = crc32_state_masks();
  localparam logic [32 * 64 - 1:0] CRC32_DATA_MASKS = crc32_data_masks();

  localparam logic [31:0] CRC32_INIT = 32'hffff_ffff;
  localparam logic [31:0] CRC32_XOR  = 32'hffff_ffff;

  // guard crc-16 t10-dif, 0x8bb7, byte 0 in [7:0], msb of each byte first
  function automatic logic [15:0] crc16_next64(input logic [15:0] crc, input logic [63:0] data);
    logic [15:0] c = crc;
    for (int b = 0; b < 8; b++)
      for (int i = 7; i >= 0; i--)
        c = (c << 1) ^ ((c[15] ^ data[8 * b + i]) ? 16'h8bb7 : 16'h0);
    return c;
  endfunction

  function automatic logic [7:0] byte_parity64(input logic [63:0] data);
    logic [7:0] p;
    for (int b = 0; b < 8; b++) p[b] = ^data[8 * b +: 8];
    return p;
  endfunction

endpackage
