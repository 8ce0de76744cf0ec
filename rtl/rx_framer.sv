module rx_framer (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic [31:0] link_word,
  input  logic [3:0]  frame_bits,
  output logic        fifo_wr_en,
  output logic [71:0] fifo_wr_data,
  output logic        fifo_commit,
  output logic        fifo_rewind,
  input  logic        fifo_full,
  output logic        crc_error,
  output logic        length_error,
  output logic        overflow,
  output logic        framing_fault
);

  localparam logic [4:0] BAD_IDLE_LIMIT = 5'd16;
  localparam logic [2:0] BAD_FRAME_LIMIT = 3'd4;
  localparam logic [4:0] OVERRUN_LIMIT = 5'd16;
  localparam logic [3:0] TRAINING_NIBBLE = 4'b0011;

  // input stage
  logic [31:0] word;
  logic        idle;
  logic        mixed;
  logic        active;
  logic        idle_pattern;

  // a training word is an idle word, because the asic sends them until it learns of the lock
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word <= '0;
      idle <= 1'b1;
      mixed <= 1'b0;
      idle_pattern <= 1'b1;
    end else begin
      word <= link_word;
      idle <= frame_bits == 4'b0000 || frame_bits == TRAINING_NIBBLE;
      mixed <= frame_bits != 4'b0000 && frame_bits != 4'b1111 && frame_bits != TRAINING_NIBBLE;
      idle_pattern <= link_word == pi_pkg::RX_IDLE_WORD;
    end

  assign active = !idle;

  // start on an idle word
  logic armed;

  always_ff @(posedge clk or posedge rst)
    if (rst) armed <= 1'b0;
    else armed <= run && (armed || idle);

  // frame position
  typedef enum logic [1:0] {HEADER, PAYLOAD, CHECK, BEYOND} phase_t;

  phase_t      phase;
  logic        in_frame;
  logic        second_half;
  logic [4:0]  overrun;
  logic [11:0] words_left;
  logic [31:0] low_half;
  logic        lane_error;
  logic        crc_match;
  logic [31:0] crc;
  logic        dropped;
  logic        checked;
  logic        frame_end;
  logic        length_good;

  assign checked = phase == HEADER || phase == PAYLOAD;
  assign frame_end = in_frame && idle;
  assign length_good = !lane_error && phase == BEYOND && !second_half;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase <= HEADER;
      in_frame <= 1'b0;
      second_half <= 1'b0;
      overrun <= '0;
      words_left <= '0;
      low_half <= '0;
      lane_error <= 1'b0;
      crc_match <= 1'b0;
    end else if (armed && active) begin
      second_half <= in_frame ? !second_half : 1'b1;
      if (!in_frame) begin
        in_frame <= 1'b1;
        lane_error <= mixed;
        crc_match <= 1'b0;
        low_half <= word;
        overrun <= '0;
      end else begin
        if (phase == BEYOND && overrun != OVERRUN_LIMIT) overrun <= overrun + 5'd1;
        if (mixed) lane_error <= 1'b1;
        if (!second_half) low_half <= word;
        if (phase == CHECK && second_half) crc_match <= (crc ^ pi_pkg::CRC32_XOR) == low_half && word == '0;

        if (second_half)
          case (phase)
            HEADER: begin
              words_left <= word[11:0];
              if (word[11:0] == '0) phase <= CHECK;
              else phase <= PAYLOAD;
            end
            PAYLOAD: begin
              words_left <= words_left - 12'd1;
              if (words_left == 12'd1) phase <= CHECK;
            end
            CHECK: phase <= BEYOND;
            default: lane_error <= 1'b1;
          endcase
        else if (phase == BEYOND)
          lane_error <= 1'b1;
      end
    end else if (frame_end) begin
      in_frame <= 1'b0;
      phase <= HEADER;
    end

  // the crc is updated once per frame word from terms registered on its two link
  // words, so that only one xor stage is left in its feedback
  logic [31:0] state_image;
  logic [31:0] low_image;
  logic [31:0] high_image;
  logic [31:0] state_term;
  logic [31:0] low_term;
  logic [31:0] high_term;
  logic        crc_due;

  always_comb
    for (int row = 0; row < 32; row++) begin
      state_image[row] = ^(crc & pi_pkg::CRC32_STATE_MASKS[32 * row +: 32]);
      low_image[row] = ^(word & pi_pkg::CRC32_DATA_MASKS[64 * row +: 32]);
      high_image[row] = ^(word & pi_pkg::CRC32_DATA_MASKS[64 * row + 32 +: 32]);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc <= pi_pkg::CRC32_INIT;
      state_term <= '0;
      low_term <= '0;
      high_term <= '0;
      crc_due <= 1'b0;
    end else begin
      crc_due <= armed && active && in_frame && second_half && checked;
      if (armed && active && !(in_frame && second_half)) low_term <= low_image;
      if (armed && active && in_frame && second_half) begin
        state_term <= state_image;
        high_term <= high_image;
      end
      if (frame_end) crc <= pi_pkg::CRC32_INIT;
      else if (crc_due) crc <= state_term ^ low_term ^ high_term;
    end

  // fifo write
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fifo_wr_en <= 1'b0;
      fifo_wr_data <= '0;
    end else begin
      fifo_wr_en <= armed && active && in_frame && second_half && checked && !dropped;
      fifo_wr_data <= {pi_pkg::byte_parity64({word, low_half}), word, low_half};
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) dropped <= 1'b0;
    else if (frame_end) dropped <= 1'b0;
    else if (fifo_wr_en && fifo_full) dropped <= 1'b1;

  // frame end and framing faults
  logic [2:0] bad_frames;
  logic [4:0] bad_idles;
  logic       frame_bad;
  logic       idle_bad;

  assign frame_bad = frame_end && (!length_good || !crc_match);
  assign idle_bad = armed && (mixed || (idle && !idle_pattern));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fifo_commit <= 1'b0;
      fifo_rewind <= 1'b0;
      length_error <= 1'b0;
      crc_error <= 1'b0;
      overflow <= 1'b0;
      framing_fault <= 1'b0;
      bad_frames <= '0;
      bad_idles <= '0;
    end else begin
      fifo_commit <= frame_end && length_good && crc_match && !dropped;
      fifo_rewind <= frame_end && !(length_good && crc_match && !dropped);
      length_error <= frame_end && !length_good;
      crc_error <= frame_end && length_good && !crc_match;
      overflow <= frame_end && length_good && crc_match && dropped;

      if (frame_bad) bad_frames <= bad_frames == BAD_FRAME_LIMIT ? bad_frames : bad_frames + 3'd1;
      else if (frame_end) bad_frames <= '0;

      if (idle_bad) bad_idles <= bad_idles == BAD_IDLE_LIMIT ? bad_idles : bad_idles + 5'd1;
      else if (armed && idle) bad_idles <= '0;

      framing_fault <= (frame_bad && bad_frames == BAD_FRAME_LIMIT - 3'd1)
                       || (idle_bad && bad_idles == BAD_IDLE_LIMIT - 5'd1)
                       || (armed && active && in_frame && phase == BEYOND && overrun == OVERRUN_LIMIT - 5'd1);
    end

endmodule
