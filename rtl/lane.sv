module lane
  import pi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         engine_clk,
  input  logic         engine_rst,

  input  logic         stage_wr_en,
  input  logic [63:0]  stage_wr_data,
  output logic         stage_full,
  output logic [9:0]   stage_wr_ptr,
  output logic [9:0]   stage_used,

  input  logic         stash_wr_en,
  input  logic [4:0]   stash_addr,
  input  logic [63:0]  stash_data,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_type,
  input  extent_desc_t cmd_desc,
  input  logic         cmd_slot,
  input  logic [9:0]   cmd_pointer,

  input  logic         answer_valid,
  input  logic [2:0]   answer_lane,
  input  logic         answer_slot,
  input  app_check_t   answer_check,

  output logic         lane_valid,
  output logic [71:0]  lane_data,
  output logic [1:0]   lane_type,
  output logic         lane_slot,
  input  logic         lane_pop,
  output logic         lane_in_reset,

  input  logic         inject_core_valid,
  input  inject_t      inject_core,
  input  logic         inject_engine_valid,
  input  inject_t      inject_engine,

  output logic         ev_stage_corrected,
  output logic         ev_stage_uncorrectable,
  output logic         ev_window_corrected,
  output logic         ev_window_uncorrectable,
  output logic         ev_stash_corrected,
  output logic         ev_stash_uncorrectable
);

  localparam int COMMAND_BITS = 2 + $bits(extent_desc_t) + 1 + 10;

  // one reset source for both sides of every crossing of the lane
  // both resets also gate transfers and cross as levels
  /* verilator lint_off SYNCASYNCNET */
  logic combined_rst;
  logic core_side_rst;
  logic engine_side_rst;
  logic engine_reset_at_core;
  /* verilator lint_on SYNCASYNCNET */
  logic engine_rst_lane;
  logic in_reset;

  // the join takes the engine reset from a flop of this lane, so that yosys cannot share one LUT
  // between all six lanes, and the join is placed with the lane
  (* keep *)
  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst) engine_rst_lane <= 1'b1;
    else engine_rst_lane <= 1'b0;

  assign combined_rst = core_rst || engine_rst_lane;

  reset_sync u_core_reset (.clk(core_clk), .rst_in(combined_rst), .rst_out(core_side_rst));
  reset_sync u_engine_reset (.clk(engine_clk), .rst_in(combined_rst), .rst_out(engine_side_rst));

  cdc_sync #(.RESET_VALUE(1'b1)) u_engine_reset_sync (
    .clk(core_clk), .rst(core_side_rst), .d(engine_side_rst), .q(engine_reset_at_core)
  );

  // every flop that in_reset feeds is held by core_side_rst itself, and engine_reset_at_core is set
  // by it, so the core side reset adds nothing here and stays off the data paths
  assign in_reset = engine_reset_at_core;

  // the command slice sits by the dispatcher, far from the reset flops, so it is gated by a copy
  // of in_reset of its own, which ends a cycle later
  logic command_blocked;

  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) command_blocked <= 1'b1;
    else command_blocked <= engine_reset_at_core;

  // boundary registers, so that the wires to the dispatcher and the buffer run from flop to flop
  logic        stage_wr_en_q;
  logic [63:0] stage_wr_data_q;
  logic        stash_wr_en_q;
  logic [4:0]  stash_addr_q;
  logic [63:0] stash_data_q;
  logic        stage_full_fifo;
  logic [9:0]  stage_wr_ptr_fifo;
  logic [9:0]  stage_used_fifo;

  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) begin
      stage_wr_en_q <= 1'b0;
      stash_wr_en_q <= 1'b0;
      stage_full <= 1'b1;
      stage_wr_ptr <= '0;
      stage_used <= '0;
      lane_in_reset <= 1'b1;
    end else begin
      stage_wr_en_q <= stage_wr_en;
      stash_wr_en_q <= stash_wr_en;
      stage_full <= stage_full_fifo;
      stage_wr_ptr <= stage_wr_ptr_fifo;
      stage_used <= stage_used_fifo;
      lane_in_reset <= in_reset;
    end

  always_ff @(posedge core_clk) begin
    stage_wr_data_q <= stage_wr_data;
    stash_addr_q <= stash_addr;
    stash_data_q <= stash_data;
  end

  // injection requests, aimed at one word address
  function automatic logic [71:0] flip(input logic double_bit);
    return {70'd0, double_bit, 1'b1};
  endfunction

  logic        core_request;
  logic [2:0]  core_memory;
  logic        core_double;
  logic [8:0]  core_address;
  logic        engine_request;
  logic [2:0]  engine_memory;
  logic        engine_double;
  logic [10:0] engine_address;

  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) core_request <= 1'b0;
    else core_request <= inject_core_valid && inject_core.lane == 3'(LANE);

  // each lane keeps its own copy of the request fields, which yosys would otherwise merge into one
  // set that the other lanes reach across the die
  (* keep *)
  always_ff @(posedge core_clk) begin
    core_memory <= inject_core.memory;
    core_double <= inject_core.double_bit;
    core_address <= inject_core.address[8:0];
  end

  always_ff @(posedge engine_clk or posedge engine_side_rst)
    if (engine_side_rst) engine_request <= 1'b0;
    else engine_request <= inject_engine_valid && inject_engine.lane == 3'(LANE);

  (* keep *)
  always_ff @(posedge engine_clk) begin
    engine_memory <= inject_engine.memory;
    engine_double <= inject_engine.double_bit;
    engine_address <= inject_engine.address[10:0];
  end

  // staging fifo
  logic        stage_we;
  logic [71:0] stage_word;
  logic        stage_valid;
  logic [71:0] stage_data;
  logic [9:0]  stage_rd_ptr;
  logic        stage_pop;
  logic        stage_armed;
  logic        stage_double;
  logic [8:0]  stage_target;
  logic [8:0]  stage_target_before;
  logic        stage_write_next;
  logic        stage_request;
  logic        stage_hit;

  assign stage_write_next = stage_wr_en_q && !in_reset;
  assign stage_request = core_request && core_memory == INJ_STAGE;

  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) stage_we <= 1'b0;
    else stage_we <= stage_write_next;

  always_ff @(posedge core_clk)
    stage_word <= secded_encode(stage_wr_data_q);

  // the hit is decided a cycle ahead, against the pointer as the write will find it, so that only
  // a flop reaches the ram's data. The staging fifo is never written while full, because the
  // credits reserve its space, so every write steps the pointer. A new request cancels the hit
  // being decided, or that hit would disarm the new request
  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) stage_hit <= 1'b0;
    else stage_hit <= stage_armed && stage_write_next && !stage_request
                      && (stage_we ? stage_wr_ptr_fifo[8:0] == stage_target_before : stage_wr_ptr_fifo[8:0] == stage_target);

  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) begin
      stage_armed <= 1'b0;
      stage_double <= 1'b0;
      stage_target <= '0;
      stage_target_before <= '0;
    end else if (stage_request) begin
      stage_armed <= 1'b1;
      stage_double <= core_double;
      stage_target <= core_address;
      stage_target_before <= core_address - 9'd1;
    end else if (stage_hit) begin
      stage_armed <= 1'b0;
    end

  async_fifo #(.WIDTH(72), .ADDR_BITS(9)) u_staging (
    .wr_clk(core_clk), .wr_rst(core_side_rst), .wr_en(stage_we),
    .wr_data(stage_hit ? stage_word ^ flip(stage_double) : stage_word),
    .wr_full(stage_full_fifo), .wr_ptr(stage_wr_ptr_fifo), .wr_used(stage_used_fifo),
    .rd_clk(engine_clk), .rd_rst(engine_side_rst), .rd_pop(stage_pop), .rd_valid(stage_valid),
    .rd_data(stage_data), .rd_ptr(stage_rd_ptr)
  );

  // pi stash, written in core_clk and read in engine_clk. An extent's fields are written before its
  // open command starts across, so a read never meets a write of the same slot
  (* syn_ramstyle = "block_ram" *) logic [71:0] stash_ram [512];
  logic        stash_we;
  logic [4:0]  stash_write_addr;
  logic [71:0] stash_word;
  logic        stash_rd;
  logic [4:0]  stash_read_addr;
  logic [71:0] stash_read;
  logic        stash_armed;
  logic        stash_double;
  logic [4:0]  stash_target;
  logic        stash_hit;

  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) begin
      stash_we <= 1'b0;
      stash_hit <= 1'b0;
    end else begin
      stash_we <= stash_wr_en_q && !in_reset;
      stash_hit <= stash_armed && stash_wr_en_q && !in_reset && stash_addr_q == stash_target
                   && !(core_request && core_memory == INJ_STASH);
    end

  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) begin
      stash_armed <= 1'b0;
      stash_double <= 1'b0;
      stash_target <= '0;
    end else if (core_request && core_memory == INJ_STASH) begin
      stash_armed <= 1'b1;
      stash_double <= core_double;
      stash_target <= core_address[4:0];
    end else if (stash_hit) begin
      stash_armed <= 1'b0;
    end

  always_ff @(posedge core_clk) begin
    stash_write_addr <= stash_addr_q;
    stash_word <= secded_encode(stash_data_q);
    if (stash_we) stash_ram[{4'd0, stash_write_addr}] <= stash_hit ? stash_word ^ flip(stash_double) : stash_word;
  end

  always_ff @(posedge engine_clk)
    if (stash_rd) stash_read <= stash_ram[{4'd0, stash_read_addr}];

  // lookup answers, registered at the lane's edge and held for each stash slot until its OPEN leaves
  logic       answer_here;
  logic       answer_slot_q;
  app_check_t answer_check_q;
  logic [1:0] answer_held;
  app_check_t answer_kept [2];
  logic       open_leaves;
  logic       open_slot;

  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) answer_here <= 1'b0;
    else answer_here <= answer_valid && answer_lane == 3'(LANE);

  // kept in every lane, because yosys would otherwise merge the six copies into one that the
  // other lanes reach across the die
  (* keep *)
  always_ff @(posedge core_clk) begin
    answer_slot_q <= answer_slot;
    answer_check_q <= answer_check;
  end

  // an OPEN that leaves empties its slot's register a cycle later, from flops of the lane, so that
  // the crossing's ready stays off the register's enable. The hold check reads the register as it
  // would be without the delay, and an answer taken in the cycle of the leave is kept
  logic       open_left;
  logic       open_left_slot;
  logic [1:0] answer_fresh;
  logic [1:0] answer_clearing;
  logic [1:0] answer_ready;

  always_comb
    for (int s = 0; s < 2; s++) begin
      answer_clearing[s] = open_left && open_left_slot == s[0] && !answer_fresh[s];
      answer_ready[s] = answer_held[s] && !answer_clearing[s];
    end

  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) begin
      open_left <= 1'b0;
      answer_fresh <= '0;
    end else begin
      open_left <= open_leaves;
      for (int s = 0; s < 2; s++) answer_fresh[s] <= answer_here && answer_slot_q == s[0];
    end

  always_ff @(posedge core_clk)
    open_left_slot <= open_slot;

  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) answer_held <= '0;
    else
      for (int s = 0; s < 2; s++)
        if (answer_here && answer_slot_q == s[0]) answer_held[s] <= 1'b1;
        else if (answer_clearing[s]) answer_held[s] <= 1'b0;

  always_ff @(posedge core_clk)
    for (int s = 0; s < 2; s++)
      if (answer_here && answer_slot_q == s[0]) answer_kept[s] <= answer_check_q;

  // command crossing, behind a slice at the lane's edge. An OPEN waits in the slice until the answer
  // for its stash slot is held, and the commands behind it wait too
  logic                    command_valid;
  logic                    command_go;
  logic                    command_taken;
  logic [COMMAND_BITS-1:0] command;
  logic [1:0]              command_type;
  extent_desc_t            command_desc;
  logic                    command_slot;
  logic [9:0]              command_pointer;
  extent_desc_t            joined_desc;
  logic                    command_ready;
  logic                    engine_cmd_valid;
  logic                    engine_cmd_ready;
  logic [COMMAND_BITS-1:0] engine_cmd;
  logic [1:0]              engine_cmd_type;
  extent_desc_t            engine_cmd_desc;
  logic                    engine_cmd_slot;
  logic [9:0]              engine_cmd_pointer;

  register_slice #(.WIDTH(COMMAND_BITS)) u_command_slice (
    .clk(core_clk), .rst(core_side_rst), .flush(engine_reset_at_core),
    .in_valid(cmd_valid), .in_ready(cmd_ready), .in_data({cmd_type, cmd_desc, cmd_slot, cmd_pointer}),
    .out_valid(command_valid), .out_ready(command_taken), .out_data(command)
  );

  assign {command_type, command_desc, command_slot, command_pointer} = command;
  assign open_slot = command_desc.stash_slot;
  // the answer check is registered, so a command leaves a cycle after it reaches the slice output
  // and the slice enables stay off the answer registers. The slice output and a held answer change
  // only when a command leaves or the lane is reset, so the registered check is never stale
  logic command_answered;

  always_ff @(posedge core_clk or posedge core_side_rst)
    if (core_side_rst) command_answered <= 1'b0;
    else command_answered <= command_valid && !command_taken
                             && (command_type != CMD_OPEN || answer_ready[open_slot]);

  assign command_go = !command_blocked && command_answered;
  assign command_taken = command_ready && command_go;
  assign open_leaves = command_valid && command_taken && command_type == CMD_OPEN;

  always_comb begin
    joined_desc = command_desc;
    joined_desc.app_check = answer_kept[open_slot];
  end

  cdc_handshake #(.WIDTH(COMMAND_BITS)) u_command (
    .src_clk(core_clk), .src_rst(core_side_rst), .src_valid(command_valid && command_go),
    .src_ready(command_ready), .src_data({command_type, joined_desc, command_slot, command_pointer}),
    .dst_clk(engine_clk), .dst_rst(engine_side_rst), .dst_valid(engine_cmd_valid),
    .dst_ready(engine_cmd_ready), .dst_data(engine_cmd)
  );

  assign {engine_cmd_type, engine_cmd_desc, engine_cmd_slot, engine_cmd_pointer} = engine_cmd;

  // window injection, passed to the engine
  logic        window_inject;
  logic        window_double;
  logic [10:0] window_address;

  always_ff @(posedge engine_clk or posedge engine_side_rst)
    if (engine_side_rst) window_inject <= 1'b0;
    else window_inject <= engine_request && engine_memory == INJ_WINDOW;

  (* keep *)
  always_ff @(posedge engine_clk) begin
    window_double <= engine_double;
    window_address <= engine_address;
  end

  // engine and checker
  logic         out_valid;
  logic         out_ready;
  logic [1:0]   out_kind;
  logic [63:0]  out_data;
  logic         out_poison;
  extent_desc_t out_desc;
  logic [7:0]   out_status;
  logic [7:0]   out_detail;

  lz_engine u_engine (
    .clk(engine_clk), .rst(engine_side_rst),
    .stage_valid, .stage_data, .stage_rd_ptr, .stage_pop,
    .cmd_valid(engine_cmd_valid), .cmd_ready(engine_cmd_ready), .cmd_type(engine_cmd_type),
    .cmd_desc(engine_cmd_desc), .cmd_slot(engine_cmd_slot), .cmd_pointer(engine_cmd_pointer),
    .out_valid, .out_ready, .out_kind, .out_data, .out_poison, .out_desc, .out_status, .out_detail,
    .inject_valid(window_inject), .inject_double(window_double), .inject_address(window_address),
    .stage_corrected(ev_stage_corrected), .stage_uncorrectable(ev_stage_uncorrectable),
    .window_corrected(ev_window_corrected), .window_uncorrectable(ev_window_uncorrectable)
  );

  logic        lane_wr_en;
  logic        lane_full;
  logic [71:0] lane_wr_data;
  logic [1:0]  lane_wr_type;
  logic        lane_wr_slot;

  sector_checker u_checker (
    .clk(engine_clk), .rst(engine_side_rst),
    .in_valid(out_valid), .in_ready(out_ready), .in_kind(out_kind), .in_data(out_data),
    .in_poison(out_poison), .in_desc(out_desc), .in_status(out_status), .in_detail(out_detail),
    .stash_rd, .stash_addr(stash_read_addr), .stash_data(stash_read),
    .lane_wr_en, .lane_full, .lane_wr_data, .lane_wr_type, .lane_wr_slot,
    .stash_corrected(ev_stash_corrected), .stash_uncorrectable(ev_stash_uncorrectable)
  );

  // lane fifo, the word type and the extent's stash slot held three times beside the data
  logic [80:0] lane_read;
  logic        lane_fifo_valid;
  logic        lane_fifo_pop;
  logic        lane_armed;
  logic        lane_double;
  logic [8:0]  lane_target;
  logic        lane_hit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  lane_wr_ptr;
  logic [9:0]  lane_wr_used;
  logic [9:0]  lane_rd_ptr;
  /* verilator lint_on UNUSEDSIGNAL */

  assign lane_hit = lane_armed && lane_wr_en && lane_wr_ptr[8:0] == lane_target;

  always_ff @(posedge engine_clk or posedge engine_side_rst)
    if (engine_side_rst) begin
      lane_armed <= 1'b0;
      lane_double <= 1'b0;
      lane_target <= '0;
    end else if (engine_request && engine_memory == INJ_LANE) begin
      lane_armed <= 1'b1;
      lane_double <= engine_double;
      lane_target <= engine_address[8:0];
    end else if (lane_hit) begin
      lane_armed <= 1'b0;
    end

  async_fifo #(.WIDTH(81), .ADDR_BITS(9)) u_lane_fifo (
    .wr_clk(engine_clk), .wr_rst(engine_side_rst), .wr_en(lane_wr_en),
    .wr_data({{3{lane_wr_slot}}, {3{lane_wr_type}}, lane_hit ? lane_wr_data ^ flip(lane_double) : lane_wr_data}),
    .wr_full(lane_full), .wr_ptr(lane_wr_ptr), .wr_used(lane_wr_used),
    .rd_clk(core_clk), .rd_rst(core_side_rst), .rd_pop(lane_fifo_pop), .rd_valid(lane_fifo_valid),
    .rd_data(lane_read), .rd_ptr(lane_rd_ptr)
  );

  // majority of the three copies, then a slice at the lane's edge
  logic [1:0] read_type;
  logic       read_slot;
  logic       lane_slice_ready;

  assign read_type = (lane_read[77:76] & lane_read[75:74]) | (lane_read[77:76] & lane_read[73:72])
                     | (lane_read[75:74] & lane_read[73:72]);
  assign read_slot = (lane_read[80] & lane_read[79]) | (lane_read[80] & lane_read[78])
                     | (lane_read[79] & lane_read[78]);
  assign lane_fifo_pop = lane_fifo_valid && lane_slice_ready;

  register_slice #(.WIDTH(75)) u_lane_slice (
    .clk(core_clk), .rst(core_side_rst), .flush(engine_reset_at_core),
    .in_valid(lane_fifo_valid), .in_ready(lane_slice_ready), .in_data({read_slot, read_type, lane_read[71:0]}),
    .out_valid(lane_valid), .out_ready(lane_pop), .out_data({lane_slot, lane_type, lane_data})
  );

endmodule
