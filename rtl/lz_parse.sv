module lz_parse
  import pi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        flush,
  input  logic        stored,
  input  logic [4:0]  sectors,
  input  logic [16:0] compressed_bytes,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_bad,
  output logic        word_pop,
  input  logic        starved,

  input  logic        queue_room,
  output logic        push,
  output logic [69:0] push_entry
);

  localparam logic [1:0] ENTRY_LITERAL = 2'd0;
  localparam logic [1:0] ENTRY_MATCH   = 2'd1;
  localparam logic [1:0] ENTRY_END     = 2'd2;

  // one-hot state
  localparam int OPEN        = 0;
  localparam int TOKEN       = 1;
  localparam int LIT_EXT     = 2;
  localparam int LIT_CHECK   = 3;
  localparam int LITERAL     = 4;
  localparam int DIST        = 5;
  localparam int MATCH_EXT   = 6;
  localparam int MATCH_CHECK = 7;
  localparam int LAST        = 8;
  localparam int STORED      = 9;
  localparam int STATES      = 10;

  function automatic logic [STATES-1:0] go(input int target);
    return STATES'(1) << target;
  endfunction

  function automatic logic [16:0] stop(input logic [7:0] detail, input logic [7:0] status);
    return {1'b1, detail, status};
  endfunction

  logic [STATES-1:0] state, state_next;
  logic        active;
  logic        stored_mode;
  logic [63:0] word0, word1, word2;
  logic        valid0, valid1, valid2, bad0, bad1, bad2;
  logic        lag;
  logic [2:0]  ptr;
  logic [2:0]  sum, kept, ptr_after_token;
  logic        shift, reach_next;
  logic [7:0]  lead0, lead1;
  logic        lead0_ok, lead1_ok, lead0_bad, lead1_bad;
  logic [3:0]  lit_idx;
  logic [16:0] left, room, produced, literal_left, length;
  logic        truncated;
  logic [3:0]  match_code;
  logic [13:0] distance;

  // A consumed head word leaves the window one cycle late, through the registered lag flag, so
  // the window registers never wait for this cycle's decisions. Meanwhile the view skips it.
  logic [63:0] head, next;
  logic        head_valid, next_valid, head_bad, next_bad;
  assign head       = lag ? word1 : word0;
  assign next       = lag ? word2 : word1;
  assign head_valid = lag ? valid1 : valid0;
  assign next_valid = lag ? valid2 : valid1;
  assign head_bad   = lag ? bad1 : bad0;
  assign next_bad   = lag ? bad2 : bad1;

  // byte window, with the next two stream bytes held in the lead registers
  logic [127:0] pair;
  logic [63:0]  shifted;
  logic [3:0]   literal;
  assign pair    = {next, head};
  assign shifted = 64'(pair >> {ptr, 3'b000});
  assign literal = lead0[7:4];

  // a literal chunk stops at the end of the head word
  logic       has_two, left_some, left_two, left_small, reach, short1, short2;
  logic [3:0] word_left, take;
  assign has_two    = lead0_ok && lead1_ok;
  assign ptr_after_token = ptr + 3'd1;
  assign short1     = !head_valid;
  assign short2     = !head_valid || ptr == 3'd7 && !next_valid;
  assign left_some  = |left;
  assign left_two   = |left[16:1];
  assign left_small = left[16:4] == 0;
  assign word_left  = 4'd8 - 4'(ptr);
  assign take       = !head_valid ? 4'd0 : reach ? word_left : 4'(literal_left[2:0]);

  // literal length clipped to the stream, for a token and after its extension
  logic        token_clipped, check_clipped;
  logic [3:0]  token_literal;
  logic [16:0] check_literal;
  assign token_clipped = left_small && literal >= left[3:0];
  assign token_literal = token_clipped ? left[3:0] - 4'd1 : literal;
  assign check_clipped = length > left;
  assign check_literal = check_clipped ? left : length;

  // bytes consumed and produced depend on registers only, because a fault ends the stream anyway
  logic [3:0]  consume;
  logic [16:0] produce;
  always_comb begin
    consume = 4'd0;
    produce = 17'd0;
    if (queue_room)
      unique case (1'b1)
        state[TOKEN]:
          if (left_some && room != 0 && lead0_ok) consume = 4'd1;
        state[LIT_EXT], state[MATCH_EXT]:
          if (!length[16] && left_some && lead0_ok) consume = 4'd1;
        state[LITERAL], state[STORED]: begin
          consume = take;
          produce = 17'(take);
        end
        state[DIST]:
          if (left_two && has_two) begin
            consume = 4'd2;
            if (match_code != 4'd15) produce = 17'(match_code) + 17'd4;
          end
        state[MATCH_CHECK]:
          produce = length;
        default: ;
      endcase
  end

  // token step
  logic [16:0] literal_next, length_next;
  logic        truncated_next;
  logic [3:0]  code_next;
  logic [13:0] distance_next;
  logic        emit, finish;
  logic [69:0] entry;
  logic [15:0] end_code;
  logic        range_check, range_over, range_fault, end_now;

  // The token step assumes that every check passes. A fault raises finish, and the end record
  // that follows in the next cycle replaces the entry of the deciding cycle, so the checks stay
  // off the path of the state, the counters and the entries.
  always_comb begin
    state_next     = state;
    literal_next   = literal_left;
    truncated_next = truncated;
    length_next    = length;
    code_next      = match_code;
    distance_next  = distance;
    emit           = 1'b0;

    if (queue_room)
      unique case (1'b1)
        state[OPEN]:
          state_next = stored_mode ? go(STORED) : go(TOKEN);

        state[TOKEN]:
          if (lead0_ok) begin
            code_next = lead0[3:0];
            if (literal == 4'd15) begin
              length_next = 17'd15;
              state_next  = go(LIT_EXT);
            end else if (literal != 4'd0) begin
              truncated_next = token_clipped;
              literal_next   = 17'(token_literal);
              state_next     = go(LITERAL);
            end else state_next = left == 17'd1 ? go(LAST) : go(DIST);
          end

        state[LIT_EXT], state[MATCH_EXT]:
          if (lead0_ok) begin
            length_next = length + 17'(lead0);
            if (lead0 != 8'd255) state_next = state[LIT_EXT] ? go(LIT_CHECK) : go(MATCH_CHECK);
          end

        state[LIT_CHECK]: begin
          truncated_next = check_clipped;
          literal_next   = check_literal;
          state_next     = go(LITERAL);
        end

        state[LITERAL], state[STORED]:
          if (head_valid) begin
            emit         = 1'b1;
            literal_next = literal_left - 17'(take);
            if (state[LITERAL] && literal_left == 17'(take))
              state_next = left == 17'(take) && !truncated ? go(LAST) : go(DIST);
          end

        state[DIST]:
          if (has_two) begin
            distance_next = {lead1[5:0], lead0};
            length_next   = 17'd19;
            if (match_code == 4'd15) state_next = go(MATCH_EXT);
            else begin
              emit       = 1'b1;
              state_next = go(TOKEN);
            end
          end

        state[MATCH_CHECK]: begin
          emit       = 1'b1;
          state_next = go(TOKEN);
        end

        default: ;
      endcase

    if (range_fault || end_now) state_next = '0;
  end

  // faults and ends, in the order of the specification within each state
  always_comb begin
    finish   = 1'b0;
    end_code = 16'd0;

    if (queue_room)
      unique case (1'b1)
        state[OPEN]:
          if (stored_mode && left != room) {finish, end_code} = stop(DET_STORED_LENGTH, END_DECODE);

        state[TOKEN]:
          if (!left_some) {finish, end_code} = room == 0 ? stop(DET_NONE, END_OK) : stop(DET_SHORT, END_DECODE);
          else if (room == 0) {finish, end_code} = stop(DET_TRAILING, END_DECODE);
          else if (lead0_ok) begin
            if (lead0_bad) {finish, end_code} = stop(DET_STAGING_ECC, END_ECC);
            else if (literal != 4'd15 && literal != 4'd0 && room[16:4] == 0 && literal > room[3:0])
              {finish, end_code} = stop(DET_LITERAL_OVER, END_DECODE);
          end else if (starved && short1) {finish, end_code} = stop(DET_TRUNCATED, END_DECODE);

        state[LIT_EXT], state[MATCH_EXT]:
          if (length[16]) {finish, end_code} = stop(DET_LENGTH_EXT, END_DECODE);
          else if (!left_some) {finish, end_code} = stop(DET_TRUNCATED, END_DECODE);
          else if (lead0_ok) begin
            if (lead0_bad) {finish, end_code} = stop(DET_STAGING_ECC, END_ECC);
          end else if (starved && short1) {finish, end_code} = stop(DET_TRUNCATED, END_DECODE);

        state[LIT_CHECK]:
          if (length[16]) {finish, end_code} = stop(DET_LENGTH_EXT, END_DECODE);
          else if (length > room) {finish, end_code} = stop(DET_LITERAL_OVER, END_DECODE);

        state[LITERAL], state[STORED]:
          if (!left_some) {finish, end_code} = state[STORED] ? stop(DET_NONE, END_OK) : stop(DET_TRUNCATED, END_DECODE);
          else if (head_valid) begin
            if (head_bad) {finish, end_code} = stop(DET_STAGING_ECC, END_ECC);
          end else if (starved && short1) {finish, end_code} = stop(DET_TRUNCATED, END_DECODE);

        state[DIST]:
          if (!left_two) {finish, end_code} = stop(DET_TRUNCATED, END_DECODE);
          else if (has_two) begin
            if (lead0_bad || lead1_bad) {finish, end_code} = stop(DET_STAGING_ECC, END_ECC);
            else if (lead1[7:6] != 2'd0) {finish, end_code} = stop(DET_RESERVED_DIST, END_DECODE);
            else if (match_code != 4'd15 && room[16:5] == 0 && 5'(match_code) + 5'd4 > room[4:0])
              {finish, end_code} = stop(DET_MATCH_OVER, END_DECODE);
          end else if (starved && short2) {finish, end_code} = stop(DET_TRUNCATED, END_DECODE);

        state[MATCH_CHECK]:
          if (length[16]) {finish, end_code} = stop(DET_LENGTH_EXT, END_DECODE);
          else if (length > room) {finish, end_code} = stop(DET_MATCH_OVER, END_DECODE);

        state[LAST]:
          if (match_code != 0) {finish, end_code} = stop(DET_TRUNCATED, END_DECODE);
          else {finish, end_code} = room == 0 ? stop(DET_NONE, END_OK) : stop(DET_SHORT, END_DECODE);

        default: ;
      endcase
  end

  always_comb
    unique case (1'b1)
      state[DIST]:        entry = {ENTRY_MATCH, 4'd0, 33'd0, 17'(match_code) + 17'd4, lead1[5:0], lead0};
      state[MATCH_CHECK]: entry = {ENTRY_MATCH, 4'd0, 33'd0, length, distance};
      default:            entry = {ENTRY_LITERAL, take, shifted};
    endcase

  // The end of the stream, and the distance range compared on registered values, take effect in
  // the next cycle and replace whatever the deciding cycle pushed, which can only belong to the
  // token that ended. Nothing of a later token is pushed before them, so stream order holds.
  assign range_fault = range_check && range_over;

  logic [69:0] entry_held;
  logic [15:0] end_held;
  logic        push_held;
  always_ff @(posedge clk) begin
    entry_held <= entry;
    end_held   <= end_code;
    range_over <= 17'({lead1[5:0], lead0}) >= produced;
  end

  logic going;
  assign going = !flush && !start && !range_fault && !end_now;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      push_held   <= 1'b0;
      end_now     <= 1'b0;
      range_check <= 1'b0;
    end else begin
      push_held   <= going && emit;
      end_now     <= going && finish;
      range_check <= going && queue_room && state[DIST] && left_two && has_two
                     && !lead0_bad && !lead1_bad && lead1[7:6] == 2'd0;
    end
  end

  assign push       = push_held || range_fault || end_now;
  assign push_entry = range_fault ? {ENTRY_END, 4'd0, 48'd0, DET_DIST_RANGE, END_DECODE}
                    : end_now ? {ENTRY_END, 4'd0, 48'd0, end_held} : entry_held;

  // lead bytes for the next cycle, taken at the offset that this cycle consumes
  logic [15:0] lead_next, literal_end;
  logic        lead0_late, lead1_late;
  logic [3:0]  lit_idx_next;
  assign literal_end = 16'(pair >> {lit_idx, 3'b000});
  assign lead0_late  = shift;
  assign lead1_late  = shift || sum == 3'd7;

  always_comb begin
    lead_next = shifted[15:0];
    if (consume != 0)
      unique case (1'b1)
        state[TOKEN], state[LIT_EXT], state[MATCH_EXT]: lead_next = shifted[23:8];
        state[DIST]:                                     lead_next = shifted[31:16];
        state[LITERAL], state[STORED]:                   lead_next = reach ? next[15:0] : literal_end;
        default: ;
      endcase
  end

  // Whether the literal runs to the end of the head word is kept in a register, because it
  // steers the shift, the bytes taken and the count produced in the same cycle. A clipped
  // length reaches a point when both lengths it is clipped from do.
  logic [3:0] token_word_left;
  assign token_word_left = 4'd8 - 4'(ptr_after_token);
  always_comb
    unique case (1'b1)
      state[OPEN]:      reach_next = stored_mode;
      state[TOKEN]:     reach_next = literal >= token_word_left && (!left_small || left[3:0] > token_word_left);
      state[LIT_CHECK]: reach_next = (|length[16:4] || length[3:0] >= word_left) && (!left_small || left[3:0] >= word_left);
      state[LITERAL]:   reach_next = !(queue_room && head_valid) ? reach
                                   : |literal_left[16:4] || 5'(literal_left[3:0]) + 5'(ptr) >= 5'd16;
      default:          reach_next = reach;
    endcase

  // end of a short literal in the byte pair, ptr plus the low bits of the literal length,
  // with the clipped and the full length added side by side
  always_comb
    unique case (1'b1)
      state[TOKEN]:     lit_idx_next = 4'(ptr_after_token) + 4'(token_literal[2:0]);
      state[LIT_CHECK]: lit_idx_next = 4'(ptr) + 4'(check_literal[2:0]);
      default:          lit_idx_next = {1'b0, lit_idx[2:0]};
    endcase

  always_ff @(posedge clk) begin
    {lead1, lead0} <= lead_next;
    lead0_bad      <= lead0_late ? next_bad : head_bad;
    lead1_bad      <= lead1_late ? next_bad : head_bad;
    lit_idx        <= lit_idx_next;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lead0_ok <= 1'b0;
      lead1_ok <= 1'b0;
    end else if (flush || start) begin
      lead0_ok <= 1'b0;
      lead1_ok <= 1'b0;
    end else begin
      lead0_ok <= lead0_late ? next_valid : head_valid;
      lead1_ok <= lead1_late ? next_valid : head_valid;
    end
  end

  // window of three staged words, refilled from registers only
  assign sum      = ptr + consume[2:0];
  assign shift    = (state[TOKEN] || state[LIT_EXT] || state[MATCH_EXT]) && consume[0] && ptr == 3'd7
                    || (state[LITERAL] || state[STORED]) && queue_room && head_valid && reach
                    || state[DIST] && consume[1] && ptr[2:1] == 2'b11;
  assign kept     = lag ? {1'b0, valid2, valid1} : {valid2, valid1, valid0};
  assign word_pop = word_valid && active && (lag || !valid2);

  always_ff @(posedge clk) begin
    if (word_pop && !kept[0]) {bad0, word0} <= {word_bad, word_data};
    else if (lag) {bad0, word0} <= {bad1, word1};
    if (word_pop && kept[0] && !kept[1]) {bad1, word1} <= {word_bad, word_data};
    else if (lag) {bad1, word1} <= {bad2, word2};
    if (word_pop && kept[1]) {bad2, word2} <= {word_bad, word_data};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= '0;
      active       <= 1'b0;
      stored_mode  <= 1'b0;
      lag          <= 1'b0;
      reach        <= 1'b0;
      {valid2, valid1, valid0} <= '0;
      ptr          <= '0;
      left         <= '0;
      room         <= '0;
      produced     <= '0;
      literal_left <= '0;
      truncated    <= 1'b0;
      length       <= '0;
      match_code   <= '0;
      distance     <= '0;
    end else if (flush) begin
      state  <= '0;
      active <= 1'b0;
      lag    <= 1'b0;
      {valid2, valid1, valid0} <= '0;
      ptr   <= '0;
    end else if (start) begin
      state        <= go(OPEN);
      active       <= 1'b1;
      stored_mode  <= stored;
      lag          <= 1'b0;
      {valid2, valid1, valid0} <= '0;
      ptr          <= '0;
      left         <= compressed_bytes;
      room         <= {sectors, 12'd0};
      produced     <= '0;
      literal_left <= '0;
    end else begin
      state        <= state_next;
      active       <= |state_next;
      reach        <= reach_next;
      ptr          <= sum;
      left         <= left - 17'(consume);
      room         <= room - produce;
      produced     <= produced + produce;
      literal_left <= literal_next;
      truncated    <= truncated_next;
      length       <= length_next;
      match_code   <= code_next;
      distance     <= distance_next;
      lag          <= shift;
      {valid2, valid1, valid0} <= kept | (word_pop ? ~kept & (kept + 3'd1) : 3'd0);
    end
  end

endmodule
