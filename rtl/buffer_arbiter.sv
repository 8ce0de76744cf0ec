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
  output logic        queue_write_flip,
  output logic        record_write_enable,
  output logic [71:0] record_write_word,

  input  logic        inject_valid,
  input  inject_t     inject_request,
  output logic        ev_lane_corrected,
  output logic        ev_lane_uncorrectable,
  output logic        lane_drop_valid,
  output logic [2:0]  lane_drop_lane
);

  localparam logic [1:0] OP_WORD     = 2'd0;
  localparam logic [1:0] OP_ABORT    = 2'd1;
  localparam logic [1:0] OP_ANNOUNCE = 2'd2;

  // Same code as secded_encode of pi_pkg. The overall parity is taken from
  // the data bits that feed an even number of check bits, so its XOR tree
  // does not wait for the check bits.
  function automatic logic [71:0] encode(input logic [63:0] data);
    logic [63:0] even;
    for (int i = 0; i < 64; i++) even[i] = $countones(secded_position(i)) % 2 == 0;
    return {^(data & even), secded_hamming(data), data};
  endfunction

  typedef struct packed {
    logic [1:0]  kind;
    logic        live;
    logic [1:0]  generation;
    logic [2:0]  lane;
    logic [1:0]  word_type;
    logic        extent_slot;
    logic [3:0]  slot;
    logic [8:0]  address;
    logic        owned;
    logic        complete;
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
  logic [1:0]       generation [LANES];

  always_ff @(posedge clk or posedge rst)
    if (rst) in_reset <= '1;
    else for (int lane = 0; lane < LANES; lane++) in_reset[lane] <= lane_in_reset[lane];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reset_seen <= '0;
      for (int lane = 0; lane < LANES; lane++) generation[lane] <= '0;
    end else begin
      reset_seen <= in_reset;
      for (int lane = 0; lane < LANES; lane++)
        if (in_reset[lane] && !reset_seen[lane]) generation[lane] <= generation[lane] + 2'd1;
    end

  // lane heads, one slice a lane, emptied while the lane is in reset
  logic             head_valid [LANES];
  logic [71:0]      head_data  [LANES];
  logic [1:0]       head_type  [LANES];
  logic             head_slot  [LANES];
  logic [LANES-1:0] granted;

  for (genvar index = 0; index < LANES; index++) begin : g_head
    register_slice #(.WIDTH(75)) u_head (
      .clk, .rst, .flush(in_reset[index]),
      .in_valid(lane_valid[index]), .in_ready(lane_pop[index]),
      .in_data({lane_slot[index], lane_type[index], lane_data[index]}),
      .out_valid(head_valid[index]), .out_ready(granted[index]),
      .out_data({head_slot[index], head_type[index], head_data[index]})
    );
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
  logic             has_slot   [LANES];
  logic [3:0]       slot_of    [LANES];
  logic [9:0]       word_count [LANES];
  logic             pi_seen    [LANES];

  // The record count takes a reservation three cycles after the decision, so
  // the registered offer holds back one record for each reservation that can
  // still be on its way.
  logic [4:0] record_free;
  logic       record_available;
  logic       reserved;
  logic       reserved_late;
  logic       released;
  logic       returned_record;

  // decide
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] ahead [LANES];
  logic [LANES-1:0] pick;
  logic             abort_held;
  logic             control_turn;
  logic             take_abort;
  logic             take_announce;
  logic             keep_announce;
  logic             announce_waiting;
  logic             take_lane;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      eligible[lane] = head_valid[lane] && !in_reset[lane] && !granted[lane]
                       && (head_type[lane] == LW_DATA ? has_slot[lane]
                                                      : head_type[lane] != LW_END || record_available);


    // requests of the dispatcher take the whole cycle that follows their request
    take_abort = control_turn && abort_end_valid && abort_held && record_available;
    take_announce = control_turn && announce_valid && record_available && !take_abort;
    keep_announce = take_announce && !announce_waiting;
    take_lane = running && !control_turn;

    for (int lane = 0; lane < LANES; lane++)
      pick[lane] = take_lane && eligible[lane] && !(|(eligible & ahead[lane]));
  end

  assign abort_end_ready = take_abort;
  assign announce_ready = take_announce;

  // An announce taken while another waits is dropped, because the merger gives the waiting one the
  // epoch that is current when it leaves. The flag falls two cycles after the merger has filled in
  // the epoch, and the dispatcher offers an announce at least six cycles after its epoch steps,
  // which the merger sees three cycles after the step.
  always_ff @(posedge clk or posedge rst)
    if (rst) announce_waiting <= 1'b0;
    else if (keep_announce) announce_waiting <= 1'b1;
    else if (announce_filled) announce_waiting <= 1'b0;

  // A request is held for its lane one cycle after it shows, which never
  // delays a take, because no take follows another in the next cycle.
  always_ff @(posedge clk or posedge rst)
    if (rst) abort_held <= 1'b0;
    else begin
      abort_held <= 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (abort_end_lane == 3'(lane)) abort_held <= abort_end_valid && in_reset[lane] && reset_seen[lane] && !take_abort;
    end

  logic        pop_control;
  logic        pop_abort;
  logic [2:0]  pop_control_lane;
  logic [15:0] pop_tag;
  logic [7:0]  pop_epoch;
  logic        pop_flag;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      control_turn <= 1'b0;
      granted <= '0;
      pop_control <= 1'b0;
      pop_abort <= 1'b0;
      pop_control_lane <= '0;
    end else begin
      control_turn <= running && !control_turn && record_available
                      && ((abort_end_valid && abort_held) || announce_valid);
      granted <= pick;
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
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int other = 0; other < LANES; other++) ahead[lane][other] <= other < lane;
    end else if (|granted) begin
      for (int last = 0; last < LANES; last++)
        if (granted[last])
          for (int lane = 0; lane < LANES; lane++)
            for (int other = 0; other < LANES; other++)
              ahead[lane][other] <= (other + LANES - last - 1) % LANES < (lane + LANES - last - 1) % LANES;
    end

  // pop and lane multiplexer
  logic         pop_valid;
  logic [1:0]   pop_kind;
  logic [2:0]   pop_lane;
  logic [2:0]   pop_word_lane;
  logic [71:0]  pop_word;
  logic [1:0]   pop_type;
  logic         pop_extent_slot;
  logic         popped;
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
    popped = 1'b0;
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
        popped |= head_valid[lane] && !in_reset[lane];
        pop_word_lane |= 3'(lane);
        pop_has_slot |= has_slot[lane];
        pop_slot |= slot_of[lane];
        pop_count |= word_count[lane];
        pop_pi_seen |= pi_seen[lane];
        pop_generation |= generation[lane];
      end

    pop_valid = pop_control || |granted;
    pop_kind = pop_control ? (pop_abort ? OP_ABORT : OP_ANNOUNCE) : OP_WORD;
    pop_lane = pop_control ? pop_control_lane : pop_word_lane;
    reserved = pop_control || (|granted && pop_type == LW_END);

    pop_operation.kind = pop_kind;
    pop_operation.live = popped;
    pop_operation.generation = pop_generation;
    pop_operation.lane = pop_lane;
    pop_operation.word_type = pop_type;
    pop_operation.extent_slot = pop_extent_slot;
    pop_operation.slot = pop_slot;
    pop_operation.address = pop_count[8:0];
    pop_operation.owned = popped && pop_has_slot && (pop_type != LW_DATA || !pop_count[9]);
    pop_operation.complete = pop_count == 10'(SECTOR_WORDS) && pop_pi_seen;
    pop_operation.tag = pop_tag;
    pop_operation.epoch = pop_epoch;
    pop_operation.flag = pop_flag;
  end

  // Slot allocation. One lane is looked at a cycle and served the next. No
  // request is made in the cycle of an allocation, so the candidate is
  // always taken from a free map that already shows the last allocation.
  logic [BUFFER_SLOTS-1:0] free_map;
  logic [3:0]              candidate;
  logic [2:0]              scan;
  logic                    allocate;
  logic [LANES-1:0]        allocate_select;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      allocate <= 1'b0;
      allocate_select <= '0;
    end else begin
      allocate <= 1'b0;
      allocate_select <= '0;
      for (int lane = 0; lane < LANES; lane++)
        if (scan == 3'(lane) && running && !allocate && |free_map && head_valid[lane] && head_type[lane] == LW_DATA
            && !has_slot[lane] && !in_reset[lane] && !granted[lane]) begin
          allocate <= 1'b1;
          allocate_select[lane] <= 1'b1;
        end
    end

  // free list
  logic                    pop_free;
  logic                    resolve_free;
  logic [3:0]              resolve_free_slot;
  logic [BUFFER_SLOTS-1:0] returned;
  logic [BUFFER_SLOTS-1:0] reset_returned;
  logic [BUFFER_SLOTS-1:0] returned_map;
  logic [BUFFER_SLOTS-1:0] reset_returned_map;
  logic                    slot_returned;
  logic [3:0]              slot_returned_index;

  logic                    end_returned;
  logic [3:0]              end_returned_slot;
  logic                    resolve_returned;
  logic [3:0]              resolve_returned_slot;

  // returns reach the free map a cycle late, which only delays their reuse
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_returned <= 1'b0;
      slot_returned_index <= '0;
      end_returned <= 1'b0;
      end_returned_slot <= '0;
      resolve_returned <= 1'b0;
      resolve_returned_slot <= '0;
    end else begin
      slot_returned <= slot_release;
      slot_returned_index <= slot_release_index;
      end_returned <= pop_free;
      end_returned_slot <= pop_slot;
      resolve_returned <= resolve_free;
      resolve_returned_slot <= resolve_free_slot;
    end

  assign pop_free = popped && pop_type == LW_END && pop_has_slot;

  always_comb begin
    reset_returned = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (in_reset[lane] && has_slot[lane]) reset_returned[slot_of[lane]] = 1'b1;
    returned = '0;
    if (end_returned) returned[end_returned_slot] = 1'b1;
    if (resolve_returned) returned[resolve_returned_slot] = 1'b1;
    if (slot_returned) returned[slot_returned_index] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      free_map <= '1;
      returned_map <= '0;
      reset_returned_map <= '0;
      candidate <= '0;
      scan <= '0;
    end else begin
      returned_map <= returned;
      reset_returned_map <= reset_returned;
      free_map <= (free_map & ~(allocate ? BUFFER_SLOTS'(1) << candidate : '0)) | returned_map | reset_returned_map;
      for (int slot = BUFFER_SLOTS - 1; slot >= 0; slot--)
        if (free_map[slot]) candidate <= 4'(slot);
      scan <= scan == 3'(LANES - 1) ? 3'd0 : scan + 3'd1;
    end

  // front end updates, from the lane's own signals to keep them shallow
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        has_slot[lane] <= 1'b0;
        slot_of[lane] <= '0;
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
    .out_corrected(check_corrected), .out_uncorrectable(check_uncorrectable)
  );

  // back end lane state, updated when a word is resolved
  logic        sector_failed [LANES];
  logic        suppress      [LANES];
  logic        track_valid   [LANES];
  logic [3:0]  track_index   [LANES];
  logic [4:0]  delivered     [LANES];

  // Resolve in two stages, the decision with a lane read, then the updates
  // with the check for a lane reset since the pop. Words of one lane are at
  // least two cycles apart, so the read never misses the update made for the
  // word before.
  operation_t  check_op;
  logic [2:0]  check_lane;
  logic        check_live;
  logic        check_owned;
  logic        check_data;
  logic        check_pi;
  logic        check_status;
  logic        check_end;
  logic        check_failed;
  logic        check_suppress;
  logic        check_track;
  logic [15:0] check_table_tag;
  logic [7:0]  check_table_epoch;
  logic [3:0]  check_track_index;
  logic [4:0]  check_delivered;
  logic        check_queue;

  always_comb begin
    check_op = check_operation;
    check_lane = check_op.lane;
    check_live = check_valid && check_op.kind == OP_WORD && check_op.live;
    check_owned = check_op.owned;
    check_data = check_op.kind == OP_WORD && check_op.word_type == LW_DATA;
    check_pi = check_op.kind == OP_WORD && check_op.word_type == LW_PI;
    check_status = check_op.kind == OP_WORD && check_op.word_type == LW_STATUS;
    check_end = check_op.kind == OP_WORD && check_op.word_type == LW_END;
    check_failed = sector_failed[check_lane];
    check_suppress = suppress[check_lane];
    check_track = track_valid[check_lane];
    check_table_tag = table_tag[check_lane][check_op.extent_slot];
    check_table_epoch = table_epoch[check_lane][check_op.extent_slot];
    check_track_index = track_index[check_lane];
    check_delivered = delivered[check_lane];

    check_queue = check_live && check_status && check_owned && !check_suppress && (!check_uncorrectable || check_track);
  end

  logic        hold_word_op;
  logic [2:0]  hold_lane;
  logic [LANES-1:0] hold_lane_select;
  logic [3:0]  hold_bank_write;
  logic [3:0]  hold_slot;
  logic [8:0]  hold_address;
  logic [55:0] hold_word;
  logic [71:0] hold_stored_word;
  logic        hold_corrected;
  logic        hold_uncorrectable;
  logic        hold_live;
  logic        hold_alive;
  logic        hold_data_write;
  logic        hold_data_load;
  logic        hold_fail;
  logic        hold_pi_write;
  logic        hold_status;
  logic        hold_queue;
  logic        hold_lost;
  logic        hold_status_free;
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

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hold_live <= 1'b0;
      hold_alive <= 1'b0;
      hold_bank_write <= '0;
      hold_data_write <= 1'b0;
      hold_data_load <= 1'b0;
      hold_fail <= 1'b0;
      hold_pi_write <= 1'b0;
      hold_status <= 1'b0;
      hold_queue <= 1'b0;
      hold_lost <= 1'b0;
      hold_status_free <= 1'b0;
      hold_end <= 1'b0;
      hold_end_release <= 1'b0;
      hold_abort <= 1'b0;
      hold_announce <= 1'b0;
    end else begin
      hold_live <= check_live;
      hold_alive <= check_op.generation == generation[check_lane] && !in_reset[check_lane];
      for (int bank = 0; bank < 4; bank++)
        hold_bank_write[bank] <= check_live && check_data && check_owned && check_op.slot[3:2] == 2'(bank);
      hold_data_write <= check_live && check_data && check_owned;
      hold_data_load <= check_valid && check_data;
      hold_fail <= check_live && ((check_data && (check_uncorrectable || !check_owned))
                                  || (check_pi && check_owned && check_uncorrectable));
      hold_pi_write <= check_live && check_pi && check_owned;
      hold_status <= check_live && check_status;
      hold_queue <= check_queue;
      hold_lost <= check_live && check_status && check_owned && !check_suppress && check_uncorrectable && !check_track;

      // a STATUS that does not queue its slot gives the slot back, killed ones too
      hold_status_free <= check_valid && check_status && check_owned && !check_queue;
      hold_end <= check_live && check_end;
      hold_end_release <= check_valid && check_end && !check_live;
      hold_abort <= check_valid && check_op.kind == OP_ABORT;
      hold_announce <= check_valid && check_op.kind == OP_ANNOUNCE;
    end

  always_ff @(posedge clk) begin
    hold_word_op <= check_op.kind == OP_WORD;
    hold_lane <= check_lane;
    for (int index = 0; index < LANES; index++) hold_lane_select[index] <= check_lane == 3'(index);
    hold_slot <= check_op.slot;
    hold_address <= check_op.address;
    hold_word <= check_word[55:0];

    // An uncorrectable word goes on with fresh check bits. Its sector is
    // already marked failed, and the read-out check would otherwise count the
    // same fault again as a buffer error.
    hold_stored_word <= check_uncorrectable ? encode(check_word[63:0]) : check_word;
    hold_corrected <= check_corrected;
    hold_uncorrectable <= check_uncorrectable;
    hold_sector_failed <= check_failed || check_uncorrectable || !check_op.complete;
    hold_abort_first <= check_op.flag;
    hold_track_index <= check_uncorrectable ? check_track_index : check_word[11:8];
    hold_table_tag <= check_table_tag;
    hold_table_epoch <= check_table_epoch;
    hold_delivered <= check_delivered;
    hold_suppress <= check_suppress;
    hold_status_zero <= check_word[7:0] == END_OK;
    hold_kind <= check_op.kind;
    hold_abort_tag <= check_op.tag;
    hold_control_epoch <= check_op.epoch;
  end

  // the computed guard and the lane of an injection are not needed here
  logic unused;

  assign unused = &{1'b0, hold_word[47:32], inject_request.lane};

  // updates, with a last look at the lane reset
  logic [2:0]  lane;
  logic [LANES-1:0] dead;
  logic        kill;
  logic [15:0] end_tag;
  logic [7:0]  end_epoch;
  logic [7:0]  end_status;
  logic [7:0]  end_detail;
  logic [63:0] record_data;
  logic       status_queue;
  logic       end_accept;
  logic       record_op;
  logic       record_write;
  logic       release_record;

  always_comb begin
    lane = hold_lane;
    for (int index = 0; index < LANES; index++) dead[index] = in_reset[index] || !hold_alive;
    kill = hold_word_op && |(hold_lane_select & dead);
    status_queue = hold_queue && !kill;
    end_accept = hold_end && !kill;
    record_op = hold_end || hold_abort || hold_announce;
    record_write = end_accept || hold_abort || hold_announce;
    release_record = hold_end_release || (hold_end && kill);
    resolve_free = hold_status_free || (hold_queue && kill);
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

  // ecc injection, armed until the write to its word or a new request
  logic        buffer_arrive;
  logic        buffer_armed;
  logic        buffer_double;
  logic [13:0] buffer_address;
  logic        hold_inject;
  logic        buffer_fire;
  logic        slot_arrive;
  logic        slot_armed;
  logic        slot_double;
  logic [13:0] slot_address;
  logic        slot_fire;
  logic        copy_arrive;
  logic        copy_armed;
  logic [3:0]  copy_slot;
  logic        copy_fire;

  // address bit 4 of a slot request aims at the ready queue copy of the entry, armed on its own
  assign buffer_arrive = inject_valid && inject_request.memory == INJ_BUFFER;
  assign slot_arrive = inject_valid && inject_request.memory == INJ_SLOT && !inject_request.address[4];
  assign copy_arrive = inject_valid && inject_request.memory == INJ_SLOT && inject_request.address[4];
  assign buffer_fire = hold_inject && !buffer_arrive && hold_data_write && !kill;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      buffer_armed <= 1'b0;
      buffer_double <= 1'b0;
      buffer_address <= '0;
      hold_inject <= 1'b0;
      slot_armed <= 1'b0;
      slot_double <= 1'b0;
      slot_address <= '0;
      copy_armed <= 1'b0;
      copy_slot <= '0;
    end else begin
      if (buffer_arrive) begin
        buffer_armed <= 1'b1;
        buffer_double <= inject_request.double_bit;
        buffer_address <= inject_request.address;
      end else if (buffer_fire) begin
        buffer_armed <= 1'b0;
      end
      hold_inject <= buffer_armed && !buffer_arrive && !buffer_fire
                     && buffer_address == {1'b0, check_op.slot, check_op.address};

      if (slot_arrive) begin
        slot_armed <= 1'b1;
        slot_double <= inject_request.double_bit;
        slot_address <= inject_request.address;
      end else if (slot_fire) begin
        slot_armed <= 1'b0;
      end

      if (copy_arrive) begin
        copy_armed <= 1'b1;
        copy_slot <= inject_request.address[3:0];
      end else if (copy_fire) begin
        copy_armed <= 1'b0;
      end
    end

  // data words to the buffer
  always_comb begin
    buffer_write_load = hold_data_load;
    for (int bank = 0; bank < 4; bank++) buffer_write_enable[bank] = hold_bank_write[bank] && !kill;
    buffer_write_address = {hold_slot, hold_address};
    buffer_write_data = hold_stored_word;
    if (hold_inject && !buffer_arrive) buffer_write_data[1:0] = hold_stored_word[1:0] ^ {buffer_double, 1'b1};
  end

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
      for (int index = 0; index < LANES; index++)
        if (in_reset[index]) begin
          sector_failed[index] <= 1'b0;
          suppress[index] <= 1'b0;
          track_valid[index] <= 1'b0;
        end else if (hold_lane_select[index] && !dead[index]) begin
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

      // the abort of a running extent comes while its lane is in reset
      if (hold_abort && hold_abort_first) delivered[lane] <= '0;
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
      record_available <= reserved_late ? |record_free[4:2] : |record_free[4:2] || &record_free[1:0];
    end

  // commit
  logic        commit_pi;
  logic        commit_status;
  logic [2:0]  commit_lane;
  logic        commit_synthetic;
  logic [3:0]  commit_slot;
  logic [71:0] commit_word;
  logic [15:0] commit_tag;
  logic [7:0]  commit_epoch;
  logic [3:0]  commit_index;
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
      commit_pi <= hold_pi_write && !kill;
      commit_status <= status_queue;
      commit_queue <= status_queue || record_write;
      commit_record <= record_write;
      end_notice_valid <= end_accept || hold_abort;
      end_notice_lane <= lane;
      end_notice_tag <= hold_abort ? hold_abort_tag : end_tag;
      ev_lane_corrected <= hold_live && !kill && hold_corrected;
      ev_lane_uncorrectable <= hold_live && !kill && hold_uncorrectable;
      lane_drop_valid <= hold_lost && !kill;
      lane_drop_lane <= lane;
    end

  always_ff @(posedge clk) begin
    commit_synthetic <= hold_uncorrectable;
    commit_slot <= hold_slot;
    commit_lane <= lane;
    commit_word <= hold_stored_word;
    commit_tag <= hold_table_tag;
    commit_epoch <= hold_table_epoch;
    commit_index <= hold_track_index;
    commit_entry <= {record_op, hold_sector_failed, hold_slot};
    commit_copy <= record_op ? record_data : {8'h00, end_epoch, end_tag, 11'h000, 1'b0, hold_track_index, 16'h0000};
    commit_record_data <= record_data;
  end

  // The encoders get a stage of their own, so the tables and the queue are
  // written one cycle after the commit registers.
  assign slot_fire = slot_armed && !slot_arrive && commit_status && slot_address == {10'h000, commit_slot};
  assign copy_fire = copy_armed && !copy_arrive && commit_status && copy_slot == commit_slot;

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

  always_ff @(posedge clk) begin
    table_write_slot <= commit_slot;
    pi_write_word <= commit_word;
    status_write_word <= commit_synthetic
                       ? encode({8'h00, commit_epoch, 16'h0000, commit_tag, 4'h0, commit_index, 8'(1 << ST_ECC)})
                       : commit_word;
    queue_write_entry <= commit_entry;
    queue_write_copy <= commit_copy;
    queue_write_lane <= commit_lane;
    record_write_word <= encode(commit_record_data);
  end

endmodule
