`timescale 1ns/1ps

module tb_unit_engine;
  import pi_pkg::*;

  localparam int DESC_BITS = $bits(extent_desc_t);
  localparam int RESET_CYCLES = 6;
  localparam int DRAIN_CYCLES = 300;
  localparam int DRAIN_LIMIT = 3000;
  localparam int STALL_LIMIT = 40000;
  localparam int STAGE_DEPTH = 512;

  localparam int A_STAGE = 1;
  localparam int A_OPEN = 2;
  localparam int A_BOUNDARY = 3;
  localparam int A_ABORT = 4;
  localparam int A_FRAME = 5;
  localparam int A_WAIT_WORDS = 6;
  localparam int A_WAIT_ENDS = 7;
  localparam int A_DELAY = 8;
  localparam int A_RESET = 9;
  localparam int A_INJECT = 10;
  localparam int A_MARK = 11;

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

  logic         stage_valid = 1'b0;
  logic [71:0]  stage_data = '0;
  logic [9:0]   stage_rd_ptr = '0;
  logic         stage_pop;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [1:0]   cmd_type = '0;
  extent_desc_t cmd_desc = '0;
  logic         cmd_slot = 1'b0;
  logic [9:0]   cmd_pointer = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [1:0]   out_kind;
  logic [63:0]  out_data;
  logic         out_poison;
  extent_desc_t out_desc;
  logic [7:0]   out_status;
  logic [7:0]   out_detail;
  logic         inject_valid = 1'b0;
  logic         inject_double = 1'b0;
  logic [10:0]  inject_address = '0;
  logic         stage_corrected;
  logic         stage_uncorrectable;
  logic         window_corrected;
  logic         window_uncorrectable;

  lz_engine dut (.*);

  // scenario tables
  logic [8*40-1:0]      group_name [$];
  int                   group_ready [$];
  int                   group_gaps [$];
  int                   group_action_first [$];
  int                   group_extent_first [$];
  int                   group_ecc [$];
  logic [8*16-1:0]      group_rate_name [$];
  int                   group_rate_minimum [$];

  int                   action_kind [$];
  logic [DESC_BITS-1:0] action_desc [$];
  logic [71:0]          action_mask [$];
  logic [63:0]          action_data [$];
  int                   action_count [$];
  int                   action_value [$];

  logic [DESC_BITS-1:0] extent_desc [$];
  int                   extent_minimum [$];
  int                   extent_maximum [$];
  int                   extent_status [$];
  int                   extent_detail [$];
  int                   extent_cut [$];
  int                   extent_word_first [$];

  logic [63:0]          reference_data [$];
  logic [7:0]           reference_care [$];
  int                   reference_poison [$];

  // file reader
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

  task automatic add_action(input int kind, input logic [DESC_BITS-1:0] desc, input logic [63:0] data,
                            input logic [71:0] mask, input int count, input int value);
    action_kind.push_back(kind);
    action_desc.push_back(desc);
    action_data.push_back(data);
    action_mask.push_back(mask);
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
    logic [63:0] data;
    logic [71:0] mask;
    logic [7:0] care;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int g;
    int h;
    extent_desc_t desc;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open the case file %0s", path);
    finished = 0;
    in_group = 0;
    while (!finished) begin
      code = $fscanf(fd, "%s", keyword);
      if (code != 1) $fatal(1, "case file ends before finish");
      if (keyword == "group") begin
        code = $fscanf(fd, "%s %d %d", name, a, b);
        if (code != 3 || in_group) $fatal(1, "malformed group line");
        group_name.push_back(name);
        group_ready.push_back(a);
        group_gaps.push_back(b);
        group_action_first.push_back(action_kind.size());
        group_extent_first.push_back(extent_desc.size());
        group_rate_name.push_back('0);
        group_rate_minimum.push_back(0);
        in_group = 1;
      end else if (keyword == "ecc") begin
        code = $fscanf(fd, "%d %d %d %d %d %d %d %d", a, b, c, d, e, f, g, h);
        if (code != 8) $fatal(1, "malformed ecc line");
        group_ecc.push_back(a);
        group_ecc.push_back(b);
        group_ecc.push_back(c);
        group_ecc.push_back(d);
        group_ecc.push_back(e);
        group_ecc.push_back(f);
        group_ecc.push_back(g);
        group_ecc.push_back(h);
      end else if (keyword == "rate") begin
        code = $fscanf(fd, "%s %d", rate_name, a);
        if (code != 2) $fatal(1, "malformed rate line");
        group_rate_name[group_rate_name.size() - 1] = rate_name;
        group_rate_minimum[group_rate_minimum.size() - 1] = a;
      end else if (keyword == "s") begin
        code = $fscanf(fd, "%h", data);
        if (code != 1) $fatal(1, "malformed stage line");
        add_action(A_STAGE, '0, data, '0, 0, 0);
      end else if (keyword == "f") begin
        code = $fscanf(fd, "%h %h", data, mask);
        if (code != 2) $fatal(1, "malformed flip line");
        add_action(A_STAGE, '0, data, mask, 0, 0);
      end else if (keyword == "open") begin
        read_desc(fd, desc);
        add_action(A_OPEN, desc, '0, '0, 0, 0);
      end else if (keyword == "boundary") begin
        code = $fscanf(fd, "%d %d", a, b);
        if (code != 2) $fatal(1, "malformed boundary line");
        add_action(A_BOUNDARY, '0, '0, '0, b, a);
      end else if (keyword == "mark") begin
        add_action(A_MARK, '0, '0, '0, 0, 0);
      end else if (keyword == "abort") begin
        add_action(A_ABORT, '0, '0, '0, 0, 0);
      end else if (keyword == "frame") begin
        code = $fscanf(fd, "%d %d", a, b);
        if (code != 2) $fatal(1, "malformed frame line");
        add_action(A_FRAME, '0, '0, '0, a, b);
      end else if (keyword == "inject") begin
        code = $fscanf(fd, "%d %d", a, b);
        if (code != 2) $fatal(1, "malformed inject line");
        add_action(A_INJECT, '0, '0, '0, a, b);
      end else if (keyword == "waitwords" || keyword == "waitends" || keyword == "delay"
                   || keyword == "reset") begin
        code = $fscanf(fd, "%d", a);
        if (code != 1) $fatal(1, "malformed %0s line", keyword);
        if (keyword == "waitwords") add_action(A_WAIT_WORDS, '0, '0, '0, a, 0);
        else if (keyword == "waitends") add_action(A_WAIT_ENDS, '0, '0, '0, a, 0);
        else if (keyword == "delay") add_action(A_DELAY, '0, '0, '0, a, 0);
        else add_action(A_RESET, '0, '0, '0, a, 0);
      end else if (keyword == "extent") begin
        read_desc(fd, desc);
        code = $fscanf(fd, "%d %d %d %d %d", a, b, c, d, e);
        if (code != 5) $fatal(1, "malformed extent line");
        extent_desc.push_back(desc);
        extent_minimum.push_back(a);
        extent_maximum.push_back(b);
        extent_status.push_back(c);
        extent_detail.push_back(d);
        extent_cut.push_back(e);
        extent_word_first.push_back(reference_data.size());
      end else if (keyword == "r") begin
        code = $fscanf(fd, "%h %h %d", data, care, a);
        if (code != 3) $fatal(1, "malformed reference line");
        reference_data.push_back(data);
        reference_care.push_back(care);
        reference_poison.push_back(a);
      end else if (keyword == "endgroup") begin
        if (!in_group || group_ecc.size() != 8 * group_name.size()) $fatal(1, "group without ecc line");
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
    group_extent_first.push_back(extent_desc.size());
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
  int          extent = 0;
  int          extent_end = 0;
  bit          begun = 1'b0;
  int          extent_words = 0;
  int          words_seen = 0;
  int          ends_seen = 0;
  int          delay_left = -1;
  int          reset_left = -1;
  bit          command_busy = 1'b0;
  int          errors = 0;
  string       first_error = "";
  int          ready_permille = 1000;
  int          gaps_permille = 0;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;
  int          pulses [4];
  bit          stalled = 1'b0;
  logic [DESC_BITS+82:0] stalled_payload;
  int          handshake_errors = 0;
  string       handshake_first = "";
  bit          rate_started = 1'b0;
  longint      rate_start = 0;
  longint      rate_stop = 0;
  longint      rate_bytes = 0;
  int          desc_held = 0;
  int          desc_checked = 0;
  bit          trace = 1'b0;
  longint      trace_from = -1;
  longint      trace_to = -1;

  logic [71:0] stage_memory [STAGE_DEPTH];
  longint      stage_visible [STAGE_DEPTH];
  longint      last_visible = 0;
  int          written = 0;
  int          read = 0;
  int          marked = 0;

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

  function automatic logic [DESC_BITS+82:0] payload_of();
    case (out_kind)
      2'd1: return {out_kind, 64'h0, 1'b0, out_desc, 16'h0};
      2'd2: return {out_kind, 64'h0, 1'b0, {DESC_BITS{1'b0}}, out_status, out_detail};
      default: return {out_kind, out_data, out_poison, {DESC_BITS{1'b0}}, 16'h0};
    endcase
  endfunction

  function automatic logic [63:0] byte_mask(input logic [7:0] care);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++) mask[8 * i +: 8] = {8{care[i]}};
    return mask;
  endfunction

  // output sink
  task automatic take_output();
    int index;
    last_progress = cycle;
    if (extent >= extent_end) begin
      fail($sformatf("output of kind %0d after the last expected extent", out_kind));
      return;
    end
    case (out_kind)
      2'd1: begin
        if (begun) fail($sformatf("BEGIN inside extent %0d", extent - group_extent_first[group]));
        begun = 1'b1;
        extent_words = 0;
        if (out_desc != extent_desc_t'(extent_desc[extent]))
          fail($sformatf("BEGIN of extent %0d carries descriptor %h, expected %h",
                         extent - group_extent_first[group], out_desc, extent_desc[extent]));
      end
      2'd0: begin
        if (!begun) begin
          fail($sformatf("word before BEGIN of extent %0d", extent - group_extent_first[group]));
        end else if (extent_words >= extent_maximum[extent]) begin
          fail($sformatf("extent %0d outputs more than %0d words", extent - group_extent_first[group],
                         extent_maximum[extent]));
        end else begin
          index = extent_word_first[extent] + extent_words;
          if (((out_data ^ reference_data[index]) & byte_mask(reference_care[index])) != 0)
            fail($sformatf("extent %0d word %0d is %h, expected %h under byte mask %h",
                           extent - group_extent_first[group], extent_words, out_data,
                           reference_data[index], reference_care[index]));
          if (reference_poison[index] == 0 && out_poison)
            fail($sformatf("extent %0d word %0d is poisoned", extent - group_extent_first[group],
                           extent_words));
          if (reference_poison[index] == 1 && !out_poison)
            fail($sformatf("extent %0d word %0d receives a poisoned byte but is not poisoned",
                           extent - group_extent_first[group], extent_words));
        end
        extent_words++;
        words_seen++;
      end
      2'd2: begin
        if (!begun) fail($sformatf("END before BEGIN of extent %0d", extent - group_extent_first[group]));
        if (extent_words < extent_minimum[extent])
          fail($sformatf("extent %0d ends after %0d words, at least %0d expected",
                         extent - group_extent_first[group], extent_words, extent_minimum[extent]));
        if (out_status != extent_status[extent] || out_detail != extent_detail[extent])
          fail($sformatf("extent %0d ends with status %0d detail %0d, expected %0d detail %0d",
                         extent - group_extent_first[group], out_status, out_detail,
                         extent_status[extent], extent_detail[extent]));
        desc_checked++;
        if (out_desc == extent_desc_t'(extent_desc[extent])) desc_held++;
        begun = 1'b0;
        ends_seen++;
        extent++;
        rate_stop = cycle;
      end
      default: fail("output of kind 3");
    endcase
  endtask

  task automatic observe();
    if (cycle >= trace_from && cycle <= trace_to)
      $display("%0d rst %0d stage %0d/%0d ptr %0d cmd %0d/%0d type %0d out %0d/%0d kind %0d", cycle, rst,
               stage_valid, stage_pop, stage_rd_ptr, cmd_valid, cmd_ready, cmd_type, out_valid, out_ready,
               out_kind);
    if (rst) begin
      if (out_valid) fail("out_valid during reset");
      if (cmd_ready) fail("cmd_ready during reset");
      stalled = 1'b0;
      return;
    end
    // a withdrawn or changed output is counted apart, because no extent result depends on it
    if (stalled && (!out_valid || payload_of() != stalled_payload)) begin
      if (handshake_errors == 0)
        handshake_first = $sformatf("%0s: output of kind %0d changed to valid %0d kind %0d while out_ready was low",
                                    group_name[group], stalled_payload[DESC_BITS+82:DESC_BITS+81], out_valid,
                                    out_kind);
      handshake_errors++;
    end
    if (out_valid && out_ready) begin
      if (trace && out_kind != 2'd0)
        $display("%0d output kind %0d status %0d detail %0d after %0d words, read %0d", cycle, out_kind,
                 out_status, out_detail, extent_words, read);
      take_output();
    end
    stalled = out_valid && !out_ready;
    stalled_payload = payload_of();
    if (cmd_valid && cmd_ready) begin
      if (trace)
        $display("%0d command %0d slot %0d pointer %0d accepted, read %0d written %0d", cycle, cmd_type,
                 cmd_slot, cmd_pointer, read, written);
      cmd_valid <= 1'b0;
      command_busy = 1'b0;
      last_progress = cycle;
      if (!rate_started) begin
        rate_started = 1'b1;
        rate_start = cycle;
      end
    end
    if (stage_pop && stage_valid) begin
      read++;
      last_progress = cycle;
    end
    if (stage_corrected) pulses[0]++;
    if (stage_uncorrectable) pulses[1]++;
    if (window_corrected) pulses[2]++;
    if (window_uncorrectable) pulses[3]++;
  endtask

  task automatic issue(input logic [1:0] kind, input logic [DESC_BITS-1:0] desc, input int slot,
                       input int pointer);
    extent_desc_t value;
    logic [127:0] noise;
    noise = {next_random(), next_random(), next_random(), next_random()};
    value = kind == CMD_OPEN ? extent_desc_t'(desc) : extent_desc_t'(noise[DESC_BITS-1:0]);
    cmd_valid <= 1'b1;
    cmd_type <= kind;
    cmd_desc <= value;
    cmd_slot <= kind == CMD_OPEN ? value.stash_slot : slot[0];
    cmd_pointer <= kind == CMD_BOUNDARY ? 10'(pointer) : noise[9:0];
    command_busy = 1'b1;
  endtask

  task automatic reset_begin();
    if (begun && !extent_cut[extent])
      fail($sformatf("extent %0d is interrupted by a reset", extent - group_extent_first[group]));
    while (extent < extent_end && extent_cut[extent]) extent++;
    begun = 1'b0;
    reset_want <= 1'b1;
    cmd_valid <= 1'b0;
    command_busy = 1'b0;
    written = 0;
    read = 0;
  endtask

  // driver
  task automatic step();
    bit blocked;
    bit pushed;
    bit injected;
    int budget;
    blocked = 1'b0;
    pushed = 1'b0;
    injected = 1'b0;
    budget = 64;
    while (!blocked && action < action_end && budget > 0) begin
      budget--;
      case (action_kind[action])
        A_STAGE: begin
          if (pushed || written - read >= STAGE_DEPTH) begin
            blocked = 1'b1;
          end else begin
            stage_memory[written % STAGE_DEPTH] = secded_encode(action_data[action]) ^ action_mask[action];
            last_visible = cycle + 1 + ((gaps_permille > 0 && chance(gaps_permille)) ? next_random() % 6 : 0);
            if (last_visible < stage_visible[(written + STAGE_DEPTH - 1) % STAGE_DEPTH])
              last_visible = stage_visible[(written + STAGE_DEPTH - 1) % STAGE_DEPTH];
            stage_visible[written % STAGE_DEPTH] = last_visible;
            written++;
            pushed = 1'b1;
            action++;
          end
        end
        A_OPEN, A_BOUNDARY, A_ABORT: begin
          if (command_busy) begin
            blocked = 1'b1;
          end else begin
            if (action_kind[action] == A_OPEN)
              issue(CMD_OPEN, action_desc[action], 0, 0);
            else if (action_kind[action] == A_BOUNDARY)
              issue(CMD_BOUNDARY, '0, action_value[action], action_count[action] != 0 ? marked : written);
            else
              issue(CMD_ABORT, '0, 0, 0);
            action++;
          end
        end
        // A frame starts only when the fifo has room for all of it, as the credits guarantee, and
        // a frame of an extent that has ended by then is dropped whole.
        A_FRAME: begin
          if (action_count[action] > 0 && ends_seen >= action_count[action])
            action += 1 + action_value[action];
          else if (STAGE_DEPTH - (written - read) < action_value[action])
            blocked = 1'b1;
          else
            action++;
        end
        A_WAIT_WORDS: begin
          if (words_seen >= action_count[action]) action++;
          else blocked = 1'b1;
        end
        A_WAIT_ENDS: begin
          if (ends_seen >= action_count[action]) action++;
          else blocked = 1'b1;
        end
        A_DELAY: begin
          if (delay_left < 0) delay_left = action_count[action];
          if (delay_left == 0) begin
            delay_left = -1;
            action++;
          end else begin
            delay_left--;
            blocked = 1'b1;
          end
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
            // release, and present the next command in the first cycle after it
            reset_want <= 1'b0;
            reset_left = -1;
            action++;
          end
        end
        A_MARK: begin
          marked = written;
          action++;
        end
        // one request a cycle, as the lane delivers them
        A_INJECT: begin
          if (injected) begin
            blocked = 1'b1;
          end else begin
            injected = 1'b1;
            inject_valid <= 1'b1;
            inject_double <= action_count[action] == 2;
            inject_address <= 11'(action_value[action]);
            action++;
          end
        end
        default: $fatal(1, "bad action kind");
      endcase
    end
  endtask

  task automatic drive_outputs();
    logic [95:0] noise;
    if (read != written && cycle + 1 >= stage_visible[read % STAGE_DEPTH]) begin
      stage_valid <= 1'b1;
      stage_data <= stage_memory[read % STAGE_DEPTH];
    end else begin
      stage_valid <= 1'b0;
      noise = {next_random(), next_random(), next_random()};
      stage_data <= noise[71:0];
    end
    stage_rd_ptr <= 10'(read);
    out_ready <= chance(ready_permille);
  endtask

  task automatic start_group();
    logic [8*40-1:0] name;
    extent_desc_t desc;
    action = group_action_first[group];
    action_end = group_action_first[group + 1];
    extent = group_extent_first[group];
    extent_end = group_extent_first[group + 1];
    ready_permille = group_ready[group];
    gaps_permille = group_gaps[group];
    // seeded by the group name, so that a group run alone sees the same traffic
    name = group_name[group];
    random_state = 64'hcbf2_9ce4_8422_2325;
    for (int i = 0; i < 40; i++)
      if (name[8 * i +: 8] != 8'h0)
        random_state = (random_state ^ 64'(name[8 * i +: 8])) * 64'h0000_0100_0000_01b3;
    begun = 1'b0;
    extent_words = 0;
    words_seen = 0;
    ends_seen = 0;
    delay_left = -1;
    reset_left = -1;
    command_busy = 1'b0;
    errors = 0;
    first_error = "";
    for (int i = 0; i < 4; i++) pulses[i] = 0;
    stalled = 1'b0;
    rate_started = 1'b0;
    rate_bytes = 0;
    for (int i = extent; i < extent_end; i++) begin
      desc = extent_desc[i];
      rate_bytes += SECTOR_BYTES * desc.sectors;
    end
    written = 0;
    read = 0;
    last_visible = 0;
    for (int i = 0; i < STAGE_DEPTH; i++) stage_visible[i] = 0;
    cmd_valid <= 1'b0;
    reset_want <= 1'b1;
  endtask

  task automatic finish_group();
    string names [4];
    real rate;
    names[0] = "stage_corrected";
    names[1] = "stage_uncorrectable";
    names[2] = "window_corrected";
    names[3] = "window_uncorrectable";
    if (read != written) fail($sformatf("%0d staged words left after the last BOUNDARY", written - read));
    for (int i = 0; i < 4; i++)
      if (pulses[i] < group_ecc[8 * group + 2 * i] || pulses[i] > group_ecc[8 * group + 2 * i + 1])
        fail($sformatf("%0s pulsed %0d times, expected %0d to %0d", names[i], pulses[i],
                       group_ecc[8 * group + 2 * i], group_ecc[8 * group + 2 * i + 1]));
    if (group_rate_minimum[group] > 0) begin
      rate = rate_stop > rate_start ? real'(rate_bytes) / real'(rate_stop - rate_start) : 0.0;
      $display("RATE %0s %0.3f", group_rate_name[group], rate);
      if (rate * 1000.0 < real'(group_rate_minimum[group]))
        fail($sformatf("rate %0.3f B/cycle below %0.3f", rate, group_rate_minimum[group] / 1000.0));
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
    trace = $test$plusargs("trace");
    if ($value$plusargs("trace_from=%d", trace_from)) begin
      trace = 1'b1;
      if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = trace_from + 100;
    end
    load(path);
  end

  always @(posedge clk) begin
    cycle++;
    inject_valid <= 1'b0;
    case (phase)
      P_START: begin
        if (group >= group_name.size()) begin
          $display("NOTE out_desc at END equals the BEGIN descriptor in %0d of %0d extents",
                   desc_held, desc_checked);
          if (handshake_errors == 0) begin
            $display("PASS handshake");
          end else begin
            failures++;
            $display("FAIL handshake %0s (%0d in all)", handshake_first, handshake_errors);
          end
          $display("DONE %0d groups, %0d failed", group_name.size() + 1, failures);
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
          step();
        end
        drive_outputs();
      end
      P_RUN: begin
        observe();
        step();
        drive_outputs();
        if (action >= action_end && extent >= extent_end && !command_busy && reset_left < 0) begin
          phase_count = 0;
          phase <= P_DRAIN;
        end else if (cycle - last_progress > STALL_LIMIT) begin
          fail($sformatf("no progress for %0d cycles at action %0d, extent %0d after %0d words, %0d staged, %0d read",
                         STALL_LIMIT, action - group_action_first[group], extent - group_extent_first[group],
                         extent_words, written, read));
          finish_group();
          group++;
          phase <= P_START;
        end
      end
      P_DRAIN: begin
        observe();
        drive_outputs();
        phase_count++;
        if ((phase_count >= DRAIN_CYCLES && read == written) || phase_count >= DRAIN_LIMIT) begin
          finish_group();
          group++;
          phase <= P_START;
        end
      end
      default: ;
    endcase
  end

endmodule
