module sector_checker
  import pi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_kind,
  input  logic [63:0]  in_data,
  input  logic         in_poison,
  /* verilator lint_off UNUSEDSIGNAL */
  input  extent_desc_t in_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   in_status,
  input  logic [7:0]   in_detail,

  output logic         stash_rd,
  output logic [4:0]   stash_addr,
  input  logic [71:0]  stash_data,

  output logic         lane_wr_en,
  input  logic         lane_full,
  output logic [71:0]  lane_wr_data,
  output logic [1:0]   lane_wr_type,
  output logic         lane_wr_slot,

  output logic         stash_corrected,
  output logic         stash_uncorrectable
);

  localparam logic [1:0] KIND_WORD  = 2'd0;
  localparam logic [1:0] KIND_BEGIN = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  localparam int QUEUE_DEPTH = 3;

  // guard matrices
  // The guard update is linear over GF(2) with a zero initial value, so
  // crc16_next64(c, d) = crc16_next64(c, 0) ^ crc16_next64(0, d). Each
  // column is that function applied to one unit vector.
  function automatic logic [16*64-1:0] guard_data_rows();
    logic [16*64-1:0] rows;
    logic [15:0] column;
    rows = '0;
    for (int i = 0; i < 64; i++) begin
      column = crc16_next64(16'h0000, 64'd1 << i);
      for (int j = 0; j < 16; j++) rows[64 * j + i] = column[j];
    end
    return rows;
  endfunction

  function automatic logic [16*16-1:0] guard_state_rows();
    logic [16*16-1:0] rows;
    logic [15:0] column;
    rows = '0;
    for (int i = 0; i < 16; i++) begin
      column = crc16_next64(16'd1 << i, 64'd0);
      for (int j = 0; j < 16; j++) rows[16 * j + i] = column[j];
    end
    return rows;
  endfunction

  localparam logic [16*64-1:0] GUARD_DATA_ROWS  = guard_data_rows();
  localparam logic [16*16-1:0] GUARD_STATE_ROWS = guard_state_rows();

  function automatic logic [15:0] guard_data_term(input logic [63:0] data);
    logic [15:0] term;
    for (int j = 0; j < 16; j++) term[j] = ^(data & GUARD_DATA_ROWS[64 * j +: 64]);
    return term;
  endfunction

  function automatic logic [15:0] guard_state_term(input logic [15:0] state);
    logic [15:0] term;
    for (int j = 0; j < 16; j++) term[j] = ^(state & GUARD_STATE_ROWS[16 * j +: 16]);
    return term;
  endfunction

  logic        accept;
  logic        accept_push;
  logic        accept_word;
  logic        accept_last;

  logic [15:0] tag;
  logic [7:0]  epoch;
  app_check_t  app_check;
  logic        slot;
  logic [31:0] reftag;
  logic [8:0]  word_index;
  logic [3:0]  sector_index;
  logic        poisoned;

  logic        word_valid;
  logic        word_valid_next;
  logic [1:0]  word_type;
  logic        word_slot;
  logic        word_first;
  logic        word_last;
  logic [63:0] word_data;

  logic        term_valid;
  logic        term_first;
  logic [15:0] term;
  logic [15:0] guard;

  logic        stash_returned;
  logic        stash_loaded;
  logic [71:0] stash_raw;
  secded_result_t stash_decoded;
  logic [63:0] stored_field;
  logic        stored_uncorrectable;

  logic        trailer_busy;
  logic        busy_next;
  logic        pi_pending;
  logic        status_pending;
  logic        trailer_room;
  logic        load_pi;
  logic        load_status;
  logic [7:0]  sector_status;

  logic [71:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_type [QUEUE_DEPTH];
  logic        queue_slot [QUEUE_DEPTH];
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic [71:0] push_code;
  logic        pop;

  // input acceptance
  assign accept      = in_valid && in_ready;
  assign accept_push = accept && (in_kind == KIND_WORD || in_kind == KIND_END);
  assign accept_word = accept && in_kind == KIND_WORD;
  assign accept_last = accept_word && word_index == 9'(SECTOR_WORDS - 1);

  // extent and sector context
  always_ff @(posedge clk)
    if (accept && in_kind == KIND_BEGIN) begin
      tag <= in_desc.tag;
      epoch <= in_desc.epoch;
      app_check <= in_desc.app_check;
      reftag <= in_desc.start_lba[31:0];
    end else if (load_status) begin
      reftag <= reftag + 32'd1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot <= 1'b0;
      word_index <= '0;
      sector_index <= '0;
      poisoned <= 1'b0;
    end else if (accept && (in_kind == KIND_BEGIN || in_kind == KIND_END)) begin
      if (in_kind == KIND_BEGIN) slot <= in_desc.stash_slot;
      word_index <= '0;
      sector_index <= '0;
      poisoned <= 1'b0;
    end else if (accept_word) begin
      word_index <= word_index + 9'd1;
      if (in_poison) poisoned <= 1'b1;
    end else if (load_status) begin
      sector_index <= sector_index + 4'd1;
      poisoned <= 1'b0;
    end

  // word stage
  // Trailer words enter the same stage as data while the input is stalled,
  // so every lane word takes one path through the encoder.
  always_ff @(posedge clk)
    if (load_pi) word_data <= stored_field;
    else if (load_status) word_data <= {8'h00, epoch, guard, tag, 4'h0, sector_index, sector_status};
    else if (accept && in_kind == KIND_END) word_data <= {8'h00, epoch, 16'h0000, tag, in_detail, in_status};
    else if (accept) word_data <= in_data;

  always_ff @(posedge clk)
    if (word_valid_next) word_slot <= slot;

  assign word_valid_next = accept_push || load_pi || load_status;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_valid <= 1'b0;
      word_type <= LW_DATA;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= word_valid_next;
      if (load_pi) word_type <= LW_PI;
      else if (load_status) word_type <= LW_STATUS;
      else word_type <= in_kind == KIND_END ? LW_END : LW_DATA;
      word_first <= word_index == '0;
      word_last <= accept_last;
    end

  // guard data term
  always_ff @(posedge clk)
    term <= guard_data_term(word_data);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
    end else begin
      term_valid <= word_valid && word_type == LW_DATA;
      term_first <= word_first;
    end

  // guard state loop
  always_ff @(posedge clk)
    if (term_valid) guard <= term_first ? term : guard_state_term(guard) ^ term;

  // stash read at the last word of a sector
  assign stash_rd   = word_valid && word_type == LW_DATA && word_last;
  assign stash_addr = {slot, sector_index};

  always_ff @(posedge clk)
    if (stash_returned) stash_raw <= stash_data;

  assign stash_decoded = secded_decode(stash_raw);

  always_ff @(posedge clk)
    if (stash_loaded) begin
      stored_field <= stash_decoded.word[63:0];
      stored_uncorrectable <= stash_decoded.uncorrectable;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stash_returned <= 1'b0;
      stash_loaded <= 1'b0;
      stash_corrected <= 1'b0;
      stash_uncorrectable <= 1'b0;
    end else begin
      stash_returned <= stash_rd;
      stash_loaded <= stash_returned;
      stash_corrected <= stash_loaded && stash_decoded.corrected;
      stash_uncorrectable <= stash_loaded && stash_decoded.uncorrectable;
    end

  // trailer
  // The guard is final one cycle before the decoded stash field arrives.
  // The trailer waits for a free queue entry without counting a pop, to
  // keep lane_full out of the word stage enables.
  assign trailer_room = 32'(queue_count) + 32'(word_valid) < QUEUE_DEPTH;
  assign load_pi      = pi_pending && trailer_room;
  assign load_status  = status_pending && trailer_room;
  assign busy_next    = accept_last || (trailer_busy && !load_status);

  always_ff @(posedge clk)
    if (pi_pending) begin
      sector_status <= '0;
      sector_status[ST_GUARD] <= stored_field[63:48] != guard;
      sector_status[ST_REFTAG] <= stored_field[31:0] != reftag;
      sector_status[ST_ECC] <= poisoned || stored_uncorrectable;
      // a table error fails every sector, because a configured volume must never pass unchecked
      sector_status[ST_APP_TAG] <= app_check.state == APP_TABLE_ERROR
                                   || (app_check.state == APP_CHECKED
                                       && ((stored_field[47:32] ^ app_check.tag) & app_check.mask) != '0);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trailer_busy <= 1'b0;
      pi_pending <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      trailer_busy <= busy_next;
      if (stash_loaded) pi_pending <= 1'b1;
      else if (load_pi) pi_pending <= 1'b0;
      if (load_pi) status_pending <= 1'b1;
      else if (load_status) status_pending <= 1'b0;
    end

  // lane word queue
  assign push_code = secded_encode(word_data);
  assign pop = queue_count != '0 && !lane_full;
  assign queue_count_next = queue_count + 2'(word_valid) - 2'(pop);

  always_ff @(posedge clk)
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if (word_valid && 32'(queue_count) - 32'(pop) == i) begin
        queue_data[i] <= push_code;
        queue_slot[i] <= word_slot;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue_data[i] <= queue_data[(i + 1) % QUEUE_DEPTH];
        queue_slot[i] <= queue_slot[(i + 1) % QUEUE_DEPTH];
      end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) queue_type[i] <= LW_DATA;
    end else begin
      queue_count <= queue_count_next;
      for (int i = 0; i < QUEUE_DEPTH; i++)
        if (word_valid && 32'(queue_count) - 32'(pop) == i) queue_type[i] <= word_type;
        else if (pop && i < QUEUE_DEPTH - 1) queue_type[i] <= queue_type[(i + 1) % QUEUE_DEPTH];
    end

  // Ready is a register so that no path runs from lane_full to the engine.
  // It reserves a queue entry for the word stage and one for a word accepted
  // in the next cycle, assuming no pop.
  always_ff @(posedge clk or posedge rst)
    if (rst) in_ready <= 1'b0;
    else in_ready <= !busy_next && 32'(queue_count_next) + 32'(word_valid_next) < QUEUE_DEPTH;

  // lane fifo write
  assign lane_wr_en   = pop;
  assign lane_wr_data = queue_data[0];
  assign lane_wr_type = queue_type[0];
  assign lane_wr_slot = queue_slot[0];

endmodule
