module buffer_arbiter
  import pi_pkg::*;
#(
  parameter int RECORDS = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        lane_valid    [LANES],
  input  logic [71:0] lane_data     [LANES],
  input  logic [1:0]  lane_type     [LANES],
  input  logic        lane_slot     [LANES],
  output logic        lane_pop      [LANES],
  input  logic        lane_in_reset [LANES],

  input  logic        lane_open_valid [LANES],
  input  logic        lane_open_slot  [LANES],
  input  logic [15:0] lane_open_tag   [LANES],
  input  logic [7:0]  lane_open_epoch [LANES],

  input  logic        abort_end_valid,
  output logic        abort_end_ready,
  input  logic [2:0]  abort_end_lane,
  input  logic [LANES-1:0] abort_end_select,
  input  logic [15:0] abort_end_tag,
  input  logic [7:0]  abort_end_epoch,
  input  logic        abort_end_first,
  input  logic        announce_valid,
  output logic        announce_ready,
  input  logic [7:0]  announce_epoch,
  input  logic        announce_filled,
  output logic        end_notice_valid,
  output logic [2:0]  end_notice_lane,
  output logic [15:0] end_notice_tag,

  input  logic        slot_release,
  input  logic [3:0]  slot_release_index,
  input  logic        record_release,

  output logic        buffer_write_load,
  output logic [3:0]  buffer_write_enable,
  output logic [12:0] buffer_write_address,
  output logic [71:0] buffer_write_data,
  output logic        pi_write_enable,
  output logic        status_write_enable,
  output logic [3:0]  table_write_slot,
  output logic [71:0] pi_write_word,
  output logic [71:0] status_write_word,
  output logic [1:0]  status_write_flip,
  output logic        queue_write_enable,
  output logic [5:0]  queue_write_entry,
  output logic [63:0] queue_write_copy,
  output logic [2:0]  queue_write_lane,
  output logic        queue_write_parity,
  output logic        queue_write_flip,
  output logic        record_write_enable,
  output logic [71:0] record_write_word,

  input  logic        inject_buffer,
  input  logic        inject_slot,
  input  logic        inject_copy,
  input  logic        inject_low,
  input  inject_t     inject_request,
  output logic        ev_lane_corrected,
  output logic        ev_lane_uncorrectable,
  output logic        lane_drop_valid,
  output logic [2:0]  lane_drop_lane
);

  localparam logic [1:0] OP_WORD     = 2'd0;
  localparam logic [1:0] OP_ABORT    = 2'd1;
  localparam logic [1:0] OP_ANNOUNCE = 2'd2;

  // Check bits of secded_encode of pi_pkg, one mask a bit. The overall
  // parity is taken from the data bits that feed an even number of check
  // bits, so its XOR tree does not wait for the check bits.
  function automatic logic [8 * 64 - 1:0] check_masks();
    logic [8 * 64 - 1:0] masks;
    for (int i = 0; i < 64; i++) begin
      for (int check = 0; check < 7; check++) masks[64 * check + i] = ((secded_position(i) >> check) & 1) != 0;
      masks[64 * 7 + i] = $countones(secded_position(i)) % 2 == 0;
    end
    return masks;
  endfunction

  localparam logic [8 * 64 - 1:0] CHECK_MASKS = check_masks();

  // The check bits are linear in the data. They are summed over each nibble
  // into a kept net, so no XOR tree is shared and deepened, and the sums of
  // four nibbles are registered before the last step.
  function automatic logic [16 * 8 - 1:0] nibble_checks(input logic [63:0] data);
    logic [16 * 8 - 1:0] sums;
    for (int nibble = 0; nibble < 16; nibble++)
      for (int check = 0; check < 8; check++)
        sums[8 * nibble + check] = ^(data[4 * nibble +: 4] & CHECK_MASKS[64 * check + 4 * nibble +: 4]);
    return sums;
  endfunction

  function automatic logic [4 * 8 - 1:0] group_checks(input logic [16 * 8 - 1:0] sums);
    logic [4 * 8 - 1:0] groups;
    for (int group = 0; group < 4; group++)
      groups[8 * group +: 8] = sums[32 * group +: 8] ^ sums[32 * group + 8 +: 8] ^ sums[32 * group + 16 +: 8]
                               ^ sums[32 * group + 24 +: 8];
    return groups;
  endfunction

  function automatic logic [7:0] sum_groups(input logic [4 * 8 - 1:0] groups);
    return groups[7:0] ^ groups[15:8] ^ groups[23:16] ^ groups[31:24];
  endfunction

  // status word of a sector whose STATUS word was uncorrectable
  function automatic logic [63:0] synthetic_status(input logic [7:0] epoch, input logic [15:0] tag, input logic [3:0] index);
    return {8'h00, epoch, 16'h0000, tag, 4'h0, index, 8'(1 << ST_ECC)};
  endfunction

  typedef struct packed {
    logic [1:0]  kind;
    logic [LANES-1:0] live;
    logic [1:0]  generation;
    logic [2:0]  lane;
    logic [1:0]  word_type;
    logic        extent_slot;
    logic [3:0]  slot;
    logic [8:0]  address;
    logic        has_slot;
    logic        full;
    logic        pi_seen;
    logic [15:0] tag;
    logic [7:0]  epoch;
    logic        flag;
  } operation_t;

  logic running;

  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else running <= 1'b1;

  // lane reset tracking
  logic [LANES-1:0] in_reset;
  logic [LANES-1:0] reset_seen;
  logic [LANES-1:0] reset_steady;
  logic [1:0]       generation [LANES];

  always_ff @(posedge clk or posedge rst)
    if (rst) in_reset <= '1;
    else for (int lane = 0; lane < LANES; lane++) in_reset[lane] <= lane_in_reset[lane];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reset_seen <= '0;
      reset_steady <= '0;
      for (int lane = 0; lane < LANES; lane++) generation[lane] <= '0;
    end else begin
      reset_seen <= in_reset;
      reset_steady <= in_reset & reset_seen;
      for (int lane = 0; lane < LANES; lane++)
        if (in_reset[lane] && !reset_seen[lane]) generation[lane] <= generation[lane] + 2'd1;
    end

  // Lane heads, two entries a lane, emptied while the lane is in reset. A
  // word enters the second entry and moves to the head when the head is
  // free, so neither entry has a multiplexer in front. The second entry is
  // visible, so a lane that pops can be asked for again at once. The wide
  // enable of the head takes the grant from a copy that leaves out a lane in
  // reset, which the reset empties anyway, so that it shares no LUT with the
  // decisions that read the head.
  logic             head_valid   [LANES];
  logic [71:0]      head_data    [LANES];
  logic [1:0]       head_type    [LANES];
  logic             head_slot    [LANES];
  logic             second_valid [LANES];
  logic [71:0]      second_data  [LANES];
  logic [1:0]       second_type  [LANES];
  logic             second_slot  [LANES];
  logic [LANES-1:0] granted;
  logic [LANES-1:0] head_taken;

  for (genvar index = 0; index < LANES; index++) begin : g_head
    logic taken;
    logic head_free;
    logic head_load;

    assign taken = lane_valid[index] && lane_pop[index];
    assign head_free = granted[index] || !head_valid[index];
    assign head_load = head_taken[index] || !head_valid[index];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        head_valid[index] <= 1'b0;
        second_valid[index] <= 1'b0;
        lane_pop[index] <= 1'b0;
      end else if (in_reset[index]) begin
        head_valid[index] <= 1'b0;
        second_valid[index] <= 1'b0;
        lane_pop[index] <= 1'b0;
      end else begin
        head_valid[index] <= !head_free || second_valid[index];
        second_valid[index] <= taken || (!head_free && second_valid[index]);
        lane_pop[index] <= !(taken || (!head_free && second_valid[index]));
      end

    always_ff @(posedge clk) begin
      if (head_load) {head_slot[index], head_type[index], head_data[index]} <= {second_slot[index], second_type[index], second_data[index]};
      if (lane_pop[index]) {second_slot[index], second_type[index], second_data[index]} <= {lane_slot[index], lane_type[index], lane_data[index]};
    end
  end

  // extent table, from the open commands that each lane takes
  logic [15:0] table_tag   [LANES][2];
  logic [7:0]  table_epoch [LANES][2];

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < 2; slot++)
        if (lane_open_valid[lane] && lane_open_slot[lane] == slot[0]) begin
          table_tag[lane][slot] <= lane_open_tag[lane];
          table_epoch[lane][slot] <= lane_open_epoch[lane];
        end

  // front end lane state, updated when a word is popped
  logic                    has_slot   [LANES];
  logic [3:0]              slot_of    [LANES];
  logic [BUFFER_SLOTS-1:0] slot_mask  [LANES];
  logic [9:0]              word_count [LANES];
  logic                    pi_seen    [LANES];

  // The record count takes a reservation three cycles after the pick, and
  // the pick uses the offer of the cycle before, so the registered offer
  // holds back one record for each reservation that can still be on its way.
  logic [4:0] record_free;
  logic       record_available;
  logic       reserved;
  logic       reserved_late;
  logic       released;
  logic       returned_record;

  // decide
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] follows;
  logic [LANES-1:0] request;
  logic [LANES-1:0] request_next;
  logic [LANES-1:0] ahead [LANES];
  logic [LANES-1:0] pick;
  logic             abort_held;
  logic             control_turn;
  logic             abort_turn;
  logic             announce_turn;
  logic             take_abort;
  logic             take_announce;
  logic             keep_announce;
  logic             announce_waiting;

  always_comb begin
    // the head, and the word behind a head that pops now, which keeps its slot unless it ends the sector
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = head_valid[lane] && !in_reset[lane]
                       && (head_type[lane] == LW_DATA ? has_slot[lane]
                                                      : head_type[lane] != LW_END || record_available);
      follows[lane] = second_valid[lane] && !in_reset[lane]
                      && (second_type[lane] == LW_DATA ? has_slot[lane] && (head_type[lane] == LW_DATA || head_type[lane] == LW_PI)
                                                       : second_type[lane] != LW_END || record_available);
    end

    // requests of the dispatcher take the whole cycle that follows their turn
    take_abort = abort_turn && abort_end_valid && abort_held && record_available;
    take_announce = announce_turn && announce_valid && record_available;
    keep_announce = take_announce && !announce_waiting;

    for (int lane = 0; lane < LANES; lane++) begin
      pick[lane] = request[lane] && !(|(request & ahead[lane]));
      request_next[lane] = granted[lane] ? follows[lane] : eligible[lane] && !pick[lane];
    end
  end

  assign abort_end_ready = take_abort;
  assign announce_ready = take_announce;

  // The pick works on requests registered a cycle earlier, from the head of
  // each lane that is not picked, or from the word behind the head of a lane
  // that pops. A request can only go stale by a lane reset, whose word then
  // pops dead, or miss a head that arrives after it, which waits a cycle.
  // Words of one lane are at least two cycles apart. A turn of the
  // dispatcher's requests drops the pick of its cycle, and the lane asks
  // again a cycle later.
  always_ff @(posedge clk or posedge rst)
    if (rst) request <= '0;
    else request <= running ? request_next : '0;

  // An announce taken while another waits is dropped, because the merger gives the waiting one the
  // epoch that is current when it leaves. The flag falls two cycles after the merger has filled in
  // the epoch, and the dispatcher offers an announce at least six cycles after its epoch steps,
  // which the merger sees four cycles after the step.
  always_ff @(posedge clk or posedge rst)
    if (rst) announce_waiting <= 1'b0;
    else if (keep_announce) announce_waiting <= 1'b1;
    else if (announce_filled) announce_waiting <= 1'b0;

  // A request is held for its lane one cycle after it shows, which never
  // delays a take, because no take follows another in the next cycle. The
  // lane must have shown in reset in the two cycles before the last, so a
  // take can come up to two cycles after the arbiter sees it leave reset.
  // A request is also taken for a lane that has been out of reset for two
  // cycles. An OPEN taken while the lanes are in reset is ended from the
  // table, and its request can arrive after the lane has left its reset. The
  // dispatcher sends that lane no OPEN until all its lost extents have ended,
  // so no word of the lane can end the same extent.
  logic [LANES-1:0] reset_settled;

  assign reset_settled = reset_steady | ~(in_reset | reset_seen);

  always_ff @(posedge clk or posedge rst)
    if (rst) abort_held <= 1'b0;
    else abort_held <= abort_end_valid && !take_abort && |(abort_end_select & reset_settled);

  logic        pop_control;
  logic        pop_abort;
  logic [2:0]  pop_control_lane;
  logic [15:0] pop_tag;
  logic [7:0]  pop_epoch;
  logic        pop_flag;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      control_turn <= 1'b0;
      abort_turn <= 1'b0;
      announce_turn <= 1'b0;
      granted <= '0;
      head_taken <= '0;
      pop_control <= 1'b0;
      pop_abort <= 1'b0;
      pop_control_lane <= '0;
    end else begin
      control_turn <= running && !control_turn && record_available
                      && ((abort_end_valid && abort_held) || announce_valid);
      abort_turn <= running && !control_turn && record_available && abort_end_valid && abort_held;
      announce_turn <= running && !control_turn && record_available && announce_valid
                       && !(abort_end_valid && abort_held);
      granted <= control_turn ? '0 : pick;
      head_taken <= control_turn ? '0 : pick & ~in_reset;
      pop_control <= take_abort || keep_announce;
      pop_abort <= take_abort;
      pop_control_lane <= abort_end_lane;
    end

  always_ff @(posedge clk) begin
    pop_tag <= abort_end_tag;
    pop_epoch <= take_abort ? abort_end_epoch : announce_epoch;
    pop_flag <= abort_end_first;
  end

  // Round robin from the lane after the last grant. The order follows the
  // grant one cycle late, which keeps it out of the decision path.
  logic any_granted;

  // the round robin order is total, so a lane is picked whenever one requests
  always_ff @(posedge clk or posedge rst)
    if (rst) any_granted <= 1'b0;
    else any_granted <= !control_turn && |request;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int other = 0; other < LANES; other++) ahead[lane][other] <= other < lane;
    end else if (any_granted) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int other = 0; other < LANES; other++) begin
          logic behind;
          behind = 1'b0;
          for (int last = 0; last < LANES; last++)
            if ((other + LANES - last - 1) % LANES < (lane + LANES - last - 1) % LANES) behind |= granted[last];
          ahead[lane][other] <= behind;
        end
    end

  // pop and lane multiplexer
  logic         pop_valid;
  logic [1:0]   pop_kind;
  logic [2:0]   pop_lane;
  logic [2:0]   pop_word_lane;
  logic [71:0]  pop_word;
  logic [1:0]   pop_type;
  (* keep *) logic [LANES-1:0] pop_end;
  logic         pop_extent_slot;
  logic [LANES-1:0] popped;
  logic         pop_has_slot;
  logic [3:0]   pop_slot;
  logic [9:0]   pop_count;
  logic         pop_pi_seen;
  logic [1:0]   pop_generation;
  operation_t   pop_operation;

  always_comb begin
    pop_word = '0;
    pop_type = LW_DATA;
    pop_extent_slot = 1'b0;
    pop_word_lane = '0;
    pop_has_slot = 1'b0;
    pop_slot = '0;
    pop_count = '0;
    pop_pi_seen = 1'b0;
    pop_generation = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (granted[lane]) begin
        pop_word |= head_data[lane];
        pop_type |= head_type[lane];
        pop_extent_slot |= head_slot[lane];
        pop_word_lane |= 3'(lane);
        pop_has_slot |= has_slot[lane];
        pop_slot |= slot_of[lane];
        pop_count |= word_count[lane];
        pop_pi_seen |= pi_seen[lane];
        pop_generation |= generation[lane];
      end

    for (int lane = 0; lane < LANES; lane++) begin
      popped[lane] = granted[lane] && head_valid[lane] && !in_reset[lane];
      pop_end[lane] = granted[lane] && head_type[lane] == LW_END;
    end
    pop_valid = pop_control || any_granted;
    pop_kind = pop_control ? (pop_abort ? OP_ABORT : OP_ANNOUNCE) : OP_WORD;
    pop_lane = pop_control ? pop_control_lane : pop_word_lane;
    reserved = pop_control || |pop_end;

    // ownership and completion are worked out two stages on, from these
    pop_operation.kind = pop_kind;
    pop_operation.live = popped;
    pop_operation.generation = pop_generation;
    pop_operation.lane = pop_lane;
    pop_operation.word_type = pop_type;
    pop_operation.extent_slot = pop_extent_slot;
    pop_operation.slot = pop_slot;
    pop_operation.address = pop_count[8:0];
    pop_operation.has_slot = pop_has_slot;
    pop_operation.full = pop_count[9];
    pop_operation.pi_seen = pop_pi_seen;
    pop_operation.tag = pop_tag;
    pop_operation.epoch = pop_epoch;
    pop_operation.flag = pop_flag;
  end

  // Slot allocation. One lane is looked at a cycle, from flags registered the
  // cycle before, and served the next. No request is made in the two cycles
  // after an allocation, so the free flag and the candidate, which takes two
  // stages, always come from a free map that already shows the last
  // allocation. Slots only return meanwhile, so the candidate stays free.
  logic [BUFFER_SLOTS-1:0] free_map;
  logic [3:0]              candidate;
  logic [BUFFER_SLOTS-1:0] candidate_mask;
  logic [3:0]              group_free;
  logic [BUFFER_SLOTS-1:0] group_lowest;
  logic                    any_free;
  logic [LANES-1:0]        scan_select;
  logic [LANES-1:0]        wants_slot;
  logic                    allocation_open;
  logic                    allocate;
  logic                    allocate_late;
  logic [LANES-1:0]        allocate_select;

  assign allocation_open = running && !allocate && !allocate_late && any_free;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan_select <= LANES'(1);
      wants_slot <= '0;
      allocate <= 1'b0;
      allocate_late <= 1'b0;
      allocate_select <= '0;
    end else begin
      scan_select <= {scan_select[LANES-2:0], scan_select[LANES-1]};
      for (int lane = 0; lane < LANES; lane++)
        wants_slot[lane] <= head_valid[lane] && head_type[lane] == LW_DATA && !has_slot[lane]
                            && !in_reset[lane] && !granted[lane];
      allocate <= allocation_open && |(scan_select & wants_slot);
      allocate_late <= allocate;
      allocate_select <= allocation_open ? scan_select & wants_slot : '0;
    end

  // free list
  logic                    resolve_free;
  logic [3:0]              resolve_free_slot;
  logic [BUFFER_SLOTS-1:0] slot_returned;
  logic [BUFFER_SLOTS-1:0] end_returned;
  logic [BUFFER_SLOTS-1:0] resolve_returned;
  logic [BUFFER_SLOTS-1:0] reset_returned;
  logic [BUFFER_SLOTS-1:0] reset_returned_map;
  logic [LANES-1:0]        lane_returned;

  logic                    check_stage_valid [3];
  operation_t              check_stage_side [3];
  logic [71:0]             check_stage_word [3];

  always_comb begin
    reset_returned = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_returned[lane]) reset_returned |= slot_mask[lane];
    candidate = '0;
    for (int slot = 0; slot < BUFFER_SLOTS; slot++)
      if (candidate_mask[slot]) candidate |= 4'(slot);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      free_map <= '1;
      reset_returned_map <= '0;
      candidate_mask <= BUFFER_SLOTS'(1);
      group_free <= '1;
      group_lowest <= {4{4'b0001}};
      any_free <= 1'b1;
    end else begin
      reset_returned_map <= reset_returned;
      free_map <= (free_map & ~(allocate ? candidate_mask : '0)) | slot_returned | end_returned | resolve_returned
                  | reset_returned_map;

      // lowest free slot of each group of four, then of the lowest group
      for (int group = 0; group < 4; group++) begin
        group_free[group] <= |free_map[4 * group +: 4];
        for (int slot = 0; slot < 4; slot++)
          group_lowest[4 * group + slot] <= free_map[4 * group + slot] && !(|(free_map[4 * group +: 4] & ((4'd1 << slot) - 4'd1)));
      end
      for (int group = 0; group < 4; group++)
        candidate_mask[4 * group +: 4] <= !(|(group_free & ((4'd1 << group) - 4'd1))) ? group_lowest[4 * group +: 4] : 4'd0;
      any_free <= |free_map;
    end

  // front end updates, from the lane's own signals to keep them shallow
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        has_slot[lane] <= 1'b0;
        slot_of[lane] <= '0;
        slot_mask[lane] <= '0;
        word_count[lane] <= '0;
        pi_seen[lane] <= 1'b0;
      end
    end else begin
      // An allocation goes ahead even into a lane reset, whose next cycle
      // returns the slot, because the free map has already given it out.
      for (int lane = 0; lane < LANES; lane++)
        if (allocate_select[lane]) begin
          has_slot[lane] <= 1'b1;
          slot_of[lane] <= candidate;
          slot_mask[lane] <= candidate_mask;
          word_count[lane] <= '0;
          pi_seen[lane] <= 1'b0;
        end else if (in_reset[lane]) begin
          has_slot[lane] <= 1'b0;
          word_count[lane] <= '0;
          pi_seen[lane] <= 1'b0;
        end else if (granted[lane] && head_valid[lane]) begin
          case (head_type[lane])
            LW_DATA: if (has_slot[lane] && !word_count[lane][9]) word_count[lane] <= word_count[lane] + 10'd1;
            LW_PI: if (has_slot[lane]) pi_seen[lane] <= 1'b1;
            default: begin
              has_slot[lane] <= 1'b0;
              word_count[lane] <= '0;
              pi_seen[lane] <= 1'b0;
            end
          endcase
        end
    end

  // ecc check after the lane multiplexer
  logic        check_valid;
  logic [71:0] check_word;
  operation_t  check_operation;
  logic        check_corrected;
  logic        check_uncorrectable;

  buffer_secded_decode #(.SIDE_BITS($bits(operation_t))) u_lane_check (
    .clk, .rst,
    .in_valid(pop_valid), .in_word(pop_word), .in_side(pop_operation),
    .out_valid(check_valid), .out_word(check_word), .out_side(check_operation),
    .out_corrected(check_corrected), .out_uncorrectable(check_uncorrectable),
    .stage_valid(check_stage_valid), .stage_side(check_stage_side), .stage_word(check_stage_word)
  );

  // back end lane state, updated when a word is resolved
  logic        sector_failed [LANES];
  logic        suppress      [LANES];
  logic        track_valid   [LANES];
  logic [3:0]  track_index   [LANES];
  logic [4:0]  delivered     [LANES];

  // ecc injection requests, armed until the write to their word or a new request
  logic        buffer_armed;
  logic        buffer_double;
  logic [13:0] buffer_address;
  logic        hold_inject;
  logic        buffer_fire;
  logic        slot_armed;
  logic        slot_double;
  logic        slot_low;
  logic [3:0]  slot_address;
  logic        slot_fire;
  logic        copy_armed;
  logic [3:0]  copy_slot;
  logic        copy_fire;

  // Lane look-up, ahead of the check. The lane and the reset since the pop
  // are taken two cycles ahead. The index of the next sector and the extent
  // table are read one cycle ahead, because only STATUS words use the index
  // and they are a sector apart, and an OPEN rewrites a table entry only
  // after its extent has ended. A lane reset that the arbiter sees after the
  // first of these cycles no longer drops the word, which is then resolved
  // as if the reset had come later.
  operation_t       early_op;
  operation_t       late_op;
  logic [LANES-1:0] early_select;
  logic             early_word;
  logic [LANES-1:0] early_dead;
  logic             early_valid;
  logic             early_live;
  logic             early_owned;
  logic             early_data;
  logic             early_pi;
  logic             early_status;
  logic             early_end;
  logic [BUFFER_SLOTS-1:0] early_slot;
  logic [4 * 8 - 1:0] early_check;
  (* keep *) logic [16 * 8 - 1:0] word_nibbles;

  assign early_op = check_stage_side[1];
  assign late_op = check_stage_side[2];
  assign word_nibbles = nibble_checks(check_stage_word[1][63:0]);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      early_select[lane] <= early_op.lane == 3'(lane);
      early_dead[lane] <= in_reset[lane] || generation[lane] != early_op.generation;
    end
    early_word <= early_op.kind == OP_WORD;
    early_valid <= check_stage_valid[1];
    early_live <= check_stage_valid[1] && early_op.kind == OP_WORD && |early_op.live;
    early_owned <= |early_op.live && early_op.has_slot && (early_op.word_type != LW_DATA || !early_op.full);
    for (int slot = 0; slot < BUFFER_SLOTS; slot++) early_slot[slot] <= early_op.slot == 4'(slot);
    early_data <= early_op.kind == OP_WORD && early_op.word_type == LW_DATA;
    early_pi <= early_op.kind == OP_WORD && early_op.word_type == LW_PI;
    early_status <= early_op.kind == OP_WORD && early_op.word_type == LW_STATUS;
    early_end <= early_op.kind == OP_WORD && early_op.word_type == LW_END;
    early_check <= group_checks(word_nibbles);
  end

  // Returns reach the free map two to four cycles late, as masks, which only
  // delays their reuse. The slot of an END word is taken back two stages into
  // the check.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_returned <= '0;
      end_returned <= '0;
      resolve_returned <= '0;
      lane_returned <= '0;
    end else begin
      for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
        slot_returned[slot] <= slot_release && slot_release_index == 4'(slot);
        end_returned[slot] <= early_end && early_owned && early_slot[slot];
        resolve_returned[slot] <= resolve_free && resolve_free_slot == 4'(slot);
      end
      for (int lane = 0; lane < LANES; lane++) lane_returned[lane] <= in_reset[lane] && has_slot[lane];
    end

  logic [LANES-1:0] lookup_select;
  logic             lookup_dead;
  logic             lookup_valid;
  logic             lookup_live;
  logic             lookup_owned;
  logic             lookup_data;
  logic             lookup_pi;
  logic             lookup_status;
  logic             lookup_end;
  logic             lookup_data_write;
  logic             lookup_pi_write;
  logic             lookup_status_owned;
  logic             lookup_status_live;
  logic             lookup_complete;
  logic [3:0]       lookup_bank;
  logic [3:0]       lookup_track_index;
  logic [15:0]      lookup_table_tag;
  logic [7:0]       lookup_table_epoch;
  logic [7:0]       lookup_check;
  logic             lookup_renewed;
  logic             lookup_match_old;
  logic             lookup_match_new;
  logic [13:0]      late_address;
  (* keep *) logic [6:0] pair_match_old;
  (* keep *) logic [6:0] pair_match_new;

  logic [13:0]      arriving_address;

  assign late_address = {1'b0, late_op.slot, late_op.address};
  assign arriving_address = inject_request.address;

  always_comb
    for (int pair = 0; pair < 7; pair++) begin
      pair_match_old[pair] = buffer_address[2 * pair +: 2] == late_address[2 * pair +: 2];
      pair_match_new[pair] = arriving_address[2 * pair +: 2] == late_address[2 * pair +: 2];
    end

  logic [3:0]       lane_track_index;
  logic [15:0]      lane_table_tag;
  logic [7:0]       lane_table_epoch;

  always_comb begin
    lane_track_index = '0;
    lane_table_tag = '0;
    lane_table_epoch = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (early_select[lane]) begin
        lane_track_index |= track_index[lane];
        lane_table_tag |= table_tag[lane][late_op.extent_slot];
        lane_table_epoch |= table_epoch[lane][late_op.extent_slot];
      end
  end

  always_ff @(posedge clk) begin
    lookup_select <= early_select;
    lookup_dead <= early_word && |(early_select & early_dead);
    lookup_valid <= early_valid;
    lookup_live <= early_live;
    lookup_owned <= early_owned;
    lookup_data <= early_data;
    lookup_pi <= early_pi;
    lookup_status <= early_status;
    lookup_end <= early_end;
    lookup_data_write <= early_live && early_data && early_owned;
    lookup_pi_write <= early_live && early_pi && early_owned;
    lookup_status_owned <= early_valid && early_status && early_owned;
    lookup_status_live <= early_live && early_status && early_owned;
    lookup_complete <= late_op.full && late_op.pi_seen;
    for (int bank = 0; bank < 4; bank++) lookup_bank[bank] <= late_op.slot[3:2] == 2'(bank);
    lookup_track_index <= lane_track_index;
    lookup_table_tag <= lane_table_tag;
    lookup_table_epoch <= lane_table_epoch;

    // An uncorrectable word leaves the decoder unchanged, so its fresh check
    // bits are formed from the inner stages.
    lookup_check <= sum_groups(early_check);

    // both the armed address and one arriving now, which replaces it
    lookup_renewed <= inject_buffer;
    lookup_match_old <= &pair_match_old;
    lookup_match_new <= &pair_match_new;
  end

  // Resolve, the decision with the looked-up lane, then the updates. Words
  // of one lane are at least two cycles apart, so the lane state read here
  // already holds the update made for the word before.
  operation_t  check_op;
  logic [2:0]  check_lane;
  logic        check_live;
  logic        check_dead;
  logic        check_owned;
  logic        check_data;
  logic        check_pi;
  logic        check_status;
  logic        check_end;
  logic        check_failed;
  logic        check_suppress;
  logic        check_track;
  logic [4:0]  check_delivered;
  logic        check_queue;
  logic        check_inject;

  always_comb begin
    check_op = check_operation;
    check_lane = check_op.lane;
    check_live = lookup_live;
    check_dead = lookup_dead;
    check_owned = lookup_owned;
    check_data = lookup_data;
    check_pi = lookup_pi;
    check_status = lookup_status;
    check_end = lookup_end;
    check_failed = 1'b0;
    check_suppress = 1'b0;
    check_track = 1'b0;
    check_delivered = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (lookup_select[lane]) begin
        check_failed |= sector_failed[lane];
        check_suppress |= suppress[lane];
        check_track |= track_valid[lane];
        check_delivered |= delivered[lane];
      end
    check_queue = lookup_status_live && !check_suppress && (!check_uncorrectable || check_track);
    check_inject = lookup_renewed ? lookup_match_new : lookup_match_old;
  end

  logic [2:0]  hold_lane;
  logic [LANES-1:0] hold_lane_select;
  logic [LANES-1:0] hold_update;
  logic [3:0]  hold_bank_write;
  logic [3:0]  hold_slot;
  logic [8:0]  hold_address;
  logic [55:0] hold_word;
  logic [71:0] hold_stored_word;
  logic        hold_corrected;
  logic        hold_uncorrectable;
  logic        hold_live;
  logic        hold_dead;
  logic        hold_data_write;
  logic        hold_data_load;
  logic        hold_fail;
  logic        hold_pi_write;
  logic        hold_status;
  logic        hold_queue;
  logic        hold_lost;
  logic        hold_resolve;
  logic        hold_sector_failed;
  logic        hold_end;
  logic        hold_end_release;
  logic        hold_abort;
  logic        hold_abort_first;
  logic        hold_announce;
  logic [3:0]  hold_track_index;
  logic [15:0] hold_table_tag;
  logic [7:0]  hold_table_epoch;
  logic [4:0]  hold_delivered;
  logic        hold_suppress;
  logic        hold_status_zero;
  logic [1:0]  hold_kind;
  logic [15:0] hold_abort_tag;
  logic [7:0]  hold_control_epoch;
  logic [4 * 8 - 1:0] hold_synthetic_check;
  (* keep *) logic [16 * 8 - 1:0] synthetic_nibbles;

  assign synthetic_nibbles = nibble_checks(synthetic_status(lookup_table_epoch, lookup_table_tag, lookup_track_index));

  // a dead word writes, queues and updates nothing
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hold_live <= 1'b0;
      hold_dead <= 1'b0;
      hold_update <= '0;
      hold_bank_write <= '0;
      hold_data_write <= 1'b0;
      hold_data_load <= 1'b0;
      hold_fail <= 1'b0;
      hold_pi_write <= 1'b0;
      hold_status <= 1'b0;
      hold_queue <= 1'b0;
      hold_lost <= 1'b0;
      hold_resolve <= 1'b0;
      hold_end <= 1'b0;
      hold_end_release <= 1'b0;
      hold_abort <= 1'b0;
      hold_announce <= 1'b0;
      hold_inject <= 1'b0;
    end else begin
      hold_live <= check_live;
      hold_dead <= check_dead;
      hold_update <= check_dead ? '0 : lookup_select;
      for (int bank = 0; bank < 4; bank++) hold_bank_write[bank] <= lookup_data_write && !check_dead && lookup_bank[bank];
      hold_data_write <= lookup_data_write && !check_dead;
      hold_data_load <= lookup_valid && check_data;
      hold_fail <= check_live && ((check_data && (check_uncorrectable || !check_owned))
                                  || (check_pi && check_owned && check_uncorrectable));
      hold_pi_write <= lookup_pi_write && !check_dead;
      hold_status <= check_live && check_status;
      hold_queue <= check_queue && !check_dead;
      hold_lost <= lookup_status_live && !check_suppress && check_uncorrectable && !check_track && !check_dead;

      // a STATUS that does not queue its slot gives the slot back, dead ones too
      hold_resolve <= lookup_status_owned && (!check_queue || check_dead);
      hold_end <= check_live && check_end && !check_dead;
      hold_end_release <= lookup_valid && check_end && (!check_live || check_dead);
      hold_abort <= check_valid && check_op.kind == OP_ABORT;
      hold_announce <= check_valid && check_op.kind == OP_ANNOUNCE;
      hold_inject <= buffer_armed && !inject_buffer && !buffer_fire && check_inject;
    end

  always_ff @(posedge clk) begin
    hold_lane <= check_lane;
    hold_lane_select <= lookup_select;
    hold_slot <= check_op.slot;
    hold_address <= check_op.address;
    hold_word <= check_word[55:0];

    // An uncorrectable word goes on with fresh check bits. Its sector is
    // already marked failed, and the read-out check would otherwise count the
    // same fault again as a buffer error.
    hold_stored_word <= check_uncorrectable ? {lookup_check, check_word[63:0]} : check_word;
    hold_corrected <= check_corrected;
    hold_uncorrectable <= check_uncorrectable;
    hold_sector_failed <= check_failed || check_uncorrectable || !lookup_complete;
    hold_abort_first <= check_op.flag;
    hold_track_index <= check_uncorrectable ? lookup_track_index : check_word[11:8];
    hold_table_tag <= lookup_table_tag;
    hold_table_epoch <= lookup_table_epoch;
    hold_delivered <= check_delivered;
    hold_suppress <= check_suppress;
    hold_status_zero <= check_word[7:0] == END_OK;
    hold_kind <= check_op.kind;
    hold_abort_tag <= check_op.tag;
    hold_control_epoch <= check_op.epoch;
    hold_synthetic_check <= group_checks(synthetic_nibbles);
  end

  // the computed guard, the lane of an injection and most side fields are not needed here
  logic unused;

  assign unused = &{1'b0, hold_word[47:32], inject_request.lane, inject_request.memory, check_stage_valid[0],
                    check_stage_valid[1], check_stage_valid[2], check_stage_word[0], check_stage_word[1],
                    check_stage_word[2], check_stage_side[0], early_op, late_op, check_op};

  // updates
  logic [2:0]  lane;
  logic        kill;
  logic [15:0] end_tag;
  logic [7:0]  end_epoch;
  logic [7:0]  end_status;
  logic [7:0]  end_detail;
  logic [63:0] record_data;
  logic        status_queue;
  logic        end_accept;
  logic        record_op;
  logic        record_write;
  logic        release_record;

  always_comb begin
    lane = hold_lane;
    kill = hold_dead;
    status_queue = hold_queue;
    end_accept = hold_end;
    record_op = hold_end || hold_abort || hold_announce;
    record_write = end_accept || hold_abort || hold_announce;
    release_record = hold_end_release;
    resolve_free = hold_resolve;
    resolve_free_slot = hold_slot;

    end_tag = hold_uncorrectable ? hold_table_tag : hold_word[31:16];
    end_epoch = hold_uncorrectable ? hold_table_epoch : hold_word[55:48];
    if (hold_uncorrectable || (hold_suppress && hold_status_zero)) begin
      end_status = END_ECC;
      end_detail = DET_LANE_ECC;
    end else begin
      end_status = hold_word[7:0];
      end_detail = hold_word[15:8];
    end

    record_data = '0;
    if (hold_kind == OP_ANNOUNCE) begin
      record_data[63] = 1'b1;
      record_data[55:48] = hold_control_epoch;
    end else if (hold_kind == OP_ABORT) begin
      record_data[58:56] = lane;
      record_data[55:48] = hold_control_epoch;
      record_data[47:32] = hold_abort_tag;
      record_data[20:16] = hold_abort_first ? hold_delivered : 5'd0;
      record_data[15:8] = DET_LANE_RESET;
      record_data[7:0] = END_ABORT;
    end else begin
      record_data[58:56] = lane;
      record_data[55:48] = end_epoch;
      record_data[47:32] = end_tag;
      record_data[20:16] = hold_delivered;
      record_data[15:8] = end_detail;
      record_data[7:0] = end_status;
    end
  end

  // a request for the ready queue copy is armed on its own
  assign buffer_fire = hold_inject && !inject_buffer && hold_data_write;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      buffer_armed <= 1'b0;
      buffer_double <= 1'b0;
      buffer_address <= '0;
      slot_armed <= 1'b0;
      slot_double <= 1'b0;
      slot_low <= 1'b0;
      slot_address <= '0;
      copy_armed <= 1'b0;
      copy_slot <= '0;
    end else begin
      if (inject_buffer) begin
        buffer_armed <= 1'b1;
        buffer_double <= inject_request.double_bit;
        buffer_address <= inject_request.address;
      end else if (buffer_fire) begin
        buffer_armed <= 1'b0;
      end

      if (inject_slot) begin
        slot_armed <= 1'b1;
        slot_double <= inject_request.double_bit;
        slot_low <= inject_low;
        slot_address <= inject_request.address[3:0];
      end else if (slot_fire) begin
        slot_armed <= 1'b0;
      end

      if (inject_copy) begin
        copy_armed <= 1'b1;
        copy_slot <= inject_request.address[3:0];
      end else if (copy_fire) begin
        copy_armed <= 1'b0;
      end
    end

  // data words to the buffer
  always_comb begin
    buffer_write_load = hold_data_load;
    buffer_write_enable = hold_bank_write;
    buffer_write_address = {hold_slot, hold_address};
    buffer_write_data = hold_stored_word;
    if (hold_inject && !inject_buffer) buffer_write_data[1:0] = hold_stored_word[1:0] ^ {buffer_double, 1'b1};
  end

  // A reset can reach a lane after its word was looked up, and the word then
  // updates what the lane's reset does not clear, as its commit requires.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int index = 0; index < LANES; index++) begin
        sector_failed[index] <= 1'b0;
        suppress[index] <= 1'b0;
        track_valid[index] <= 1'b0;
        track_index[index] <= '0;
        delivered[index] <= '0;
      end
    end else begin
      for (int index = 0; index < LANES; index++) begin
        if (hold_update[index]) begin
          if (hold_fail) sector_failed[index] <= 1'b1;
          if (hold_status) begin
            sector_failed[index] <= 1'b0;
            if (hold_lost) suppress[index] <= 1'b1;
          end
          if (hold_queue) begin
            delivered[index] <= hold_delivered + 5'd1;
            track_index[index] <= hold_track_index + 4'd1;
            if (!hold_uncorrectable) track_valid[index] <= 1'b1;
          end
          if (hold_end) begin
            sector_failed[index] <= 1'b0;
            suppress[index] <= 1'b0;
            track_valid[index] <= 1'b0;
            delivered[index] <= '0;
          end
        end
        if (in_reset[index]) begin
          sector_failed[index] <= 1'b0;
          suppress[index] <= 1'b0;
          track_valid[index] <= 1'b0;
        end

        // the abort of a running extent comes while its lane is in reset
        if (hold_abort && hold_abort_first && hold_lane_select[index]) delivered[index] <= '0;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_free <= 5'(RECORDS);
      record_available <= 1'b0;
      reserved_late <= 1'b0;
      released <= 1'b0;
      returned_record <= 1'b0;
    end else begin
      reserved_late <= reserved;
      released <= release_record;
      returned_record <= record_release;
      record_free <= record_free - 5'(reserved_late) + 5'(released) + 5'(returned_record);
      record_available <= reserved_late ? record_free >= 5'd5 : record_free >= 5'd4;
    end

  // commit
  logic        commit_pi;
  logic        commit_status;
  logic [2:0]  commit_lane;
  logic        commit_synthetic;
  logic [7:0]  commit_synthetic_check;
  logic [15:0] commit_tag;
  logic [7:0]  commit_epoch;
  logic [3:0]  commit_index;
  logic [3:0]  commit_slot;
  logic [71:0] commit_word;
  logic        commit_queue;
  logic [5:0]  commit_entry;
  logic [63:0] commit_copy;
  logic        commit_record;
  logic [63:0] commit_record_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      commit_pi <= 1'b0;
      commit_status <= 1'b0;
      commit_queue <= 1'b0;
      commit_record <= 1'b0;
      end_notice_valid <= 1'b0;
      end_notice_lane <= '0;
      end_notice_tag <= '0;
      ev_lane_corrected <= 1'b0;
      ev_lane_uncorrectable <= 1'b0;
      lane_drop_valid <= 1'b0;
      lane_drop_lane <= '0;
    end else begin
      commit_pi <= hold_pi_write;
      commit_status <= status_queue;
      commit_queue <= status_queue || record_write;
      commit_record <= record_write;
      end_notice_valid <= end_accept || hold_abort;
      end_notice_lane <= lane;
      end_notice_tag <= hold_abort ? hold_abort_tag : end_tag;
      ev_lane_corrected <= hold_live && !kill && hold_corrected;
      ev_lane_uncorrectable <= hold_live && !kill && hold_uncorrectable;
      lane_drop_valid <= hold_lost;
      lane_drop_lane <= lane;
    end

  always_ff @(posedge clk) begin
    commit_synthetic <= hold_uncorrectable;
    commit_synthetic_check <= sum_groups(hold_synthetic_check);
    commit_tag <= hold_table_tag;
    commit_epoch <= hold_table_epoch;
    commit_index <= hold_track_index;
    commit_slot <= hold_slot;
    commit_lane <= lane;
    commit_word <= hold_stored_word;
    commit_entry <= {record_op, hold_sector_failed, hold_slot};
    commit_copy <= record_op ? record_data : {8'h00, end_epoch, end_tag, 11'h000, 1'b0, hold_track_index, 16'h0000};
    commit_record_data <= record_data;
  end

  // the slot comparisons of the injections, with a request that arrives meanwhile
  logic slot_match;
  logic copy_match;

  always_ff @(posedge clk) begin
    slot_match <= inject_slot ? inject_low && inject_request.address[3:0] == hold_slot : slot_low && slot_address == hold_slot;
    copy_match <= (inject_copy ? inject_request.address[3:0] : copy_slot) == hold_slot;
  end

  // The encoders get a stage of their own, so the tables and the queue are
  // written one cycle after the commit registers.
  assign slot_fire = slot_armed && !inject_slot && commit_status && slot_match;
  assign copy_fire = copy_armed && !inject_copy && commit_status && copy_match;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pi_write_enable <= 1'b0;
      status_write_enable <= 1'b0;
      queue_write_enable <= 1'b0;
      record_write_enable <= 1'b0;
      status_write_flip <= '0;
      queue_write_flip <= 1'b0;
    end else begin
      pi_write_enable <= commit_pi;
      status_write_enable <= commit_status;
      queue_write_enable <= commit_queue;
      record_write_enable <= commit_record;
      status_write_flip <= slot_fire ? {slot_double, 1'b1} : 2'b00;
      queue_write_flip <= copy_fire;
    end

  logic [63:0] record_write_data;
  logic [4 * 8 - 1:0] record_check;
  (* keep *) logic [16 * 8 - 1:0] record_nibbles;
  (* keep *) logic [13:0] entry_nibbles;

  assign record_nibbles = nibble_checks(commit_record_data);

  // the bits that the ready queue stores, the others of the copy are zero
  always_comb begin
    logic [55:0] stored;
    stored = {1'b0, commit_entry, commit_copy[63], commit_copy[58:32], commit_copy[20:0]};
    for (int nibble = 0; nibble < 14; nibble++) entry_nibbles[nibble] = ^stored[4 * nibble +: 4];
  end

  always_ff @(posedge clk) begin
    table_write_slot <= commit_slot;
    pi_write_word <= commit_word;
    status_write_word <= commit_synthetic ? {commit_synthetic_check, synthetic_status(commit_epoch, commit_tag, commit_index)}
                                          : commit_word;
    queue_write_entry <= commit_entry;
    queue_write_copy <= commit_copy;
    queue_write_lane <= commit_lane;
    queue_write_parity <= ^entry_nibbles;
    record_write_data <= commit_record_data;
    record_check <= group_checks(record_nibbles);
  end

  assign record_write_word = {sum_groups(record_check), record_write_data};

endmodule
