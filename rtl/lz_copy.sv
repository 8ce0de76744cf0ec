module lz_copy
  import pi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        flush,
  input  logic        drop,

  input  logic        entry_valid,
  input  logic [69:0] entry,
  output logic        entry_pop,
  input  logic        room_ok,

  output logic        record_valid,
  output logic        record_end,
  output logic        record_poison,
  output logic [63:0] record_data,
  output logic        ended,

  input  logic        inject_valid,
  input  logic        inject_double,
  input  logic [10:0] inject_address,
  output logic        window_corrected,
  output logic        window_uncorrectable
);

  localparam logic [1:0] ENTRY_LITERAL = 2'd0;
  localparam logic [1:0] ENTRY_MATCH   = 2'd1;

  localparam logic [1:0] CHUNK_LITERAL = 2'd0;
  localparam logic [1:0] CHUNK_HISTORY = 2'd1;
  localparam logic [1:0] CHUNK_WINDOW  = 2'd2;
  localparam logic [1:0] CHUNK_END     = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  lanes;
    logic [7:0]  keep;
    logic        complete;
    logic [10:0] word;
    logic [7:0]  bank_odd;
    logic        use_even;
    logic        use_odd;
    logic [2:0]  rotate;
    logic [1:0]  slot_even;
    logic [1:0]  slot_odd;
    logic [7:0]  late;
    logic [7:0]  from_recent;
    logic [23:0] recent_sel;
    logic [63:0] data;
  } chunk_t;

  // Lane l of a match closer than 8 bytes takes recent byte fill - d + ((l - fill) mod d). A table
  // of fill and d - 1 for each lane replaces the chain of subtractions that the modulo needs.
  function automatic logic [8 * 64 * 3 - 1:0] recent_table();
    logic [8 * 64 * 3 - 1:0] table_bits;
    for (int l = 0; l < 8; l++)
      for (int fill = 0; fill < 8; fill++)
        for (int less = 0; less < 8; less++)
          table_bits[3 * (64 * l + 8 * fill + less) +: 3] =
            3'(fill - (less + 1) + ((l - fill + 8) % 8) % (less + 1));
    return table_bits;
  endfunction

  localparam logic [8 * 64 * 3 - 1:0] RECENT_TABLE = recent_table();

  // lane l of the result takes lane l - amount of the input
  function automatic logic [63:0] rotate_up(input logic [63:0] value, input logic [2:0] amount);
    logic [63:0] result = value;
    if (amount[0]) result = {result[55:0], result[63:56]};
    if (amount[1]) result = {result[47:0], result[63:48]};
    if (amount[2]) result = {result[31:0], result[63:32]};
    return result;
  endfunction

  function automatic logic [7:0] rotate_flags(input logic [7:0] value, input logic [2:0] amount);
    logic [7:0] result = value;
    if (amount[0]) result = {result[6:0], result[7]};
    if (amount[1]) result = {result[5:0], result[7:6]};
    if (amount[2]) result = {result[3:0], result[7:4]};
    return result;
  endfunction

  // current entry
  logic        held;
  logic [1:0]  held_kind;
  logic [3:0]  held_count;
  logic [63:0] held_data;
  logic [16:0] match_left;
  logic [13:0] distance_less;
  logic [13:0] distance_back8;

  logic [13:0] position;
  logic [3:0]  issued1, issued2;

  logic [3:0] count;
  logic       last, issue, match_last;
  assign count = held_kind == ENTRY_LITERAL ? held_count
               : held_kind == ENTRY_MATCH ? (match_last ? match_left[3:0] : 4'd8)
               : 4'd0;
  assign last      = held_kind != ENTRY_MATCH || match_last;
  assign issue     = held && room_ok;
  assign entry_pop = entry_valid && (!held || (issue && last));

  always_ff @(posedge clk) begin
    if (entry_pop) begin
      held_kind      <= entry[69:68];
      held_count     <= entry[67:64];
      held_data      <= entry[63:0];
      match_left     <= entry[30:14];
      match_last     <= entry[30:14] <= 17'd8;
      distance_less  <= entry[13:0];
      distance_back8 <= ~entry[13:0] + 14'd8;
    end else if (issue) begin
      match_left <= match_left - 17'd8;
      match_last <= match_left <= 17'd16;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held     <= 1'b0;
      position <= '0;
      issued1  <= '0;
      issued2  <= '0;
    end else if (flush || start) begin
      held     <= 1'b0;
      position <= '0;
      issued1  <= '0;
      issued2  <= '0;
    end else begin
      if (entry_pop) held <= 1'b1;
      else if (issue && last) held <= 1'b0;
      if (issue) position <= position + 14'(count);
      issued1 <= issue ? count : 4'd0;
      issued2 <= issued1;
    end
  end

  // chunk of up to eight bytes, as issued
  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  count;
    logic [13:0] position;
    logic [5:0]  source;
    logic [5:0]  distance;
    logic        literal;
    logic        from_history;
    logic [7:0]  missing;
    logic [63:0] data;
  } issue_t;

  issue_t      issued;
  logic [13:0] source;
  logic [9:0]  even_address;
  logic        from_history;

  assign source       = position + ~distance_less;
  assign even_address = 10'((position + distance_back8) >> 4);
  assign from_history = held_kind == ENTRY_MATCH && distance_less < 14'd64;

  always_comb begin
    issued.kind         = held_kind == ENTRY_LITERAL ? CHUNK_LITERAL
                        : held_kind != ENTRY_MATCH ? CHUNK_END
                        : from_history ? CHUNK_HISTORY : CHUNK_WINDOW;
    issued.count        = count;
    issued.position     = position;
    issued.source       = source[5:0];
    issued.distance     = distance_less[5:0];
    issued.literal      = held_kind == ENTRY_LITERAL;
    issued.from_history = from_history;
    // bytes still missing from the history when the decode stage reads it
    issued.missing      = 8'(distance_less[6:0]) + 8'd1 - 8'(issued1) - 8'(issued2);
    issued.data         = held_data;
  end

  // The lane fields are worked out one stage after the issue, from registers only. The decode
  // stage is the first to use any of them.
  issue_t      read_issue;
  chunk_t      chunk;
  logic [2:0]  fill, source_low, distance_low;
  logic [2:0]  source_word;
  logic [7:0]  active;
  logic [2:0]  lane_offset [8], lane_index [8];
  logic [7:0]  lanes, keep, bank_odd, late, from_recent;
  logic [23:0] recent_sel;
  logic        all_late, none_late;

  assign fill         = read_issue.position[2:0];
  assign source_low   = read_issue.source[2:0];
  assign source_word  = read_issue.source[5:3];
  assign distance_low = read_issue.distance[2:0] + 3'd1;
  assign all_late     = read_issue.missing[7] || read_issue.missing == 8'd0;
  assign none_late    = !all_late && read_issue.missing[6:3] != 4'd0;

  always_comb begin
    chunk.kind      = read_issue.kind;
    chunk.complete  = 4'(fill) + read_issue.count >= 4'd8;
    chunk.word      = read_issue.position[13:3];
    chunk.rotate    = read_issue.literal ? fill : distance_low;
    chunk.slot_even = source_word[2:1] + 2'(source_word[0]);
    chunk.slot_odd  = source_word[2:1];
    chunk.data      = read_issue.data;

    for (int l = 0; l < 8; l++) begin
      lane_offset[l] = 3'(l) - source_low;
      lane_index[l]  = 3'(l) - fill;
      lanes[l]       = 4'(lane_index[l]) < read_issue.count;
      keep[l]        = 3'(l) < fill;
      bank_odd[l]    = source_word[0] ^ (3'(l) < source_low);
      active[l]      = 4'(lane_offset[l]) < read_issue.count;
      late[l]        = read_issue.from_history
                       && (all_late || !none_late && lane_offset[l] >= read_issue.missing[2:0]);
      from_recent[l] = read_issue.from_history
                       && (read_issue.distance < 6'd8 || 6'(lane_index[l]) + 6'd7 >= read_issue.distance);
      recent_sel[3*l +: 3] = read_issue.distance < 6'd7
                             ? RECENT_TABLE[3 * (64 * l + 8 * fill + 32'(read_issue.distance[2:0])) +: 3]
                             : 3'(l) - distance_low;
    end
    chunk.lanes       = lanes;
    chunk.keep        = keep;
    chunk.bank_odd    = bank_odd;
    chunk.late        = late;
    chunk.from_recent = from_recent;
    chunk.recent_sel  = recent_sel;
    chunk.use_even    = |(active & ~bank_odd);
    chunk.use_odd     = |(active & bank_odd);
  end

  // window banks, even and odd words
  (* ram_style = "block" *)
  logic [71:0] even_bank [1024];
  (* ram_style = "block" *)
  logic [71:0] odd_bank [1024];
  logic [71:0] even_read, odd_read;
  logic        write_valid;
  logic [10:0] write_word;
  logic [71:0] write_code;

  always_ff @(posedge clk) begin
    even_read <= even_bank[even_address];
    odd_read  <= odd_bank[source[13:4]];
    if (write_valid && !write_word[0]) even_bank[write_word[10:1]] <= write_code;
    if (write_valid && write_word[0]) odd_bank[write_word[10:1]] <= write_code;
  end

  // pipeline
  // Each stage register carries the whole chunk and reads only its own fields.
  /* verilator lint_off UNUSEDSIGNAL */
  chunk_t decode_chunk, rotate_chunk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [71:0] raw_even, raw_odd;
  logic [63:0] fixed_even, fixed_odd;
  logic        bad_even, bad_odd;
  logic [63:0] far;
  logic [7:0]  far_poison;

  logic [63:0] history [8];
  logic [63:0] recent;

  secded_result_t even_result, odd_result;
  assign even_result = secded_decode(raw_even);
  assign odd_result  = secded_decode(raw_odd);

  // fields used lane by lane
  logic [7:0]  decode_bank_odd, rotate_bank_odd, rotate_late;
  logic [63:0] rotate_data;
  assign decode_bank_odd = decode_chunk.bank_odd;
  assign rotate_bank_odd = rotate_chunk.bank_odd;
  assign rotate_late     = rotate_chunk.late;
  assign rotate_data     = rotate_chunk.data;

  // assemble stage
  logic [1:0]  assemble_kind;
  logic [7:0]  assemble_lanes, assemble_keep, assemble_recent;
  logic        assemble_complete;
  logic [10:0] assemble_word;
  logic [23:0] assemble_sel;
  logic [15:0] assemble_code;

  // decode stage reads the history two cycles before use
  logic [63:0] history_even, history_odd, history_merge;
  assign history_even = history[{decode_chunk.slot_even, 1'b0}];
  assign history_odd  = history[{decode_chunk.slot_odd, 1'b1}];
  always_comb
    for (int k = 0; k < 8; k++)
      history_merge[8*k +: 8] = decode_bank_odd[k] ? history_odd[8*k +: 8] : history_even[8*k +: 8];

  // rotate stage
  logic [63:0] source_bytes;
  logic [7:0]  source_poison;
  always_comb
    for (int k = 0; k < 8; k++) begin
      if (rotate_chunk.kind == CHUNK_WINDOW)
        source_bytes[8*k +: 8] = rotate_bank_odd[k] ? fixed_odd[8*k +: 8] : fixed_even[8*k +: 8];
      else if (rotate_late[k])
        source_bytes[8*k +: 8] = recent[8*k +: 8];
      else
        source_bytes[8*k +: 8] = rotate_data[8*k +: 8];
      source_poison[k] = rotate_chunk.kind == CHUNK_WINDOW && (rotate_bank_odd[k] ? bad_odd : bad_even);
    end

  always_ff @(posedge clk) begin
    read_issue       <= issued;
    raw_even         <= even_read;
    raw_odd          <= odd_read;
    decode_chunk     <= chunk;
    fixed_even       <= even_result.word[63:0];
    fixed_odd        <= odd_result.word[63:0];
    bad_even         <= even_result.uncorrectable && decode_chunk.use_even;
    bad_odd          <= odd_result.uncorrectable && decode_chunk.use_odd;
    rotate_chunk     <= decode_chunk;
    if (decode_chunk.kind == CHUNK_HISTORY) rotate_chunk.data <= history_merge;
    assemble_kind     <= rotate_chunk.kind;
    assemble_lanes    <= rotate_chunk.lanes;
    assemble_keep     <= rotate_chunk.keep;
    assemble_recent   <= rotate_chunk.from_recent;
    assemble_complete <= rotate_chunk.complete;
    assemble_word     <= rotate_chunk.word;
    assemble_sel      <= rotate_chunk.recent_sel;
    assemble_code     <= rotate_chunk.data[15:0];
    far              <= rotate_up(source_bytes, rotate_chunk.rotate);
    far_poison       <= rotate_flags(source_poison, rotate_chunk.rotate) & rotate_chunk.lanes;
  end

  logic valid_read, valid_decode, valid_rotate, valid_assemble;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_read     <= 1'b0;
      valid_decode   <= 1'b0;
      valid_rotate   <= 1'b0;
      valid_assemble <= 1'b0;
    end else if (flush || start) begin
      valid_read     <= 1'b0;
      valid_decode   <= 1'b0;
      valid_rotate   <= 1'b0;
      valid_assemble <= 1'b0;
    end else begin
      valid_read     <= issue;
      valid_decode   <= valid_read;
      valid_rotate   <= valid_decode;
      valid_assemble <= valid_rotate;
    end
  end

  // ecc events, for the banks that the chunk uses, a cycle late to keep the decode short
  logic window_read;
  logic [1:0] corrected_banks, uncorrectable_banks;
  assign window_read = valid_decode && decode_chunk.kind == CHUNK_WINDOW;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      corrected_banks      <= '0;
      uncorrectable_banks  <= '0;
      window_corrected     <= 1'b0;
      window_uncorrectable <= 1'b0;
    end else begin
      corrected_banks      <= {window_read && decode_chunk.use_odd && odd_result.corrected,
                               window_read && decode_chunk.use_even && even_result.corrected};
      uncorrectable_banks  <= {window_read && decode_chunk.use_odd && odd_result.uncorrectable,
                               window_read && decode_chunk.use_even && even_result.uncorrectable};
      window_corrected     <= |corrected_banks;
      window_uncorrectable <= |uncorrectable_banks;
    end
  end

  // output word assembly, the single-cycle loop through the recent register
  logic [63:0] lane_bytes;
  logic [7:0]  lane_poison;
  logic        take, poison_here, poison_next;
  logic        dead, end_pending, word_poison, tainted;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_bytes[8*l +: 8] = assemble_recent[l] ? recent[8*assemble_sel[3*l +: 3] +: 8] : far[8*l +: 8];
      lane_poison[l] = !assemble_recent[l] && far_poison[l];
    end
    poison_here = |(lane_poison & ~assemble_keep);
    poison_next = |(lane_poison & assemble_keep);
  end

  assign take = valid_assemble && !dead && assemble_kind != CHUNK_END;

  // lanes below the fill point belong to the next word
  logic [2:0] slot_here, slot_next;
  assign slot_here = assemble_word[2:0];
  assign slot_next = slot_here + 3'd1;

  always_ff @(posedge clk)
    for (int l = 0; l < 8; l++)
      if (take && assemble_lanes[l]) begin
        recent[8*l +: 8] <= lane_bytes[8*l +: 8];
        for (int s = 0; s < 8; s++)
          if (3'(s) == (assemble_keep[l] ? slot_next : slot_here))
            history[s][8*l +: 8] <= lane_bytes[8*l +: 8];
      end

  // a poisoned sector is finished, with every word after the first poisoned one marked
  logic sector_last, poisoned;
  assign sector_last = assemble_word[8:0] == 9'h1ff;
  assign poisoned    = word_poison || poison_here || tainted;

  logic [10:0] record_word;
  always_ff @(posedge clk) begin
    if (take && assemble_complete) begin
      for (int l = 0; l < 8; l++)
        record_data[8*l +: 8] <= assemble_keep[l] ? recent[8*l +: 8] : lane_bytes[8*l +: 8];
      record_word <= assemble_word;
    end else if (end_pending) begin
      record_data <= {48'd0, DET_WINDOW_ECC, END_ECC};
    end else begin
      record_data <= {48'd0, assemble_code};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      record_valid  <= 1'b0;
      record_end    <= 1'b0;
      record_poison <= 1'b0;
      word_poison   <= 1'b0;
      tainted       <= 1'b0;
      dead          <= 1'b0;
      end_pending   <= 1'b0;
      ended         <= 1'b0;
    end else if (drop || start) begin
      record_valid  <= 1'b0;
      record_end    <= 1'b0;
      record_poison <= 1'b0;
      word_poison   <= 1'b0;
      tainted       <= 1'b0;
      dead          <= 1'b0;
      end_pending   <= 1'b0;
      ended         <= 1'b0;
    end else begin
      record_valid  <= 1'b0;
      record_end    <= 1'b0;
      record_poison <= 1'b0;
      if (flush) begin
        word_poison <= 1'b0;
        end_pending <= 1'b0;
      end else if (end_pending) begin
        record_valid <= 1'b1;
        record_end   <= 1'b1;
        end_pending  <= 1'b0;
        ended        <= 1'b1;
      end else if (valid_assemble && !dead && assemble_kind == CHUNK_END) begin
        record_valid <= 1'b1;
        record_end   <= 1'b1;
        dead         <= 1'b1;
        ended        <= 1'b1;
      end else if (take) begin
        if (assemble_complete) begin
          record_valid  <= 1'b1;
          record_poison <= poisoned;
          word_poison   <= poison_next;
          tainted       <= poisoned && !sector_last;
          if (poisoned && sector_last) begin
            dead        <= 1'b1;
            end_pending <= 1'b1;
          end
        end else begin
          word_poison <= word_poison || poison_here;
        end
      end
    end
  end

  // window write two cycles after the word completes
  logic        armed, armed_double, hit;
  logic [10:0] armed_address;
  logic [71:0] flip;
  assign hit  = armed && record_valid && !record_end && record_word == armed_address;
  assign flip = {70'd0, hit && armed_double, hit};

  always_ff @(posedge clk) begin
    write_word <= record_word;
    write_code <= secded_encode(record_data) ^ flip;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_valid <= 1'b0;
      armed       <= 1'b0;
    end else begin
      write_valid <= record_valid && !record_end;
      if (inject_valid) armed <= 1'b1;
      else if (hit) armed <= 1'b0;
    end
  end

  // injection request, aimed at one window word
  always_ff @(posedge clk)
    if (inject_valid) begin
      armed_double  <= inject_double;
      armed_address <= inject_address;
    end

endmodule
