module dispatcher
  import pi_pkg::*;
#(
  parameter int WRITE_SETTLE  = 10,
  parameter int NOTICE_SETTLE = 16,
  parameter int QUIET_CYCLES  = 8
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         epoch_rst,

  input  logic         ff_valid,
  input  logic [63:0]  ff_data,
  input  logic         ff_parity_error,
  output logic         ff_pop,

  input  logic         locked,
  input  logic         clock_present,
  input  logic         ev_crc_error,
  input  logic         ev_length_error,
  input  logic         ev_overflow,
  input  logic         ev_framing_lost,

  output logic         stage_wr_en   [LANES],
  output logic [63:0]  stage_wr_data [LANES],
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         stage_full    [LANES],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]   stage_wr_ptr  [LANES],
  input  logic [9:0]   stage_used    [LANES],
  output logic         stash_wr_en   [LANES],
  output logic [4:0]   stash_addr    [LANES],
  output logic [63:0]  stash_data    [LANES],
  output logic         cmd_valid     [LANES],
  input  logic         cmd_ready     [LANES],
  output logic [1:0]   cmd_type      [LANES],
  output extent_desc_t cmd_desc      [LANES],
  output logic         cmd_slot      [LANES],
  output logic [9:0]   cmd_pointer   [LANES],
  input  logic         lane_in_reset [LANES],

  output logic         abort_end_valid,
  input  logic         abort_end_ready,
  output logic [2:0]   abort_end_lane,
  output logic [15:0]  abort_end_tag,
  output logic [7:0]   abort_end_epoch,
  output logic         abort_end_first,
  output logic         announce_valid,
  input  logic         announce_ready,
  output logic [7:0]   announce_epoch,
  output logic         restart_active,
  output logic         credit_valid,
  input  logic         credit_ready,
  output logic [2:0]   credit_count,
  output logic [15:0]  credit_tag    [4],
  output logic [7:0]   credit_frames [4],
  output logic [7:0]   credit_epoch,
  output logic [7:0]   current_epoch,

  input  logic         end_notice_valid,
  input  logic [2:0]   end_notice_lane,
  input  logic [15:0]  end_notice_tag,

  output logic         lookup_valid,
  output logic [15:0]  lookup_volume,
  output logic [2:0]   lookup_lane,
  output logic         lookup_slot,

  output logic         ev_frame_accepted,
  output logic         ev_stale_frame,
  output logic         ev_unknown_tag,
  output logic         ev_sequence_error,
  output logic         ev_beyond_credit,
  output logic         ev_protocol_violation,
  output logic         ev_new_epoch,
  output logic         ev_resync,
  output logic [7:0]   epoch
);

  localparam int ENTRIES = EXTENT_SLOTS;
  localparam int BATCH = 4;

  typedef logic [ENTRIES-1:0] entry_set_t;

  localparam entry_set_t ODD_ENTRIES = 12'b1010_1010_1010;

  // the one-hot picks are written as one reduction for each bit, which maps to a tree rather than a chain
  function automatic entry_set_t lowest_set(input entry_set_t set);
    entry_set_t first;
    for (int e = 0; e < ENTRIES; e++) first[e] = set[e] && (set & entry_set_t'((1 << e) - 1)) == '0;
    return first;
  endfunction

  function automatic logic [3:0] lowest(input entry_set_t set);
    logic [3:0] index;
    index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--)
      if (set[e]) index = 4'(e);
    return index;
  endfunction

  // registered inputs. lock_lost and relocked compare an input with its register, so they are flops as well.
  logic [9:0]  used_q         [LANES];
  logic [9:0]  pointer_q      [LANES];
  logic        lane_reset_q   [LANES];
  logic        lane_reset_was [LANES];
  logic        locked_q;
  logic        present_q;
  logic        lock_lost;
  logic        relocked;
  logic        link_loss_q;
  logic        notice_q;
  logic [2:0]  notice_lane_q;
  logic [15:0] notice_tag_q;
  logic [LANES-1:0] lane_resets;

  always_comb
    for (int l = 0; l < LANES; l++) lane_resets[l] = lane_reset_q[l];

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      for (int l = 0; l < LANES; l++) begin
        used_q[l] <= '0;
        pointer_q[l] <= '0;
        lane_reset_q[l] <= 1'b1;
        lane_reset_was[l] <= 1'b1;
      end
      locked_q <= 1'b0;
      present_q <= 1'b0;
      lock_lost <= 1'b0;
      relocked <= 1'b0;
      link_loss_q <= 1'b0;
      notice_q <= 1'b0;
      notice_lane_q <= '0;
      notice_tag_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        used_q[l] <= stage_used[l];
        pointer_q[l] <= stage_wr_ptr[l];
        lane_reset_q[l] <= lane_in_reset[l];
        lane_reset_was[l] <= lane_reset_q[l];
      end
      locked_q <= locked;
      present_q <= clock_present;
      lock_lost <= (locked_q && !locked) || (present_q && !clock_present);
      relocked <= locked && !locked_q;
      link_loss_q <= ev_crc_error || ev_length_error || ev_overflow || ev_framing_lost;
      notice_q <= end_notice_valid;
      notice_lane_q <= end_notice_lane;
      notice_tag_q <= end_notice_tag;
    end

  // frame fifo words, taken through a slice so that ff_pop is a flop
  logic        frame_valid;
  logic        frame_ready;
  logic [63:0] frame_word;
  logic        frame_parity;

  register_slice #(.WIDTH(65)) u_frame_slice (
    .clk(core_clk), .rst(core_rst), .flush(1'b0),
    .in_valid(ff_valid), .in_ready(ff_pop), .in_data({ff_parity_error, ff_data}),
    .out_valid(frame_valid), .out_ready(frame_ready), .out_data({frame_parity, frame_word})
  );

  // extent table, entry 2 * lane + slot
  logic        valid         [ENTRIES];
  logic        closed        [ENTRIES];
  logic        lost          [ENTRIES];
  logic        last_arrived  [ENTRIES];
  logic        open_due      [ENTRIES];
  logic        pi_done       [ENTRIES];
  logic        boundary_due  [ENTRIES];
  logic        boundary_held [ENTRIES];
  logic        boundary_sent [ENTRIES];
  logic        ended         [ENTRIES];
  logic        abort_sent    [ENTRIES];
  logic [4:1]  credit_level  [ENTRIES];
  logic [15:0] tag           [ENTRIES];
  logic [7:0]  entry_epoch   [ENTRIES];
  logic [9:0]  boundary_pointer [ENTRIES];
  logic        order         [LANES];

  entry_set_t  c_alloc_set;
  logic        c_alloc_lost;

  // the same as valid, not closed and not lost, kept as a register of the next state
  entry_set_t  accepting_set;

  entry_set_t  open_pending_set;
  entry_set_t  boundary_ready_set;

  entry_set_t  valid_set;
  entry_set_t  needs_set;

  always_comb
    for (int e = 0; e < ENTRIES; e++) begin
      valid_set[e] = valid[e];
      // a frame may carry fewer than 128 words, so an extent needs grants until its last frame
      needs_set[e] = accepting_set[e] && !last_arrived[e];
    end

  // the running extent of a lane, one cycle late, which every user of it allows for
  logic older_slot [LANES];

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      for (int l = 0; l < LANES; l++) older_slot[l] <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++)
        if (valid[2 * l] && valid[2 * l + 1]) older_slot[l] <= order[l];
        else older_slot[l] <= !valid[2 * l];
    end

  // epoch state, cleared by a hard reset only
  logic [7:0] active_epoch;
  logic [7:0] expected_seq;
  logic [7:0] expected_after;
  logic       awaiting_announce;
  logic       restart_wait;

  logic [5:0] trigger_parts;
  logic trigger_q;
  logic epoch_pending;
  logic apply_epoch;
  logic refresh;
  logic hold;
  logic seq_step;
  logic restart_ack;
  logic announce_offer;
  logic announce_accept;
  logic announce_taken;

  assign announce_taken = announce_offer && announce_accept;

  // another event before the announce keeps the epoch, so it never runs more than one ahead of the ASIC.
  // After a hard reset the epoch stays put until the ASIC acknowledges the restart.
  always_ff @(posedge core_clk or posedge epoch_rst)
    if (epoch_rst) begin
      active_epoch <= '0;
      expected_seq <= '0;
      expected_after <= 8'd1;
      awaiting_announce <= 1'b0;
      restart_wait <= 1'b1;
      restart_active <= 1'b1;
      epoch <= '0;
      current_epoch <= '0;
    end else begin
      if (restart_ack) restart_wait <= 1'b0;
      restart_active <= restart_wait;
      epoch <= active_epoch;
      current_epoch <= active_epoch;
      if (announce_taken) begin
        awaiting_announce <= 1'b0;
      end else if (apply_epoch && !awaiting_announce && !restart_wait) begin
        active_epoch <= active_epoch + 8'd1;
        expected_seq <= '0;
        expected_after <= 8'd1;
        awaiting_announce <= 1'b1;
      end else if (seq_step) begin
        expected_seq <= expected_seq + 8'd1;
        expected_after <= expected_after + 8'd1;
      end
    end

  // epoch triggers. The parser holds from the second word after a triggering word until the new epoch
  // is in place, and the word decided in between is a payload word of the triggering frame. Behind a
  // header with no payload, or a damaged last payload word, the parser also holds in that cycle, so that
  // the header behind it waits for the epoch change and the sequence step it may cause. That hold is
  // taken from the word's flops and not from the trigger decode, which keeps the decode out of the hold.
  logic [5:0] trigger_parser;
  logic reset_pending;
  logic trigger_low;
  logic trigger_high;
  logic frame_edge;

  // the trigger terms in groups of four inputs, shared by every user of them
  assign trigger_q = |trigger_parts;
  assign trigger_low = |trigger_parts[3:0];
  assign trigger_high = trigger_parts[4] || trigger_parts[5] || link_loss_q || lock_lost;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      reset_pending <= 1'b1;
      trigger_parts <= '0;
      epoch_pending <= 1'b0;
      apply_epoch <= 1'b0;
      refresh <= 1'b0;
      hold <= 1'b0;
      ev_new_epoch <= 1'b0;
    end else begin
      reset_pending <= 1'b0;
      trigger_parts <= trigger_parser;
      epoch_pending <= trigger_low || trigger_high || reset_pending;
      apply_epoch <= epoch_pending;
      refresh <= apply_epoch;
      hold <= trigger_low || trigger_high || reset_pending || epoch_pending || apply_epoch || frame_edge;
      ev_new_epoch <= apply_epoch && !awaiting_announce && !announce_taken && !restart_wait;
    end

  // lane selection for the next open, in three register stages. An allocation still in c counts as taken.
  // The last stage takes each choice ready encoded from the stage before, so no encoder follows a choice.
  logic [LANES-1:0] lane_empty;
  logic [LANES-1:0] lane_single;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] free_slot;
  logic [LANES-1:0] first_empty;
  logic [LANES-1:0] first_single;
  logic [LANES-1:0] first_free;
  logic [LANES-1:0] slot_q;
  logic [3:0]       empty_entry;
  logic [3:0]       single_entry;
  logic [3:0]       free_entry;
  logic             found_empty;
  logic             found_single;
  logic             found_free;
  logic             candidate_found;
  logic [3:0]       candidate_entry;
  entry_set_t       candidate_set;
  logic [LANES-1:0] candidate_lanes;
  logic             candidate_lost;

  function automatic logic [LANES-1:0] first_lane(input logic [LANES-1:0] lanes);
    logic [LANES-1:0] first;
    for (int l = 0; l < LANES; l++) first[l] = lanes[l] && (lanes & LANES'((1 << l) - 1)) == '0;
    return first;
  endfunction

  function automatic logic [3:0] first_entry(input logic [LANES-1:0] lanes, input logic [LANES-1:0] slots);
    logic [3:0] entry;
    entry = '0;
    for (int l = LANES - 1; l >= 0; l--)
      if (lanes[l]) entry = {3'(l), slots[l]};
    return entry;
  endfunction

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      lane_empty <= '0;
      lane_single <= '0;
      lane_free <= '0;
      free_slot <= '0;
      first_empty <= '0;
      first_single <= '0;
      first_free <= '0;
      slot_q <= '0;
      empty_entry <= '0;
      single_entry <= '0;
      free_entry <= '0;
      found_empty <= 1'b0;
      found_single <= 1'b0;
      found_free <= 1'b0;
      candidate_found <= 1'b0;
      candidate_entry <= '0;
      candidate_set <= '0;
      candidate_lanes <= '0;
      candidate_lost <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic taken0;
        logic taken1;
        logic usable;
        taken0 = valid[2 * l] || c_alloc_set[2 * l];
        taken1 = valid[2 * l + 1] || c_alloc_set[2 * l + 1];
        usable = !lane_reset_q[l] && !(valid[2 * l] && lost[2 * l]) && !(valid[2 * l + 1] && lost[2 * l + 1])
                 && !((c_alloc_set[2 * l] || c_alloc_set[2 * l + 1]) && c_alloc_lost);
        lane_empty[l] <= usable && !taken0 && !taken1;
        lane_single[l] <= usable && (taken0 != taken1);
        lane_free[l] <= !taken0 || !taken1;
        free_slot[l] <= taken0;
      end

      first_empty <= first_lane(lane_empty);
      first_single <= first_lane(lane_single);
      first_free <= first_lane(lane_free);
      empty_entry <= first_entry(lane_empty, '0);
      single_entry <= first_entry(lane_single, free_slot);
      free_entry <= first_entry(lane_free, free_slot);
      found_empty <= |lane_empty;
      found_single <= |lane_single;
      found_free <= |lane_free;
      slot_q <= free_slot;

      candidate_found <= found_free;
      candidate_lost <= !found_empty && !found_single;
      for (int l = 0; l < LANES; l++) begin
        logic chosen;
        logic slot;
        if (found_empty) begin
          chosen = first_empty[l];
          slot = 1'b0;
        end else if (found_single) begin
          chosen = first_single[l];
          slot = slot_q[l];
        end else begin
          chosen = first_free[l];
          slot = slot_q[l];
        end
        candidate_set[2 * l] <= chosen && !slot;
        candidate_set[2 * l + 1] <= chosen && slot;
        candidate_lanes[l] <= chosen;
      end
      candidate_entry <= found_empty ? empty_entry : found_single ? single_entry : free_entry;
    end

  // lost mode: after a corrupt header or a lock loss the frame boundaries are unknown, so words
  // are dropped until the frame FIFO has stayed empty long enough for its commit pointer to settle.
  // The word that arrives in the last quiet cycle is already taken as a header. Lost mode ends
  // while the link is still down, so an old frame at the port after the frame FIFO reset is
  // counted as stale. No frame is in flight at a relock, so the word count starts afresh there.
  logic       lost_mode;
  logic       enter_lost;
  logic       dropping;
  logic [3:0] quiet_count;
  logic       quiet_done;

  assign dropping = lost_mode && !quiet_done;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      lost_mode <= 1'b0;
      quiet_count <= '0;
      quiet_done <= 1'b0;
    end else begin
      if (!lost_mode || frame_valid) quiet_count <= '0;
      else if (!quiet_done) quiet_count <= quiet_count + 4'd1;
      quiet_done <= lost_mode && !frame_valid
                    && (quiet_count == 4'(QUIET_CYCLES - 1) || quiet_count == 4'(QUIET_CYCLES));
      if (enter_lost) lost_mode <= 1'b1;
      else if (quiet_done) lost_mode <= 1'b0;
    end

  // frame word pipeline: a takes the fifo word, b decides, c updates the table
  logic        a_valid;
  logic        a_header;
  logic        a_last;
  logic        a_parity;
  logic [63:0] a_word;
  logic        a_data_count;
  logic        a_open_count;
  logic [5:0]  a_class;
  logic [11:0] remaining;
  logic        remaining_zero;
  logic        remaining_one;

  logic        b_valid;
  logic        b_live;
  logic        b_header;
  logic        b_last;
  logic        b_parity;
  logic        b_bad_header;
  logic        b_payload_ok;
  logic        b_payload_end;
  logic [63:0] b_word;
  entry_set_t  b_hit;
  logic [5:0]  b_class;
  logic        b_epoch_ok;
  logic        b_seq_ok;
  logic        b_resync_ok;
  logic        b_descriptor_ok;
  logic        b_open_candidate;
  logic        b_violation_class;

  logic [4:0]  frame_sectors;
  logic [15:0] frame_tag;
  logic        allocate;

  logic move;
  logic restart_count;

  assign frame_ready = !hold;
  assign move = !hold && frame_valid;
  assign restart_count = dropping || enter_lost || relocked;

  // header classes that do not depend on the epoch: data, data with a bad count, open, any other
  // current-epoch header that is a violation, resync, and any header that is neither resync nor damaged
  localparam int CLASS_DATA = 0, CLASS_DATA_BAD = 1, CLASS_OPEN = 2, CLASS_OTHER = 3, CLASS_RESYNC = 4,
                 CLASS_PLAIN = 5;

  // the count tests are taken as the word enters a, spelt out for 1 to 128 and 3 to 18 so that no
  // comparator carry chain is built, and the class is formed from them in a
  function automatic logic data_count_test(input logic [11:0] count);
    return count[11:8] == 4'd0 && (count[7] ? count[6:0] == 7'd0 : count[6:0] != 7'd0);
  endfunction

  function automatic logic open_count_test(input logic [11:0] count);
    return count[11:5] == 7'd0 && (count[4] ? count[3:0] <= 4'd2 : count[3:0] >= 4'd3);
  endfunction

  function automatic logic [5:0] header_class(input logic [3:0] kind, input logic data_count_ok,
                                              input logic open_count_ok, input logic not_header);
    logic [5:0]  class_bits;
    class_bits[CLASS_DATA] = kind == RX_DATA && data_count_ok;
    class_bits[CLASS_DATA_BAD] = kind == RX_DATA && !data_count_ok;
    class_bits[CLASS_OPEN] = kind == RX_OPEN && open_count_ok;
    class_bits[CLASS_OTHER] = kind != RX_DATA && kind != RX_RESYNC && !(kind == RX_OPEN && open_count_ok);
    class_bits[CLASS_RESYNC] = kind == RX_RESYNC;
    class_bits[CLASS_PLAIN] = kind != RX_RESYNC;
    return not_header ? 6'd0 : class_bits;
  endfunction

  // word 1 of an open, checked in parts: the fields alone and the low half of the length as the word
  // enters a, and the sector count against the header as it enters b
  logic a_descriptor_zero;
  logic a_descriptor_sectors;
  logic a_length_low_zero;

  assign a_class = header_class(a_word[63:60], a_data_count, a_open_count, a_parity || !a_header);

  // tag matches of the word in a. The tag of an allocation is written a cycle after the decision, so the
  // two words that enter a meanwhile are also matched against frame_tag, and a_fix marks the entry whose
  // match they take. A protection field always follows the descriptor word, so no header is decided in
  // the cycle after an allocation and frame_tag holds.
  entry_set_t a_hit_low;
  entry_set_t a_hit_high;
  entry_set_t a_fix;
  entry_set_t a_hit_fixed;
  logic       a_frame_match;

  // epoch and sequence compares of the word in a, a cycle before it moves to b. A word that entered a
  // in the cycle before takes the compares made as it entered, with the sequence step of that cycle
  // picking the expected number or the one after. A word that waited in a through a hold takes the
  // compares of a_word made in the last cycle of the hold, when the epoch state no longer moves
  logic       a_moved;
  logic       a_epoch_ok;
  logic       a_seq_now;
  logic       a_seq_after;
  logic       a_seq_stepped;
  logic       a_epoch_again;
  logic       a_seq_again;

  always_comb
    for (int e = 0; e < ENTRIES; e++) a_hit_fixed[e] = a_fix[e] ? a_frame_match : a_hit_low[e] && a_hit_high[e];

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      a_valid <= 1'b0;
      a_header <= 1'b0;
      a_last <= 1'b0;
      a_parity <= 1'b0;
      a_word <= '0;
      a_data_count <= 1'b0;
      a_open_count <= 1'b0;
      a_descriptor_zero <= 1'b0;
      a_descriptor_sectors <= 1'b0;
      a_length_low_zero <= 1'b0;
      a_hit_low <= '0;
      a_hit_high <= '0;
      a_fix <= '0;
      a_frame_match <= 1'b0;
      a_moved <= 1'b0;
      a_epoch_ok <= 1'b0;
      a_seq_now <= 1'b0;
      a_seq_after <= 1'b0;
      a_seq_stepped <= 1'b0;
      a_epoch_again <= 1'b0;
      a_seq_again <= 1'b0;
      remaining <= '0;
      remaining_zero <= 1'b1;
      remaining_one <= 1'b0;
    end else begin
      if (enter_lost) a_valid <= 1'b0;
      else if (!hold) a_valid <= frame_valid && !dropping;
      if (move) begin
        a_word <= frame_word;
        a_parity <= frame_parity;
        a_data_count <= data_count_test(frame_word[43:32]);
        a_open_count <= open_count_test(frame_word[43:32]);
        a_header <= remaining_zero;
        a_last <= remaining_zero ? frame_word[43:32] == 12'd0 : remaining_one;
        a_descriptor_zero <= frame_word[31:17] == 15'd0 && frame_word[39:37] == 3'd0 && frame_word[47:41] == 7'd0;
        a_descriptor_sectors <= frame_word[36:32] != 5'd0 && frame_word[36:32] <= 5'(MAX_SECTORS);
        a_length_low_zero <= frame_word[15:0] == 16'd0;
        a_frame_match <= frame_word[31:16] == frame_tag;
        a_epoch_ok <= frame_word[51:44] == active_epoch && !restart_wait;
        a_seq_now <= frame_word[59:52] == expected_seq;
        a_seq_after <= frame_word[59:52] == expected_after;
        a_seq_stepped <= seq_step;
      end
      a_moved <= move;
      a_epoch_again <= a_word[51:44] == active_epoch && !restart_wait;
      a_seq_again <= a_word[59:52] == expected_seq;
      if (move)
        for (int e = 0; e < ENTRIES; e++) begin
          a_hit_low[e] <= frame_word[23:16] == tag[e][7:0];
          a_hit_high[e] <= frame_word[31:24] == tag[e][15:8];
          a_fix[e] <= (allocate && candidate_set[e]) || c_alloc_set[e];
        end
      if (restart_count) begin
        remaining <= '0;
        remaining_zero <= 1'b1;
        remaining_one <= 1'b0;
      end else if (move) begin
        remaining <= remaining_zero ? frame_word[43:32] : remaining - 12'd1;
        remaining_zero <= remaining_zero ? frame_word[43:32] == 12'd0 : remaining_one;
        remaining_one <= remaining_zero ? frame_word[43:32] == 12'd1 : remaining == 12'd2;
      end
    end

  assign frame_edge = b_live && b_last && (b_header || b_parity);

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      b_live <= 1'b0;
    end else begin
      // b_live says the word in b is decided this cycle, worked out a cycle ahead
      b_live <= (hold ? b_valid : a_valid) && !(b_live && b_bad_header) && !frame_edge
                && !(trigger_low || trigger_high || reset_pending || epoch_pending || apply_epoch);
    end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      b_valid <= 1'b0;
    end else begin
      if (enter_lost) b_valid <= 1'b0;
      else if (!hold) b_valid <= a_valid;
    end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      b_header <= 1'b0;
      b_last <= 1'b0;
      b_parity <= 1'b0;
      b_bad_header <= 1'b0;
      b_payload_ok <= 1'b0;
      b_payload_end <= 1'b0;
      b_word <= '0;
      b_hit <= '0;
      b_descriptor_ok <= 1'b0;
    end else if (!hold) begin
      b_header <= a_header;
      b_last <= a_last;
      b_parity <= a_parity;
      b_bad_header <= a_header && a_parity;
      b_payload_ok <= !a_header && !a_parity;
      b_payload_end <= !a_header && (a_last || a_parity);
      b_word <= a_word;
      b_hit <= a_hit_fixed;
      // a length of 1 to 65,536 with bits 31:17 clear is bit 16 alone or a nonzero low half
      b_descriptor_ok <= a_descriptor_zero && a_descriptor_sectors && a_word[36:32] == frame_sectors
                         && (a_word[16] ? a_length_low_zero : !a_length_low_zero);
    end

  // the epoch checks of the word that moves into b, or of the word held in b after an epoch change
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      b_class <= '0;
      b_epoch_ok <= 1'b0;
      b_seq_ok <= 1'b0;
      b_resync_ok <= 1'b0;
    end else if (!hold) begin
      b_class <= a_class;
      b_epoch_ok <= a_moved ? a_epoch_ok : a_epoch_again;
      b_seq_ok <= a_moved ? (a_seq_stepped ? a_seq_after : a_seq_now) : a_seq_again;
      b_resync_ok <= a_word[0] || !restart_wait;
    end else if (refresh) begin
      b_epoch_ok <= b_word[51:44] == active_epoch && !restart_wait;
      b_seq_ok <= b_word[59:52] == expected_seq;
      b_resync_ok <= b_word[0] || !restart_wait;
    end

  // class bits joined with the candidate of the lane selection, which shows candidate_found a cycle later
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      b_open_candidate <= 1'b0;
      b_violation_class <= 1'b0;
    end else begin
      b_open_candidate <= (hold ? b_class[CLASS_OPEN] : a_class[CLASS_OPEN]) && found_free;
      b_violation_class <= (hold ? b_class[CLASS_OTHER] : a_class[CLASS_OTHER])
                           || ((hold ? b_class[CLASS_OPEN] : a_class[CLASS_OPEN]) && !found_free);
    end

  // tag matches of the word in b next cycle, joined with the table as it will be then
  entry_set_t hit_next;
  entry_set_t present_hits;
  entry_set_t open_hits;
  entry_set_t credit_hits;

  always_comb
    for (int e = 0; e < ENTRIES; e++) hit_next[e] = hold ? b_hit[e] : a_hit_fixed[e];

  // decisions. Every joined tag match is a register, so a decision is one or two LUT levels deep.
  logic header_cycle;
  logic payload_cycle;
  logic b_last_flag;

  assign header_cycle = b_live && b_header;
  assign payload_cycle = b_live && !b_header;
  assign b_last_flag = b_word[0];

  logic        frame_open;
  logic        index_zero;
  logic        index_one;
  logic        index_pi;
  logic [3:0]  pi_index;
  logic        frame_slot;
  entry_set_t  frame_entry_set;
  logic [63:0] frame_lba;

  logic [LANES-1:0] frame_lanes;
  logic [LANES-1:0] frame_lanes_now;
  logic             frame_slot_now;
  entry_set_t       frame_entry_set_now;

  // the allocation of an open, registered for the frame registers, the tag and the descriptor
  logic             c_write;
  logic [3:0]       c_entry;
  logic [LANES-1:0] c_lanes;

  assign frame_lanes_now = c_write ? c_lanes : frame_lanes;
  assign frame_slot_now = c_write ? c_entry[0] : frame_slot;
  assign frame_entry_set_now = c_write ? c_alloc_set : frame_entry_set;
  logic [LANES-1:0] data_lanes;
  logic [LANES-1:0] credit_lanes;

  logic data_candidate;
  logic open_candidate;
  logic header_data;
  logic header_stale;
  logic header_resync;
  logic header_sequence;
  logic header_violation;
  logic header_unknown;
  logic header_beyond;
  logic header_open;
  logic open_word;
  logic open_rejected;
  logic open_complete;

  always_comb
    for (int l = 0; l < LANES; l++) credit_lanes[l] = credit_hits[2 * l] || credit_hits[2 * l + 1];

  // the tag of a current-epoch header is open in at most one entry, since an OPEN of an open tag is refused
  always_comb begin
    data_candidate = b_live && b_class[CLASS_DATA] && b_epoch_ok && b_seq_ok;
    open_candidate = b_live && b_open_candidate && b_epoch_ok && b_seq_ok;
    header_stale = b_live && ((b_class[CLASS_PLAIN] && !b_epoch_ok) || (b_class[CLASS_RESYNC] && !b_resync_ok));
    header_resync = b_live && b_class[CLASS_RESYNC] && b_resync_ok;
    restart_ack = header_resync;
    header_sequence = b_live && b_class[CLASS_PLAIN] && b_epoch_ok && !b_seq_ok;
    header_open = open_candidate && !(|present_hits);
    header_data = data_candidate && |credit_hits;
    header_unknown = data_candidate && !(|open_hits);
    header_beyond = b_live && b_epoch_ok && b_seq_ok
                    && (b_class[CLASS_DATA_BAD] || (b_class[CLASS_DATA] && |(open_hits & ~credit_hits)));
    header_violation = b_live && b_epoch_ok && b_seq_ok
                       && (b_violation_class || (b_class[CLASS_OPEN] && |present_hits));
    seq_step = b_live && b_epoch_ok && b_seq_ok && b_class[CLASS_PLAIN];
    enter_lost = lock_lost || (b_live && b_bad_header);
  end

  assign open_word = b_live && b_payload_ok && frame_open;
  assign allocate = open_word && index_one && b_descriptor_ok && candidate_found;
  assign open_rejected = open_word && index_one && !(b_descriptor_ok && candidate_found);
  assign open_complete = open_word && b_last && index_pi;

  assign trigger_parser = {b_live && b_parity, header_resync, header_sequence, header_violation, header_beyond,
                           open_rejected};

  // frames are written to staging whole, so a lane stays busy until its pointer has followed the last word.
  // data_lanes is the lane of the DATA frame being written, and a lane reset drops the rest of that frame.
  logic       frame_on      [LANES];
  logic [3:0] write_settle  [LANES];
  logic       settling      [LANES];
  logic       lane_busy     [LANES];

  always_comb
    for (int l = 0; l < LANES; l++) lane_busy[l] = frame_on[l] || settling[l];

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      frame_open <= 1'b0;
      index_zero <= 1'b0;
      index_one <= 1'b0;
      index_pi <= 1'b0;
      pi_index <= '0;
      frame_slot <= 1'b0;
      frame_entry_set <= '0;
      frame_lanes <= '0;
      data_lanes <= '0;
      frame_tag <= '0;
      frame_lba <= '0;
      frame_sectors <= '0;
      for (int l = 0; l < LANES; l++) begin
        frame_on[l] <= 1'b0;
        write_settle[l] <= '0;
        settling[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LANES; l++)
        if (settling[l]) begin
          write_settle[l] <= write_settle[l] - 4'd1;
          settling[l] <= write_settle[l] != 4'd1;
        end
      if (header_cycle) begin
        index_zero <= 1'b1;
        index_one <= 1'b0;
        index_pi <= 1'b0;
        pi_index <= '0;
        frame_tag <= b_word[31:16];
        frame_sectors <= b_word[36:32] - 5'd2;
        frame_open <= header_open;
        if (data_candidate) frame_slot <= |(credit_hits & ODD_ENTRIES);
        for (int l = 0; l < LANES; l++) begin
          data_lanes[l] <= data_candidate && credit_lanes[l];
          if (data_candidate) frame_lanes[l] <= credit_lanes[l];
          if (data_candidate && credit_lanes[l]) frame_on[l] <= 1'b1;
        end
      end else if (payload_cycle) begin
        index_zero <= 1'b0;
        index_one <= index_zero;
        index_pi <= index_pi || index_one;
        if (index_pi) pi_index <= pi_index + 4'd1;
        if (index_zero) frame_lba <= b_word;
        if (b_parity || open_rejected) frame_open <= 1'b0;
        if (b_parity) data_lanes <= '0;
      end
      for (int l = 0; l < LANES; l++)
        if (b_live && b_payload_end && data_lanes[l]) begin
          frame_on[l] <= 1'b0;
          write_settle[l] <= 4'(WRITE_SETTLE);
          settling[l] <= 1'b1;
        end
      // the allocation reaches the frame registers a cycle late, and frame_lanes_now and the other _now
      // values stand in for them in that cycle
      if (c_write) begin
        frame_slot <= c_entry[0];
        frame_entry_set <= c_alloc_set;
        frame_lanes <= c_lanes;
      end
      // an open still being read belongs to the old epoch, and a lock loss ends every frame
      if (apply_epoch) frame_open <= 1'b0;

      // a lane reset drops the rest of a frame to that lane, or its tail would start the fresh staging fifo.
      // a header cycle has set data_lanes for the next frame, which stays.
      for (int l = 0; l < LANES; l++)
        if (lane_reset_q[l] && !header_cycle) data_lanes[l] <= 1'b0;
      for (int l = 0; l < LANES; l++)
        if (data_lanes[l] && lane_reset_q[l]) begin
          frame_on[l] <= 1'b0;
          write_settle[l] <= 4'(WRITE_SETTLE);
          settling[l] <= 1'b1;
        end
      if (enter_lost) begin
        frame_open <= 1'b0;
        data_lanes <= '0;
        for (int l = 0; l < LANES; l++) begin
          if (frame_lanes_now[l] && frame_on[l]) begin
            write_settle[l] <= 4'(WRITE_SETTLE);
            settling[l] <= 1'b1;
          end
          frame_on[l] <= 1'b0;
        end
      end
    end

  // table controls, one cycle after the decision
  entry_set_t c_arrive;
  entry_set_t c_complete_set;
  logic       c_arrive_last;
  logic [7:0] c_alloc_epoch;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      c_arrive <= '0;
      c_alloc_set <= '0;
      c_complete_set <= '0;
      c_arrive_last <= 1'b0;
      c_alloc_lost <= 1'b0;
      c_alloc_epoch <= '0;
    end else begin
      c_arrive <= data_candidate ? credit_hits : '0;
      c_arrive_last <= b_last_flag;
      c_alloc_lost <= candidate_lost || |(candidate_lanes & lane_resets);
      c_alloc_epoch <= active_epoch;
      for (int e = 0; e < ENTRIES; e++) begin
        c_alloc_set[e] <= allocate && candidate_set[e];
        c_complete_set[e] <= open_complete && frame_entry_set_now[e];
      end
    end

  // staging and stash writes, with a data register for each lane so that no flop drives two lanes
  logic        stage_we      [LANES];
  logic        stash_we      [LANES];
  logic [63:0] write_data    [LANES];
  logic [4:0]  stash_address [LANES];

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      for (int l = 0; l < LANES; l++) begin
        stage_we[l] <= 1'b0;
        stash_we[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        stage_we[l] <= b_live && b_payload_ok && data_lanes[l] && !lane_reset_q[l];
        stash_we[l] <= open_word && index_pi && frame_lanes_now[l] && !lane_reset_q[l];
      end
    end

  always_ff @(posedge core_clk)
    for (int l = 0; l < LANES; l++)
      if (payload_cycle && frame_lanes_now[l]) begin
        write_data[l] <= b_word;
        stash_address[l] <= {frame_slot_now, pi_index};
      end

  always_comb
    for (int l = 0; l < LANES; l++) begin
      stage_wr_en[l] = stage_we[l];
      stage_wr_data[l] = write_data[l];
      stash_wr_en[l] = stash_we[l];
      stash_addr[l] = stash_address[l];
      stash_data[l] = write_data[l];
    end

  // descriptors wait here until their open command leaves. The write follows the allocation by a cycle,
  // from registers loaded every cycle, so the decision drives one enable only.
  logic [110:0] descriptor_ram [16];
  logic [110:0] open_descriptor;
  logic [110:0] c_descriptor;

  always_ff @(posedge core_clk) begin
    c_descriptor <= {frame_tag, active_epoch, frame_lba, b_word[36:32], b_word[16:0], b_word[40]};
    c_entry <= candidate_entry;
    c_lanes <= candidate_lanes;
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) c_write <= 1'b0;
    else c_write <= allocate;

  always_ff @(posedge core_clk)
    if (c_write) descriptor_ram[c_entry] <= c_descriptor;

  // lookup of the volume of every open that is taken, a cycle after the table write, so that it adds
  // nothing to the open decision
  logic [15:0] c_volume;

  always_ff @(posedge core_clk)
    c_volume <= b_word[63:48];

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) lookup_valid <= 1'b0;
    else lookup_valid <= c_write && !c_alloc_lost && !apply_epoch;

  always_ff @(posedge core_clk) begin
    lookup_volume <= c_volume;
    lookup_lane <= c_entry[3:1];
    lookup_slot <= c_entry[0];
  end

  // open command stage, shared by all lanes
  entry_set_t sendable_set;
  entry_set_t sendable_q;
  logic       pick_found;
  logic [3:0] pick_entry;
  logic       stage_loaded;
  logic       stage_slot;
  entry_set_t stage_set;
  logic [LANES-1:0] stage_lanes;
  logic [1:0] stage_rest;
  logic       stage_drop;
  entry_set_t open_taken_set;
  logic       open_taken;

  always_comb
    for (int e = 0; e < ENTRIES; e++)
      sendable_set[e] = valid[e] && open_due[e] && pi_done[e] && !lost[e] && !lane_reset_q[e / 2]
                        && (older_slot[e / 2] == e[0] || !valid[e ^ 1] || !open_due[e ^ 1]);

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      sendable_q <= '0;
      pick_found <= 1'b0;
      pick_entry <= '0;
      stage_loaded <= 1'b0;
      stage_slot <= 1'b0;
      stage_set <= '0;
      stage_lanes <= '0;
      stage_rest <= '0;
      stage_drop <= 1'b0;
    end else begin
      sendable_q <= sendable_set;
      pick_found <= |sendable_q;
      pick_entry <= lowest(sendable_q);
      // the pick is two cycles old, so the stage rests for three cycles after it empties
      if (stage_rest != 2'd0) stage_rest <= stage_rest - 2'd1;
      stage_drop <= stage_loaded && (|(stage_lanes & lane_resets) || (stage_set & open_pending_set) == '0);
      if (stage_loaded) begin
        if (open_taken || stage_drop) begin
          stage_loaded <= 1'b0;
          stage_set <= '0;
          stage_lanes <= '0;
          stage_rest <= 2'd3;
        end
      end else if (pick_found && stage_rest == 2'd0) begin
        stage_loaded <= 1'b1;
        stage_slot <= pick_entry[0];
        for (int e = 0; e < ENTRIES; e++) stage_set[e] <= pick_entry == 4'(e);
        for (int l = 0; l < LANES; l++) stage_lanes[l] <= pick_entry[3:1] == 3'(l);
      end
    end

  always_ff @(posedge core_clk)
    if (!stage_loaded) open_descriptor <= descriptor_ram[pick_entry];

  // command offers, loaded from a candidate worked out the cycle before
  logic       offer_valid   [LANES];
  logic [1:0] offer_type    [LANES];
  logic       offer_slot    [LANES];
  logic [9:0] offer_pointer [LANES];
  logic       offer_taken   [LANES];
  logic       offer_open    [LANES];
  logic       offer_taken_q [LANES];
  logic       next_valid    [LANES];
  logic [1:0] next_type     [LANES];
  logic       next_slot     [LANES];
  logic [9:0] next_pointer  [LANES];
  logic       abort_due     [LANES];
  logic       command_accept [LANES];
  logic       desc_load      [LANES];

  // only the staged entry's lane can hold an open offer, and an open offer is valid, so open_taken needs
  // neither offer_valid nor the stage's lane
  logic [LANES-1:0] open_accepts;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      offer_taken[l] = offer_valid[l] && command_accept[l];
      open_accepts[l] = offer_open[l] && command_accept[l];
    end
    open_taken = |open_accepts;
    for (int e = 0; e < ENTRIES; e++) open_taken_set[e] = stage_set[e] && open_accepts[e / 2];
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      for (int l = 0; l < LANES; l++) begin
        next_valid[l] <= 1'b0;
        next_type[l] <= CMD_OPEN;
        next_slot[l] <= 1'b0;
        next_pointer[l] <= '0;
        offer_valid[l] <= 1'b0;
        offer_open[l] <= 1'b0;
        offer_type[l] <= CMD_OPEN;
        offer_slot[l] <= 1'b0;
        offer_pointer[l] <= '0;
        offer_taken_q[l] <= 1'b0;
        desc_load[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic older;
        logic [3:0] first;
        logic [3:0] second;
        older = older_slot[l];
        first = {3'(l), older};
        second = {3'(l), !older};
        // an open of the lane goes before its abort, and its boundary after it
        next_valid[l] <= 1'b0;
        if (open_pending_set[2 * l] || open_pending_set[2 * l + 1]) begin
          next_valid[l] <= stage_loaded && stage_lanes[l];
          next_type[l] <= CMD_OPEN;
          next_slot[l] <= stage_slot;
        end else if (abort_due[l]) begin
          next_valid[l] <= 1'b1;
          next_type[l] <= CMD_ABORT;
        end else if (boundary_ready_set[first]) begin
          next_valid[l] <= 1'b1;
          next_type[l] <= CMD_BOUNDARY;
          next_slot[l] <= older;
          next_pointer[l] <= boundary_pointer[first];
        end else if (boundary_ready_set[second]) begin
          next_valid[l] <= 1'b1;
          next_type[l] <= CMD_BOUNDARY;
          next_slot[l] <= !older;
          next_pointer[l] <= boundary_pointer[second];
        end

        offer_taken_q[l] <= offer_taken[l];
        desc_load[l] <= 1'b0;
        if (lane_reset_q[l] || offer_taken[l]) begin
          offer_valid[l] <= 1'b0;
          offer_open[l] <= 1'b0;
        end else if (!offer_valid[l] && next_valid[l] && !offer_taken_q[l] && !cmd_valid[l]) begin
          desc_load[l] <= next_type[l] == CMD_OPEN;
          offer_valid[l] <= 1'b1;
          offer_open[l] <= next_type[l] == CMD_OPEN;
          offer_type[l] <= next_type[l];
          offer_slot[l] <= next_slot[l];
          offer_pointer[l] <= next_pointer[l];
        end
      end
    end

  // the slice carries type, slot and pointer. An offer is loaded only while the slice is empty, so the
  // slice never holds two commands, and the descriptor loaded beside the offer holds still until the
  // lane has taken its OPEN. A lane reset empties the slice, so the fresh lane never sees a command of
  // the old one. The lane fills in the application-tag check.
  localparam int COMMAND_BITS = 2 + 1 + 10;

  extent_desc_t command_desc [LANES];

  always_ff @(posedge core_clk)
    for (int l = 0; l < LANES; l++)
      if (desc_load[l]) command_desc[l] <= {app_check_t'('0), open_descriptor, stage_slot};

  for (genvar l = 0; l < LANES; l++) begin : g_command
    register_slice #(.WIDTH(COMMAND_BITS)) u_command_slice (
      .clk(core_clk), .rst(core_rst), .flush(lane_reset_q[l]),
      .in_valid(offer_valid[l]), .in_ready(command_accept[l]),
      .in_data({offer_type[l], offer_slot[l], offer_pointer[l]}),
      .out_valid(cmd_valid[l]), .out_ready(cmd_ready[l]),
      .out_data({cmd_type[l], cmd_slot[l], cmd_pointer[l]})
    );

    assign cmd_desc[l] = command_desc[l];
  end

  // ABORT goes to every lane with an open extent, after the OPEN of any of them still waiting
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      for (int l = 0; l < LANES; l++) abort_due[l] <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic live;
        live = 1'b0;
        for (int s = 0; s < 2; s++)
          if (accepting_set[2 * l + s]) live = 1'b1;
        if (lane_reset_q[l]) abort_due[l] <= 1'b0;
        else if (apply_epoch && live) abort_due[l] <= 1'b1;
        else if (offer_taken[l] && offer_type[l] == CMD_ABORT) abort_due[l] <= 1'b0;
      end
    end

  // room for one more 1 KB frame in each staging FIFO. reserved counts the grants of the lane and its busy
  // frame as a thermometer, bit k set while they are k or more.
  logic [4:1] reserved [LANES];
  logic       room     [LANES];

  // the used count is at most the given number of whole frames
  function automatic logic fits(input logic [9:0] used, input logic [2:0] frames);
    return used[9:7] < frames || (used[9:7] == frames && used[6:0] == 7'd0);
  endfunction

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      for (int l = 0; l < LANES; l++) begin
        reserved[l] <= '0;
        room[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [5:0] first;
        logic [5:0] second;
        first = {1'b0, credit_level[2 * l], 1'b1};
        second = {1'b0, credit_level[2 * l + 1], 1'b1};
        for (int k = 1; k <= 4; k++) begin
          logic reach;
          reach = 1'b0;
          for (int i = 0; i <= k; i++) reach = reach || (first[i] && second[k - i]);
          for (int i = 0; i < k; i++) reach = reach || (lane_busy[l] && first[i] && second[k - 1 - i]);
          reserved[l][k] <= reach;
        end
        case (reserved[l])
          4'b0000: room[l] <= fits(used_q[l], 3);
          4'b0001: room[l] <= fits(used_q[l], 2);
          4'b0011: room[l] <= fits(used_q[l], 1);
          4'b0111: room[l] <= fits(used_q[l], 0);
          default: room[l] <= 1'b0;
        endcase
      end
    end

  // grants, one every third cycle: the lane's state is read, the grant chosen, checked, staged, then
  // applied to the batch and the table in the same cycle. Each lane comes round every 18 cycles, long
  // after its room has followed the last grant.
  logic [1:0]       grant_phase;
  logic [LANES-1:0] grant_lane;
  logic        older_needs  [LANES];
  logic        younger_needs [LANES];
  logic        older_clear  [LANES];
  logic        choice_older [LANES];
  logic        choice_valid [LANES];
  logic [3:0]  choice_entry [LANES];
  logic [15:0] choice_tag   [LANES];
  logic        g1_valid;
  logic [3:0]  g1_entry;
  entry_set_t  g1_set;
  logic [15:0] g1_tag;
  entry_set_t  grant_set;
  logic        g2_any;
  logic [3:0]  g2_entry;
  logic [15:0] g2_tag;
  logic        g2_match;
  logic [BATCH-1:0] g2_match_set;
  logic [BATCH-1:0] g2_append_set;
  logic        g2_stale;
  logic        g2_pass;
  logic        g2_merge;
  entry_set_t  g3_set;
  logic        g3_fire;
  logic        g3_adds;
  logic [BATCH-1:0] g3_merge_set;
  logic [BATCH-1:0] g3_load_set;
  logic [3:0]  g3_entry;
  logic [15:0] g3_tag;

  logic [BATCH-1:0] batch_valid;
  logic [2:0]  batch_count;
  logic [3:0]  batch_entry  [BATCH];
  logic [15:0] batch_tag    [BATCH];
  logic [2:0]  batch_frames [BATCH];
  logic        credit_taken;
  logic        remove_pending;
  logic        remove_late;
  logic        remove_found;
  logic [BATCH-1:0] remove_match;
  logic [BATCH-1:0] remove_shift;
  logic [BATCH-1:0] same_hit;
  logic [BATCH-1:0] next_hit;
  logic [BATCH-1:0] batch_merge;
  logic [BATCH-1:0] batch_load;

  // an end notice is seen a cycle after it arrives, so the offer and a grant decided before it are
  // masked in that cycle too. A CREDIT enters the slice only while its output is empty, so the last
  // CREDIT that can name an ended tag is on the outputs by the cycle after its end notice.
  logic       credit_offer;
  logic       credit_accept;
  entry_set_t grant_hit;

  // g3_set, g3_fire and credit_offer take the notice mask a cycle ahead from the notice input, which is the
  // value that notice_q will have, so the mask costs no LUT level where they are used
  assign credit_taken = credit_offer && credit_accept;
  assign grant_hit = g3_set;

  logic [LANES-1:0] choice_valid_lanes;
  logic [LANES-1:0] choice_entry_bits [4];
  logic [LANES-1:0] choice_tag_bits   [16];

  always_comb
    for (int l = 0; l < LANES; l++) begin
      choice_valid_lanes[l] = choice_valid[l];
      for (int b = 0; b < 4; b++) choice_entry_bits[b][l] = choice_entry[l][b];
      for (int b = 0; b < 16; b++) choice_tag_bits[b][l] = choice_tag[l][b];
    end

  assign g2_any = |grant_set;
  // a grant checked in g2 is staged unless a notice or an epoch change meets it. A take of the batch in g1
  // or g2 leaves the match of g1 stale.
  assign g2_pass = g2_any && !notice_q && !apply_epoch;
  assign g2_merge = g2_match && !g2_stale && !credit_taken;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      grant_phase <= '0;
      grant_lane <= LANES'(1);
      for (int l = 0; l < LANES; l++) begin
        older_needs[l] <= 1'b0;
        younger_needs[l] <= 1'b0;
        older_clear[l] <= 1'b0;
        choice_older[l] <= 1'b0;
        choice_valid[l] <= 1'b0;
        choice_entry[l] <= '0;
        choice_tag[l] <= '0;
      end
      g1_valid <= 1'b0;
      g1_entry <= '0;
      g1_set <= '0;
      g1_tag <= '0;
      grant_set <= '0;
      g2_entry <= '0;
      g2_tag <= '0;
      g2_match <= 1'b0;
      g2_match_set <= '0;
      g2_append_set <= '0;
      g2_stale <= 1'b0;
      g3_set <= '0;
      g3_fire <= 1'b0;
      g3_adds <= 1'b0;
      g3_merge_set <= '0;
      g3_load_set <= '0;
      g3_entry <= '0;
      g3_tag <= '0;
    end else begin
      grant_phase <= (grant_phase == 2'd2) ? 2'd0 : grant_phase + 2'd1;
      if (grant_phase == 2'd2) grant_lane <= {grant_lane[LANES-2:0], grant_lane[LANES-1]};

      // read the lane: the queued extent is chosen only after the running one has its last frame or has ended
      for (int l = 0; l < LANES; l++) begin
        logic [3:0] older_entry;
        logic [3:0] younger_entry;
        older_entry = {3'(l), older_slot[l]};
        younger_entry = {3'(l), !older_slot[l]};
        older_needs[l] <= needs_set[older_entry];
        younger_needs[l] <= needs_set[younger_entry];
        older_clear[l] <= !valid[older_entry]
                          || ((last_arrived[older_entry] || closed[older_entry])
                              && (boundary_held[older_entry] || boundary_sent[older_entry]));
        choice_older[l] <= older_slot[l];
      end

      // choose
      for (int l = 0; l < LANES; l++) begin
        choice_valid[l] <= room[l] && !lane_reset_q[l] && (older_needs[l] || (younger_needs[l] && older_clear[l]));
        choice_entry[l] <= {3'(l), older_needs[l] ? choice_older[l] : !choice_older[l]};
        choice_tag[l] <= (older_needs[l] ? choice_older[l] : !choice_older[l]) ? tag[2 * l + 1] : tag[2 * l];
      end
      // grant_lane is one-hot, so each field is an OR of the lanes
      g1_valid <= grant_phase == 2'd0 && |(grant_lane & choice_valid_lanes);
      for (int b = 0; b < 4; b++) g1_entry[b] <= |(grant_lane & choice_entry_bits[b]);
      for (int b = 0; b < 16; b++) g1_tag[b] <= |(grant_lane & choice_tag_bits[b]);
      for (int e = 0; e < ENTRIES; e++) g1_set[e] <= grant_lane[e / 2] && choice_entry[e / 2][0] == e[0];

      // check against the table and the batch as they are now
      for (int e = 0; e < ENTRIES; e++) grant_set[e] <= g1_valid && g1_set[e] && needs_set[e] && !lane_reset_q[e / 2]
                                                        && !notice_q && !remove_pending && !remove_late
                                                        && !apply_epoch
                                                        && !batch_valid[BATCH-1];
      g2_entry <= g1_entry;
      g2_tag <= g1_tag;
      for (int i = 0; i < BATCH; i++) begin
        g2_match_set[i] <= batch_valid[i] && batch_entry[i] == g1_entry;
        g2_append_set[i] <= batch_valid[i] == 1'b0 && (i == 0 || batch_valid[(i + BATCH - 1) % BATCH]);
      end
      g2_match <= 1'b0;
      for (int i = 0; i < BATCH; i++)
        if (batch_valid[i] && batch_entry[i] == g1_entry) g2_match <= 1'b1;
      g2_stale <= credit_taken;

      // stage, with the merge and the append slot worked out for a batch that is not taken meanwhile. Only
      // g3_fire carries the check, so the wide OR of grant_set drives a single flop.
      for (int e = 0; e < ENTRIES; e++) g3_set[e] <= grant_set[e] && !notice_q && !apply_epoch && !end_notice_valid;
      g3_fire <= g2_pass && !end_notice_valid;
      g3_adds <= !g2_merge;
      for (int i = 0; i < BATCH; i++) begin
        g3_merge_set[i] <= g2_merge && g2_match_set[i];
        g3_load_set[i] <= (g2_stale || credit_taken) ? i == 0 : !g2_match && g2_append_set[i];
      end
      g3_entry <= g2_entry;
      g3_tag <= g2_tag;
    end

  // credit batch: an end notice removes its tag before the batch is offered again. batch_valid is a
  // thermometer of the batch count.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      remove_pending <= 1'b0;
      remove_late <= 1'b0;
      remove_match <= '0;
    end else begin
      remove_pending <= notice_q;
      remove_late <= remove_pending;
      // a removal in this cycle moves the entries down by one after the first match, so a second notice
      // in the next cycle is matched against the positions that the batch will have
      for (int i = 0; i < BATCH; i++) remove_match[i] <= notice_q && (remove_shift[i] ? next_hit[i] : same_hit[i]);
    end

  // the batch tags are compared with the notice input a cycle early, and each result follows its tag
  // through the batch's shift or load. Compared after notice_tag_q, the compare and the shift select took
  // eight LUT levels.
  logic [BATCH-1:0] tag_hit;
  logic             load_hit;
  logic [BATCH-1:0] tag_moved;
  logic [BATCH-1:0] tag_loaded;
  logic [BATCH-1:0] batch_tag_equal;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      tag_hit <= '1;
      load_hit <= 1'b1;
      tag_moved <= '0;
      tag_loaded <= '0;
    end else begin
      for (int i = 0; i < BATCH; i++) begin
        tag_hit[i] <= batch_tag[i] == end_notice_tag;
        tag_moved[i] <= remove_shift[i];
        tag_loaded[i] <= !batch_merge[i] && batch_load[i];
      end
      load_hit <= g3_tag == end_notice_tag;
    end

  // the same choice as the batch_tag update
  always_comb
    for (int i = 0; i < BATCH; i++)
      if (tag_moved[i]) batch_tag_equal[i] = tag_hit[(i + 1) % BATCH];
      else if (tag_loaded[i]) batch_tag_equal[i] = load_hit;
      else batch_tag_equal[i] = tag_hit[i];

  always_comb
    for (int i = 0; i < BATCH; i++) begin
      same_hit[i] = batch_valid[i] && batch_tag_equal[i];
      next_hit[i] = i < BATCH - 1 && batch_valid[(i + 1) % BATCH] && batch_tag_equal[(i + 1) % BATCH];
    end

  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < BATCH; i++) begin
      found = found || remove_match[i];
      remove_shift[i] = found;
    end
    remove_found = found;
  end

  always_comb begin
    batch_count = '0;
    for (int i = 0; i < BATCH; i++) batch_count = batch_count + 3'(batch_valid[i]);
  end

  // a removal never meets a take or a grant, because both are held off by the notice before it
  always_comb
    for (int i = 0; i < BATCH; i++) begin
      batch_merge[i] = g3_fire && g3_merge_set[i] && !credit_taken;
      batch_load[i] = g3_fire && (credit_taken ? i == 0 : g3_load_set[i]);
    end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      batch_valid <= '0;
      credit_offer <= 1'b0;
      for (int i = 0; i < BATCH; i++) begin
        batch_entry[i] <= '0;
        batch_tag[i] <= '0;
        batch_frames[i] <= '0;
      end
    end else begin
      for (int i = 0; i < BATCH; i++)
        if (apply_epoch) batch_valid[i] <= 1'b0;
        else if (remove_found) batch_valid[i] <= i == BATCH - 1 ? 1'b0 : batch_valid[i + 1];
        else batch_valid[i] <= batch_load[i] || (batch_valid[i] && !credit_taken);
      credit_offer <= !apply_epoch && !notice_q && !remove_pending && !credit_valid && !credit_taken
                      && (batch_valid[0] || (g3_fire && g3_adds)) && !end_notice_valid;

      for (int i = 0; i < BATCH; i++)
        if (remove_shift[i]) begin
          batch_entry[i] <= batch_entry[(i + 1) % BATCH];
          batch_tag[i] <= batch_tag[(i + 1) % BATCH];
          batch_frames[i] <= batch_frames[(i + 1) % BATCH];
        end else if (batch_merge[i]) begin
          batch_frames[i] <= batch_frames[i] + 3'd1;
        end else if (batch_load[i]) begin
          batch_entry[i] <= g3_entry;
          batch_tag[i] <= g3_tag;
          batch_frames[i] <= 3'd1;
        end
    end

  logic [BATCH * 24 - 1:0] batch_packed;
  logic [BATCH * 24 - 1:0] credit_packed;

  always_comb
    for (int i = 0; i < BATCH; i++) begin
      batch_packed[24 * i +: 24] = {batch_tag[i], 8'(batch_frames[i])};
      {credit_tag[i], credit_frames[i]} = credit_packed[24 * i +: 24];
    end

  // grants of an old epoch are dropped at the change, also from the slice
  register_slice #(.WIDTH(3 + BATCH * 24 + 8)) u_credit_slice (
    .clk(core_clk), .rst(core_rst), .flush(apply_epoch),
    .in_valid(credit_offer), .in_ready(credit_accept),
    .in_data({batch_count, batch_packed, active_epoch}),
    .out_valid(credit_valid), .out_ready(credit_ready),
    .out_data({credit_count, credit_packed, credit_epoch})
  );

  // end notices, matched against the table in two halves first and joined a cycle later, so the table
  // sees an end three cycles after the notice arrives. Grants are held off for that long (remove_late).
  entry_set_t       notice_low;
  entry_set_t       notice_high;
  entry_set_t       notice_valid;
  logic [LANES-1:0] notice_lanes;
  entry_set_t       notice_hit_q;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      notice_low <= '0;
      notice_high <= '0;
      notice_valid <= '0;
      notice_lanes <= '0;
      notice_hit_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        notice_low[e] <= tag[e][7:0] == notice_tag_q[7:0];
        notice_high[e] <= tag[e][15:8] == notice_tag_q[15:8];
        notice_valid[e] <= valid[e];
        notice_hit_q[e] <= notice_lanes[e / 2] && notice_valid[e] && notice_low[e] && notice_high[e];
      end
      for (int l = 0; l < LANES; l++) notice_lanes[l] <= notice_q && notice_lane_q == 3'(l);
    end

  // after a lane reset, an end notice of an END that left the lane FIFO before it may still be on its way
  logic [4:0] settle_count [LANES];

  function automatic logic [4:0] increment5(input logic [4:0] value);
    logic [4:0] result;
    logic       carry;
    carry = 1'b1;
    for (int i = 0; i < 5; i++) begin
      result[i] = value[i] ^ carry;
      carry = carry && value[i];
    end
    return result;
  endfunction

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      for (int l = 0; l < LANES; l++) settle_count[l] <= '0;
    end else begin
      for (int l = 0; l < LANES; l++)
        if (lane_reset_q[l] && !lane_reset_was[l]) settle_count[l] <= '0;
        else if (settle_count[l] != 5'(NOTICE_SETTLE)) settle_count[l] <= increment5(settle_count[l]);
    end

  // abort end requests for the extents of a lane that was reset, the running one first. The pick takes
  // two stages, so after each request the offer rests until the table shows it as sent.
  entry_set_t abort_set;
  entry_set_t abort_first_set;
  entry_set_t abort_pick_set;
  logic       abort_seen;
  logic       abort_found;
  logic [2:0] abort_rest;
  logic       abort_offer;
  entry_set_t abort_offer_set;
  logic       abort_accept;
  logic       abort_taken;
  logic [2:0] abort_lane;
  logic [15:0] abort_tag;
  logic [7:0] abort_epoch;
  logic       abort_first;

  assign abort_taken = abort_offer && abort_accept;

  // the table by bit, for the one-hot selects of the abort offer
  entry_set_t tag_bits   [16];
  entry_set_t epoch_bits [8];
  entry_set_t older_set;

  always_comb
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < 16; b++) tag_bits[b][e] = tag[e][b];
      for (int b = 0; b < 8; b++) epoch_bits[b][e] = entry_epoch[e][b];
      older_set[e] = older_slot[e / 2] == e[0];
    end

  function automatic entry_set_t lane_bit_set(input int b);
    entry_set_t set;
    for (int e = 0; e < ENTRIES; e++) set[e] = 1'(((e / 2) >> b) & 1);
    return set;
  endfunction

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      abort_set <= '0;
      abort_first_set <= '0;
      abort_pick_set <= '0;
      abort_seen <= 1'b0;
      abort_found <= 1'b0;
      abort_rest <= '0;
      abort_offer <= 1'b0;
      abort_offer_set <= '0;
      abort_lane <= '0;
      abort_tag <= '0;
      abort_epoch <= '0;
      abort_first <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++)
        abort_set[e] <= valid[e] && lost[e] && !ended[e] && !abort_sent[e] && settle_count[e / 2] == 5'(NOTICE_SETTLE)
                        && (older_slot[e / 2] == e[0] || abort_sent[e ^ 1]);
      abort_first_set <= lowest_set(abort_set);
      abort_seen <= |abort_set;
      abort_found <= abort_seen;
      abort_pick_set <= abort_first_set;
      if (abort_taken) abort_rest <= 3'd4;
      else if (abort_rest != 3'd0) abort_rest <= abort_rest - 3'd1;
      if (abort_offer) begin
        if (abort_taken) begin
          abort_offer <= 1'b0;
          abort_offer_set <= '0;
        end
      end else if (abort_found && abort_rest == 3'd0) begin
        abort_offer <= 1'b1;
        abort_offer_set <= abort_pick_set;
        for (int b = 0; b < 3; b++) abort_lane[b] <= |(abort_pick_set & lane_bit_set(b));
        for (int b = 0; b < 16; b++) abort_tag[b] <= |(abort_pick_set & tag_bits[b]);
        for (int b = 0; b < 8; b++) abort_epoch[b] <= |(abort_pick_set & epoch_bits[b]);
        abort_first <= |(abort_pick_set & older_set);
      end
    end

  register_slice #(.WIDTH(3 + 16 + 8 + 1)) u_abort_slice (
    .clk(core_clk), .rst(core_rst), .flush(1'b0),
    .in_valid(abort_offer), .in_ready(abort_accept),
    .in_data({abort_lane, abort_tag, abort_epoch, abort_first}),
    .out_valid(abort_end_valid), .out_ready(abort_end_ready),
    .out_data({abort_end_lane, abort_end_tag, abort_end_epoch, abort_end_first})
  );

  // announce once the old epoch has drained
  logic [LANES-1:0] abort_due_lanes;
  logic             any_abort_due;

  always_comb
    for (int l = 0; l < LANES; l++) abort_due_lanes[l] = abort_due[l];
  assign any_abort_due = |abort_due_lanes;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) announce_offer <= 1'b0;
    else announce_offer <= awaiting_announce && locked_q && valid_set == '0 && !any_abort_due && !hold && !trigger_q
                           && !announce_taken;

  register_slice #(.WIDTH(8)) u_announce_slice (
    .clk(core_clk), .rst(core_rst), .flush(1'b0),
    .in_valid(announce_offer), .in_ready(announce_accept), .in_data(active_epoch),
    .out_valid(announce_valid), .out_ready(announce_ready), .out_data(announce_epoch)
  );

  // extent table update
  logic        valid_n         [ENTRIES];
  logic        closed_n        [ENTRIES];
  logic        lost_n          [ENTRIES];
  logic        last_arrived_n  [ENTRIES];
  logic        open_due_n      [ENTRIES];
  logic        pi_done_n       [ENTRIES];
  logic        boundary_due_n  [ENTRIES];
  logic        boundary_held_n [ENTRIES];
  logic        boundary_sent_n [ENTRIES];
  logic        ended_n         [ENTRIES];
  logic        abort_sent_n    [ENTRIES];
  entry_set_t  credit_cleared;
  entry_set_t  accepting_n;
  entry_set_t  creditable_n;

  always_comb
    for (int e = 0; e < ENTRIES; e++) begin
      logic close;
      valid_n[e] = valid[e];
      closed_n[e] = closed[e];
      lost_n[e] = lost[e];
      last_arrived_n[e] = last_arrived[e];
      open_due_n[e] = open_due[e];
      pi_done_n[e] = pi_done[e];
      boundary_due_n[e] = boundary_due[e];
      boundary_held_n[e] = boundary_held[e];
      boundary_sent_n[e] = boundary_sent[e];
      ended_n[e] = ended[e];
      abort_sent_n[e] = abort_sent[e];
      // credit is cleared at allocation, at the last frame and whenever the entry may close. A frame
      // decided just before the close still arrives at a closed entry, so a closed entry holds none.
      credit_cleared[e] = c_alloc_set[e] || apply_epoch || (c_arrive[e] && c_arrive_last) || notice_hit_q[e]
                          || lane_reset_q[e / 2] || closed[e];
      close = notice_hit_q[e] || apply_epoch;

      // an open decided just before an epoch change is of the old epoch and is not taken
      if (c_alloc_set[e] && !apply_epoch) begin
        valid_n[e] = 1'b1;
        closed_n[e] = 1'b0;
        lost_n[e] = c_alloc_lost;
        last_arrived_n[e] = 1'b0;
        open_due_n[e] = !c_alloc_lost;
        pi_done_n[e] = 1'b0;
        boundary_due_n[e] = 1'b0;
        boundary_held_n[e] = 1'b0;
        boundary_sent_n[e] = 1'b0;
        ended_n[e] = 1'b0;
        abort_sent_n[e] = 1'b0;
      end else if (valid[e]) begin
        if (c_arrive[e] && c_arrive_last) begin
          last_arrived_n[e] = 1'b1;
          boundary_due_n[e] = 1'b1;
        end
        // an open cut short by a new epoch is sent as it stands, since ABORT follows it before any data
        if (c_complete_set[e] || apply_epoch) pi_done_n[e] = 1'b1;
        if (open_taken_set[e]) open_due_n[e] = 1'b0;
        if (offer_taken[e / 2] && offer_type[e / 2] == CMD_BOUNDARY && offer_slot[e / 2] == e[0])
          boundary_sent_n[e] = 1'b1;
        if (boundary_due[e] && !boundary_held[e] && !lane_busy[e / 2]) boundary_held_n[e] = 1'b1;
        if (abort_offer_set[e] && abort_accept) abort_sent_n[e] = 1'b1;
        if (notice_hit_q[e]) ended_n[e] = 1'b1;

        // an early end or a new epoch closes the tag, and a boundary follows
        if (close && !closed[e] && !lost[e]) begin
          closed_n[e] = 1'b1;
          boundary_due_n[e] = 1'b1;
        end

        if (lane_reset_q[e / 2]) begin
          lost_n[e] = 1'b1;
          closed_n[e] = 1'b1;
          open_due_n[e] = 1'b0;
          boundary_due_n[e] = 1'b0;
          boundary_held_n[e] = 1'b0;
        end

        if (ended[e] && (lost[e] || boundary_sent[e])) valid_n[e] = 1'b0;
      end

      // accepting is valid, not closed and not lost, and creditable adds a credit, both written out flat
      if (c_alloc_set[e] && !apply_epoch) begin
        accepting_n[e] = !c_alloc_lost;
        creditable_n[e] = 1'b0;
      end else begin
        accepting_n[e] = accepting_set[e] && !notice_hit_q[e] && !apply_epoch && !lane_reset_q[e / 2];
        creditable_n[e] = accepting_set[e] && !notice_hit_q[e] && !apply_epoch && !lane_reset_q[e / 2]
                          && !(c_arrive[e] && c_arrive_last)
                          && (grant_hit[e] ? (!c_arrive[e] || credit_level[e][1])
                                           : (c_arrive[e] ? credit_level[e][2] : credit_level[e][1]));
      end
    end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      for (int e = 0; e < ENTRIES; e++) begin
        valid[e] <= 1'b0;
        closed[e] <= 1'b0;
        lost[e] <= 1'b0;
        last_arrived[e] <= 1'b0;
        open_due[e] <= 1'b0;
        pi_done[e] <= 1'b0;
        boundary_due[e] <= 1'b0;
        boundary_held[e] <= 1'b0;
        boundary_sent[e] <= 1'b0;
        ended[e] <= 1'b0;
        abort_sent[e] <= 1'b0;
        credit_level[e] <= '0;
        tag[e] <= '0;
        entry_epoch[e] <= '0;
        boundary_pointer[e] <= '0;
      end
      for (int l = 0; l < LANES; l++) order[l] <= 1'b0;
      accepting_set <= '0;
      open_pending_set <= '0;
      boundary_ready_set <= '0;
      present_hits <= '0;
      open_hits <= '0;
      credit_hits <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        valid[e] <= valid_n[e];
        closed[e] <= closed_n[e];
        lost[e] <= lost_n[e];
        last_arrived[e] <= last_arrived_n[e];
        open_due[e] <= open_due_n[e];
        pi_done[e] <= pi_done_n[e];
        boundary_due[e] <= boundary_due_n[e];
        boundary_held[e] <= boundary_held_n[e];
        boundary_sent[e] <= boundary_sent_n[e];
        ended[e] <= ended_n[e];
        abort_sent[e] <= abort_sent_n[e];
        // credit is a thermometer, level k set while the entry holds k or more grants. A lane holds at
        // most four, because a grant needs room and room follows each grant long before the next one.
        if (credit_cleared[e]) credit_level[e] <= '0;
        else if (grant_hit[e] != c_arrive[e])
          credit_level[e] <= grant_hit[e] ? {credit_level[e][3:1], 1'b1} : {1'b0, credit_level[e][4:2]};
        accepting_set[e] <= accepting_n[e];
        open_pending_set[e] <= open_due_n[e];
        // the same as valid_n && boundary_held_n && !boundary_sent_n && !lost_n, written flat
        boundary_ready_set[e] <= !(c_alloc_set[e] && !apply_epoch) && valid[e] && !lane_reset_q[e / 2]
                                 && !boundary_sent[e] && !lost[e]
                                 && (boundary_held[e] || (boundary_due[e] && !lane_busy[e / 2]))
                                 && !(offer_taken[e / 2] && offer_type[e / 2] == CMD_BOUNDARY
                                      && offer_slot[e / 2] == e[0]);
        present_hits[e] <= hit_next[e] && valid_n[e];
        open_hits[e] <= hit_next[e] && accepting_n[e];
        credit_hits[e] <= hit_next[e] && creditable_n[e];
        if (c_alloc_set[e] && !apply_epoch) begin
          entry_epoch[e] <= c_alloc_epoch;
          order[e / 2] <= valid[e ^ 1] ? !e[0] : e[0];
        end
        if (boundary_due[e] && !boundary_held[e] && !lane_busy[e / 2]) boundary_pointer[e] <= pointer_q[e / 2];
        if (c_alloc_set[e]) tag[e] <= frame_tag;
      end
    end

  // event pulses
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      ev_frame_accepted <= 1'b0;
      ev_stale_frame <= 1'b0;
      ev_unknown_tag <= 1'b0;
      ev_sequence_error <= 1'b0;
      ev_beyond_credit <= 1'b0;
      ev_protocol_violation <= 1'b0;
      ev_resync <= 1'b0;
    end else begin
      ev_frame_accepted <= header_data || allocate;
      ev_stale_frame <= header_stale;
      ev_unknown_tag <= header_unknown;
      ev_sequence_error <= header_sequence;
      ev_beyond_credit <= header_beyond;
      ev_protocol_violation <= header_violation || open_rejected;
      ev_resync <= header_resync;
    end

endmodule
