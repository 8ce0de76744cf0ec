`timescale 1ns/1ps

module tb_unit_checker;
  import pi_pkg::*;

  localparam int DESC_BITS = $bits(extent_desc_t);
  localparam int RESET_CYCLES = 6;
  localparam int DRAIN_CYCLES = 300;
  localparam int STALL_LIMIT = 20000;

  localparam int A_STASH = 1;
  localparam int A_BEGIN = 2;
  localparam int A_WORD = 3;
  localparam int A_END = 4;
  localparam int A_WAIT_WRITES = 5;
  localparam int A_RESET = 6;

  localparam int P_START = 0;
  localparam int P_RESET = 1;
  localparam int P_RUN = 2;
  localparam int P_DRAIN = 3;
  localparam int P_DONE = 4;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // reset is asserted and released between clock edges
  logic rst = 1'b1;
  logic reset_want = 1'b1;
  always @(negedge clk) rst <= reset_want;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [1:0]   in_kind = '0;
  logic [63:0]  in_data = '0;
  logic         in_poison = 1'b0;
  extent_desc_t in_desc = '0;
  logic [7:0]   in_status = '0;
  logic [7:0]   in_detail = '0;
  logic         stash_rd;
  logic [4:0]   stash_addr;
  logic [71:0]  stash_data = '0;
  logic         lane_wr_en;
  logic         lane_full = 1'b0;
  logic [71:0]  lane_wr_data;
  logic [1:0]   lane_wr_type;
  logic         lane_wr_slot;
  logic         stash_corrected;
  logic         stash_uncorrectable;

  sector_checker dut (.*);

  // scenario tables
  logic [8*40-1:0]      group_name [$];
  int                   group_gaps [$];
  int                   group_depth [$];
  int                   group_drain [$];
  int                   group_desc_mode [$];
  int                   group_action_first [$];
  int                   group_lane_first [$];
  int                   group_ecc [$];
  logic [8*16-1:0]      group_rate_name [$];
  int                   group_rate_minimum [$];

  int                   action_kind [$];
  logic [DESC_BITS-1:0] action_desc [$];
  logic [71:0]          action_data [$];
  int                   action_count [$];
  int                   action_value [$];

  int                   lane_type [$];
  logic [63:0]          lane_data [$];
  logic [63:0]          lane_mask [$];
  int                   lane_cut [$];
  int                   lane_slot [$];

  task automatic read_desc(input int fd, output extent_desc_t desc);
    logic [15:0] tag;
    logic [7:0] epoch;
    logic [63:0] lba;
    logic [4:0] sectors;
    logic [16:0] bytes;
    int stored;
    int slot;
    int code;
    code = $fscanf(fd, "%h %h %h %h %h %d %d", tag, epoch, lba, sectors, bytes, stored, slot);
    if (code != 7) $fatal(1, "malformed descriptor in the case file");
    desc = '0;
    desc.tag = tag;
    desc.epoch = epoch;
    desc.start_lba = lba;
    desc.sectors = sectors;
    desc.compressed_bytes = bytes;
    desc.stored = stored[0];
    desc.stash_slot = slot[0];
  endtask

  task automatic add_action(input int kind, input logic [DESC_BITS-1:0] desc, input logic [71:0] data,
                            input int count, input int value);
    action_kind.push_back(kind);
    action_desc.push_back(desc);
    action_data.push_back(data);
    action_count.push_back(count);
    action_value.push_back(value);
  endtask

  task automatic load(input string path);
    int fd;
    int code;
    int finished;
    int in_group;
    logic [8*16-1:0] keyword;
    logic [8*40-1:0] name;
    logic [8*16-1:0] rate_name;
    logic [71:0] data;
    logic [63:0] mask;
    int a;
    int b;
    int c;
    int d;
    int e;
    extent_desc_t desc;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open the case file %0s", path);
    finished = 0;
    in_group = 0;
    while (!finished) begin
      code = $fscanf(fd, "%s", keyword);
      if (code != 1) $fatal(1, "case file ends before finish");
      if (keyword == "group") begin
        code = $fscanf(fd, "%s %d %d %d %d", name, a, b, c, d);
        if (code != 5 || in_group) $fatal(1, "malformed group line");
        group_name.push_back(name);
        group_gaps.push_back(a);
        group_depth.push_back(b);
        group_drain.push_back(c);
        group_desc_mode.push_back(d);
        group_action_first.push_back(action_kind.size());
        group_lane_first.push_back(lane_type.size());
        group_rate_name.push_back('0);
        group_rate_minimum.push_back(0);
        in_group = 1;
      end else if (keyword == "ecc") begin
        code = $fscanf(fd, "%d %d %d %d", a, b, c, d);
        if (code != 4) $fatal(1, "malformed ecc line");
        group_ecc.push_back(a);
        group_ecc.push_back(b);
        group_ecc.push_back(c);
        group_ecc.push_back(d);
      end else if (keyword == "rate") begin
        code = $fscanf(fd, "%s %d", rate_name, a);
        if (code != 2) $fatal(1, "malformed rate line");
        group_rate_name[group_rate_name.size() - 1] = rate_name;
        group_rate_minimum[group_rate_minimum.size() - 1] = a;
      end else if (keyword == "stash") begin
        code = $fscanf(fd, "%h %h", a, data);
        if (code != 2) $fatal(1, "malformed stash line");
        add_action(A_STASH, '0, data, a, 0);
      end else if (keyword == "begin") begin
        read_desc(fd, desc);
        add_action(A_BEGIN, desc, '0, 0, 0);
      end else if (keyword == "w") begin
        code = $fscanf(fd, "%h %d", data, a);
        if (code != 2) $fatal(1, "malformed word line");
        add_action(A_WORD, '0, data, a, 0);
      end else if (keyword == "end") begin
        code = $fscanf(fd, "%d %d", a, b);
        if (code != 2) $fatal(1, "malformed end line");
        add_action(A_END, '0, '0, a, b);
      end else if (keyword == "waitwrites" || keyword == "reset") begin
        code = $fscanf(fd, "%d", a);
        if (code != 1) $fatal(1, "malformed %0s line", keyword);
        if (keyword == "waitwrites") add_action(A_WAIT_WRITES, '0, '0, a, 0);
        else add_action(A_RESET, '0, '0, a, 0);
      end else if (keyword == "lane") begin
        code = $fscanf(fd, "%d %h %h %d %d", a, data, mask, b, e);
        if (code != 5) $fatal(1, "malformed lane line");
        lane_type.push_back(a);
        lane_data.push_back(data[63:0]);
        lane_mask.push_back(mask);
        lane_cut.push_back(b);
        lane_slot.push_back(e);
      end else if (keyword == "endgroup") begin
        if (!in_group || group_ecc.size() != 4 * group_name.size()) $fatal(1, "group without ecc line");
        in_group = 0;
      end else if (keyword == "finish") begin
        if (in_group) $fatal(1, "finish inside a group");
        finished = 1;
      end else begin
        $fatal(1, "unknown line kind %0s in the case file", keyword);
      end
    end
    $fclose(fd);
    if (group_name.size() == 0) $fatal(1, "case file holds no group");
    group_action_first.push_back(action_kind.size());
    group_lane_first.push_back(lane_type.size());
  endtask

  // run state
  int          phase = P_START;
  int          group = 0;
  int          failures = 0;
  longint      cycle = 0;
  longint      last_progress = 0;
  int          phase_count = 0;
  int          action = 0;
  int          action_end = 0;
  int          lane = 0;
  int          lane_end = 0;
  int          writes = 0;
  int          used = 0;
  int          reset_left = -1;
  int          errors = 0;
  string       first_error = "";
  int          gaps_permille = 0;
  int          depth = 1;
  int          drain_permille = 1000;
  int          desc_mode = 0;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;
  int          pulses [2];
  extent_desc_t current_desc = '0;
  logic [71:0] stash_memory [32];
  bit          rate_started = 1'b0;
  longint      rate_start = 0;
  longint      rate_stop = 0;
  int          rate_words = 0;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic bit chance(input int permille);
    return (next_random() % 1000) < permille;
  endfunction

  task automatic fail(input string reason);
    if (errors == 0) first_error = reason;
    errors++;
  endtask

  // lane fifo sink
  task automatic take_lane_word();
    secded_result_t decoded;
    int index;
    decoded = secded_decode(lane_wr_data);
    last_progress = cycle;
    writes++;
    if (decoded.corrected || decoded.uncorrectable)
      fail($sformatf("lane word %0d written with an ECC error", writes));
    if (lane >= lane_end) begin
      fail($sformatf("lane word of type %0d after the last expected word", lane_wr_type));
      return;
    end
    index = lane - group_lane_first[group];
    if (lane_wr_type != lane_type[lane])
      fail($sformatf("lane word %0d has type %0d, expected %0d", index, lane_wr_type, lane_type[lane]));
    else if (!decoded.uncorrectable && ((decoded.word[63:0] ^ lane_data[lane]) & lane_mask[lane]) != 0)
      fail($sformatf("lane word %0d of type %0d is %h, expected %h under mask %h", index, lane_wr_type,
                     decoded.word[63:0], lane_data[lane], lane_mask[lane]));
    if (int'(lane_wr_slot) != lane_slot[lane])
      fail($sformatf("lane word %0d carries slot %0d, its extent has slot %0d", index, lane_wr_slot,
                     lane_slot[lane]));
    if (lane_wr_type == LW_END) rate_stop = cycle;
    lane++;
  endtask

  task automatic observe();
    if (rst) begin
      if (in_ready) fail("in_ready during reset");
      if (lane_wr_en) fail("lane_wr_en during reset");
      return;
    end
    if (lane_wr_en && !lane_full) begin
      take_lane_word();
      used++;
    end
    if (in_valid && in_ready) begin
      in_valid <= 1'b0;
      last_progress = cycle;
      if (in_kind == 2'd0) rate_words++;
      if (!rate_started) begin
        rate_started = 1'b1;
        rate_start = cycle;
      end
    end
    if (stash_corrected) pulses[0]++;
    if (stash_uncorrectable) pulses[1]++;
    // the stash word is valid only in the cycle after its read
    if (stash_rd) stash_data <= stash_memory[stash_addr];
    else stash_data <= {next_random(), next_random(), next_random()};
    if (used > 0 && chance(drain_permille)) used--;
  endtask

  task automatic present(input int kind, input int index);
    logic [127:0] noise;
    extent_desc_t value;
    logic [71:0] data;
    noise = {next_random(), next_random(), next_random(), next_random()};
    value = extent_desc_t'(noise[DESC_BITS-1:0]);
    data = action_data[index];
    in_valid <= 1'b1;
    in_kind <= kind == A_BEGIN ? 2'd1 : kind == A_END ? 2'd2 : 2'd0;
    in_data <= kind == A_WORD ? data[63:0] : noise[63:0];
    in_poison <= kind == A_WORD ? action_count[index] != 0 : noise[64];
    in_status <= kind == A_END ? 8'(action_count[index]) : noise[79:72];
    in_detail <= kind == A_END ? 8'(action_value[index]) : noise[87:80];
    if (kind == A_BEGIN) current_desc = action_desc[index];
    in_desc <= kind == A_BEGIN || desc_mode == 0 ? current_desc : value;
  endtask

  task automatic reset_begin();
    while (lane < lane_end && lane_cut[lane]) lane++;
    reset_want <= 1'b1;
    in_valid <= 1'b0;
    used = 0;
  endtask

  // driver
  task automatic step(input bit busy);
    bit blocked;
    int budget;
    blocked = 1'b0;
    budget = 64;
    while (!blocked && action < action_end && budget > 0) begin
      budget--;
      case (action_kind[action])
        A_STASH: begin
          stash_memory[action_count[action]] = action_data[action];
          action++;
        end
        A_BEGIN, A_WORD, A_END: begin
          if (busy || (gaps_permille > 0 && chance(gaps_permille))) begin
            blocked = 1'b1;
          end else begin
            present(action_kind[action], action);
            action++;
            blocked = 1'b1;
          end
        end
        A_WAIT_WRITES: begin
          if (writes >= action_count[action]) action++;
          else blocked = 1'b1;
        end
        A_RESET: begin
          if (reset_left < 0) begin
            reset_begin();
            reset_left = action_count[action];
            blocked = 1'b1;
          end else if (reset_left > 0) begin
            reset_left--;
            last_progress = cycle;
            blocked = 1'b1;
          end else begin
            // release, and present the next item in the first cycle after it
            reset_want <= 1'b0;
            reset_left = -1;
            action++;
            busy = 1'b0;
          end
        end
        default: $fatal(1, "bad action kind");
      endcase
    end
  endtask

  task automatic start_group();
    logic [8*40-1:0] name;
    action = group_action_first[group];
    action_end = group_action_first[group + 1];
    lane = group_lane_first[group];
    lane_end = group_lane_first[group + 1];
    gaps_permille = group_gaps[group];
    depth = group_depth[group];
    drain_permille = group_drain[group];
    desc_mode = group_desc_mode[group];
    // seeded by the group name, so that a group run alone sees the same traffic
    name = group_name[group];
    random_state = 64'hcbf2_9ce4_8422_2325;
    for (int i = 0; i < 40; i++)
      if (name[8 * i +: 8] != 8'h0)
        random_state = (random_state ^ 64'(name[8 * i +: 8])) * 64'h0000_0100_0000_01b3;
    writes = 0;
    used = 0;
    reset_left = -1;
    errors = 0;
    first_error = "";
    pulses[0] = 0;
    pulses[1] = 0;
    rate_started = 1'b0;
    rate_words = 0;
    in_valid <= 1'b0;
    reset_want <= 1'b1;
  endtask

  task automatic finish_group();
    real rate;
    if (lane != lane_end)
      fail($sformatf("%0d of %0d lane words written", lane - group_lane_first[group],
                     lane_end - group_lane_first[group]));
    if (pulses[0] < group_ecc[4 * group] || pulses[0] > group_ecc[4 * group + 1])
      fail($sformatf("stash_corrected pulsed %0d times, expected %0d to %0d", pulses[0],
                     group_ecc[4 * group], group_ecc[4 * group + 1]));
    if (pulses[1] < group_ecc[4 * group + 2] || pulses[1] > group_ecc[4 * group + 3])
      fail($sformatf("stash_uncorrectable pulsed %0d times, expected %0d to %0d", pulses[1],
                     group_ecc[4 * group + 2], group_ecc[4 * group + 3]));
    if (group_rate_minimum[group] > 0) begin
      rate = rate_stop > rate_start ? real'(rate_words) / real'(rate_stop - rate_start) : 0.0;
      $display("RATE %0s %0.3f", group_rate_name[group], rate);
      if (rate * 1000.0 < real'(group_rate_minimum[group]))
        fail($sformatf("rate %0.3f words/cycle below %0.3f", rate, group_rate_minimum[group] / 1000.0));
    end
    if (errors == 0) begin
      $display("PASS %0s", group_name[group]);
    end else begin
      failures++;
      if (errors > 1) $display("FAIL %0s %0s (%0d more)", group_name[group], first_error, errors - 1);
      else $display("FAIL %0s %0s", group_name[group], first_error);
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) $fatal(1, "no +cases= file");
    load(path);
  end

  always @(posedge clk) begin
    bit busy;
    cycle++;
    case (phase)
      P_START: begin
        if (group >= group_name.size()) begin
          $display("DONE %0d groups, %0d failed", group_name.size(), failures);
          phase <= P_DONE;
          if (failures > 0) $fatal(1, "%0d groups failed", failures);
          $finish;
        end else begin
          start_group();
          phase_count = 0;
          phase <= P_RESET;
        end
      end
      P_RESET: begin
        observe();
        phase_count++;
        if (phase_count >= RESET_CYCLES) begin
          reset_want <= 1'b0;
          last_progress = cycle;
          phase <= P_RUN;
          step(1'b0);
        end
        lane_full <= used >= depth;
      end
      P_RUN: begin
        busy = in_valid && !(in_ready && !rst);
        observe();
        step(busy);
        lane_full <= used >= depth;
        if (action >= action_end && lane >= lane_end && !busy) begin
          phase_count = 0;
          phase <= P_DRAIN;
        end else if (cycle - last_progress > STALL_LIMIT) begin
          fail($sformatf("no progress for %0d cycles at action %0d after %0d lane words", STALL_LIMIT,
                         action - group_action_first[group], lane - group_lane_first[group]));
          finish_group();
          group++;
          phase <= P_START;
        end
      end
      P_DRAIN: begin
        observe();
        lane_full <= used >= depth;
        phase_count++;
        if (phase_count >= DRAIN_CYCLES) begin
          finish_group();
          group++;
          phase <= P_START;
        end
      end
      default: ;
    endcase
  end

endmodule
