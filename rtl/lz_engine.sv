module lz_engine
  import pi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         stage_valid,
  input  logic [71:0]  stage_data,
  input  logic [9:0]   stage_rd_ptr,
  output logic         stage_pop,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_type,
  input  extent_desc_t cmd_desc,
  input  logic         cmd_slot,
  input  logic [9:0]   cmd_pointer,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_kind,
  output logic [63:0]  out_data,
  output logic         out_poison,
  output extent_desc_t out_desc,
  output logic [7:0]   out_status,
  output logic [7:0]   out_detail,

  input  logic         inject_valid,
  input  logic         inject_double,
  input  logic [10:0]  inject_address,
  output logic         stage_corrected,
  output logic         stage_uncorrectable,
  output logic         window_corrected,
  output logic         window_uncorrectable
);

  typedef enum logic [2:0] {IDLE, EMIT_BEGIN, RUN, EMIT_ABORT, DRAIN} state_t;

  state_t       state;
  logic         alive;
  extent_desc_t running_desc, queued_desc;
  logic [1:0]   held_valid, held_abort, held_bound;
  logic [9:0]   held_ptr [2];

  logic start, flush, drop, retire;
  logic queue_room, room_ok;
  logic copy_ended, record_valid, out_empty;
  logic out_head_valid, out_head_end, out_head_poison;
  logic [63:0] out_head_data;
  logic [4:0]  out_level;
  logic        out_pop, direct, abort_end;

  // commands
  logic accept, open, boundary, abort;
  assign cmd_ready = alive && (cmd_type != CMD_OPEN || !held_valid[1]);
  assign accept    = cmd_valid && cmd_ready;
  assign open      = accept && cmd_type == CMD_OPEN;
  assign boundary  = accept && cmd_type == CMD_BOUNDARY;
  assign abort     = accept && cmd_type == CMD_ABORT;

  // A boundary belongs to the oldest held extent of its slot that has none yet, because the slot
  // of an extent that is still draining can already be open again.
  logic bound_first, bound_second;
  assign bound_first  = boundary && held_valid[0] && !held_bound[0] && running_desc.stash_slot == cmd_slot;
  assign bound_second = boundary && !bound_first && held_valid[1] && !held_bound[1]
                        && queued_desc.stash_slot == cmd_slot;

  // After any end the staged words are discarded only up to the pointer of the extent's own
  // boundary, so the queued extent starts on its first word whatever the timing of the command.
  logic at_boundary, run_pop, drain_pop;
  assign retire    = state == DRAIN && at_boundary;
  assign drain_pop = alive && state == DRAIN && held_bound[0] && stage_valid && !at_boundary;
  assign stage_pop = alive && run_pop || drain_pop;

  assign out_empty = out_level == 0 && !record_valid;
  assign start     = state == EMIT_BEGIN && out_ready && !held_abort[0] && !abort;
  assign drop      = state == RUN && abort && !copy_ended;
  assign flush     = drop || state == RUN && copy_ended;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
      unique case (state)
        IDLE:
          if (held_valid[0] && out_empty) state <= EMIT_BEGIN;
        EMIT_BEGIN:
          if (out_ready) state <= state_t'(held_abort[0] || abort ? EMIT_ABORT : RUN);
        RUN:
          if (drop) state <= EMIT_ABORT;
          else if (copy_ended) state <= DRAIN;
        EMIT_ABORT:
          if (out_ready && abort_end) state <= DRAIN;
        DRAIN:
          if (retire) state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // running and queued extents
  logic [1:0] valid_next, abort_next, bound_next;
  logic [9:0] first_ptr_next;

  always_comb begin
    valid_next     = held_valid;
    abort_next     = held_abort;
    bound_next     = held_bound;
    first_ptr_next = bound_first ? cmd_pointer : held_ptr[0];
    if (retire) begin
      valid_next     = {1'b0, held_valid[1] || open};
      abort_next     = {1'b0, held_valid[1] && (held_abort[1] || abort)};
      bound_next     = {1'b0, held_valid[1] && (held_bound[1] || bound_second)};
      first_ptr_next = bound_second ? cmd_pointer : held_ptr[1];
    end else begin
      if (open && !held_valid[0]) {valid_next[0], abort_next[0], bound_next[0]} = 3'b100;
      if (open && held_valid[0]) {valid_next[1], abort_next[1], bound_next[1]} = 3'b100;
      if (abort) abort_next = abort_next | held_valid;
      if (bound_first) bound_next[0] = 1'b1;
      if (bound_second) bound_next[1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      running_desc <= held_valid[1] ? queued_desc : cmd_desc;
    end else begin
      if (open && !held_valid[0]) running_desc <= cmd_desc;
      if (open && held_valid[0]) queued_desc <= cmd_desc;
      if (bound_second) held_ptr[1] <= cmd_pointer;
    end
    held_ptr[0] <= first_ptr_next;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held_valid <= '0;
      held_abort <= '0;
      held_bound <= '0;
    end else begin
      held_valid <= valid_next;
      held_abort <= abort_next;
      held_bound <= bound_next;
    end
  end

  // The boundary check is registered, so it is made a cycle ahead against the read pointer after
  // this cycle's pop, which the staging fifo must step by one the cycle after each pop. A pointer
  // more than a fifo depth ahead has already been passed and counts as reached.
  function automatic logic [1:0] reach_flags(input logic [9:0] pointer, input logic [9:0] read);
    logic [9:0] ahead;
    ahead = pointer - read;
    return {ahead <= 10'd1 || ahead > 10'd513, ahead == 10'd0 || ahead > 10'd512};
  endfunction

  logic [1:0] from_first, from_second, from_command, reach_next;
  assign from_first   = reach_flags(held_ptr[0], stage_rd_ptr);
  assign from_second  = reach_flags(held_ptr[1], stage_rd_ptr);
  assign from_command = reach_flags(cmd_pointer, stage_rd_ptr);
  assign reach_next   = retire ? (bound_second ? from_command : from_second)
                               : (bound_first ? from_command : from_first);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) at_boundary <= 1'b0;
    else at_boundary <= bound_next[0] && (stage_pop ? reach_next[1] : reach_next[0]);
  end

  // staging reader, parser, token queue and copy unit
  logic        word_valid, word_bad, word_pop, starved;
  logic [63:0] word_data;
  logic        parse_push, entry_valid, entry_pop;
  logic [69:0] parse_entry, entry;
  logic [4:0]  queue_level;
  logic        record_end, record_poison;
  logic [63:0] record_data;

  lz_stage reader (
    .clk              (clk),
    .rst              (rst),
    .declare          (state == EMIT_BEGIN && out_ready),
    .start            (start),
    .flush            (flush),
    .compressed_bytes (running_desc.compressed_bytes),
    .stage_valid      (stage_valid && state == RUN),
    .stage_data       (stage_data),
    .at_boundary      (at_boundary),
    .pop              (run_pop),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_bad         (word_bad),
    .word_pop         (word_pop),
    .starved          (starved),
    .corrected        (stage_corrected),
    .uncorrectable    (stage_uncorrectable)
  );

  lz_parse parser (
    .clk              (clk),
    .rst              (rst),
    .start            (start),
    .flush            (flush),
    .stored           (running_desc.stored),
    .sectors          (running_desc.sectors),
    .compressed_bytes (running_desc.compressed_bytes),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_bad         (word_bad),
    .word_pop         (word_pop),
    .starved          (starved),
    .queue_room       (queue_room),
    .push             (parse_push),
    .push_entry       (parse_entry)
  );

  lz_fifo #(.WIDTH(70), .DEPTH(16)) tokens (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .push       (parse_push),
    .push_data  (parse_entry),
    .pop        (entry_pop),
    .head_valid (entry_valid),
    .head_data  (entry),
    .level      (queue_level)
  );

  // The queue and output fifo levels are a cycle old, so each limit is one lower. Every chunk
  // in flight may complete a word, and a poisoned sector adds an end record.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_room <= 1'b0;
      room_ok    <= 1'b0;
    end else begin
      queue_room <= queue_level <= 5'd13;
      room_ok    <= out_level <= 5'd7;
    end
  end

  lz_copy copier (
    .clk                  (clk),
    .rst                  (rst),
    .start                (start),
    .flush                (flush),
    .drop                 (drop),
    .entry_valid          (entry_valid),
    .entry                (entry),
    .entry_pop            (entry_pop),
    .room_ok              (room_ok),
    .record_valid         (record_valid),
    .record_end           (record_end),
    .record_poison        (record_poison),
    .record_data          (record_data),
    .ended                (copy_ended),
    .inject_valid         (inject_valid),
    .inject_double        (inject_double),
    .inject_address       (inject_address),
    .window_corrected     (window_corrected),
    .window_uncorrectable (window_uncorrectable)
  );

  // output stream
  // Words queued before an abort leave ahead of its END, so a presented word is never withdrawn.
  // The END waits for the whole queue to empty, not only its head, because a word pushed in the
  // cycle of the abort reaches the head a cycle later and would otherwise follow the END.
  assign abort_end = state == EMIT_ABORT && out_level == 0;
  assign direct    = state == EMIT_BEGIN || abort_end;
  assign out_pop   = out_head_valid && out_ready && state != EMIT_BEGIN;

  lz_fifo #(.WIDTH(66), .DEPTH(16)) outputs (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push       (record_valid),
    .push_data  ({record_end, record_poison, record_data}),
    .pop        (out_pop),
    .head_valid (out_head_valid),
    .head_data  ({out_head_end, out_head_poison, out_head_data}),
    .level      (out_level)
  );

  assign out_valid  = alive && (direct || out_head_valid);
  assign out_kind   = state == EMIT_BEGIN ? 2'd1 : abort_end || out_head_end ? 2'd2 : 2'd0;
  assign out_data   = out_head_data;
  assign out_poison = !direct && out_head_valid && out_head_poison && !out_head_end;
  assign out_desc   = running_desc;
  assign out_status = abort_end ? END_ABORT : out_head_data[7:0];
  assign out_detail = abort_end ? DET_EPOCH : out_head_data[15:8];

endmodule
