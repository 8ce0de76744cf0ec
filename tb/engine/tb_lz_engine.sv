module tb_lz_engine;
  import pi_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic         stage_valid, stage_pop;
  logic [71:0]  stage_data;
  logic [9:0]   stage_rd_ptr;
  logic         cmd_valid = 1'b0, cmd_ready;
  logic [1:0]   cmd_type = 2'd0;
  extent_desc_t cmd_desc = '0;
  logic         cmd_slot = 1'b0;
  logic [9:0]   cmd_pointer = '0;
  logic         out_valid, out_ready = 1'b1;
  logic [1:0]   out_kind;
  logic [63:0]  out_data;
  logic         out_poison;
  extent_desc_t out_desc;
  logic [7:0]   out_status, out_detail;
  logic         inject_valid, inject_double;
  logic [10:0]  inject_address;
  logic         stage_corrected, stage_uncorrectable, window_corrected, window_uncorrectable;

  lz_engine dut (.*);

  // case file
  int          tag [$], slot [$], stored [$], sectors [$], compressed [$], words [$];
  int          status [$], detail [$], inject_kind [$], inject_word [$], abort_after [$];
  int          first_stage [$], stage_count [$], first_word [$];
  logic [71:0] stage_words [$];
  logic [64:0] expect_words [$];
  int          extents;
  int          expect_events [4];
  logic        check_events = 1'b0;

  task automatic load(input string path);
    int    fd, count, value [11];
    string key;
    logic [71:0] stage_word;
    logic [63:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    forever begin
      if ($fscanf(fd, "%s", key) != 1) $fatal(1, "%s ends without an end line", path);
      if (key == "end") break;
      if (key == "extent") begin
        count = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d", value[0], value[1], value[2], value[3],
                        value[4], value[5], value[6], value[7], value[8], value[9], value[10]);
        if (count != 11) $fatal(1, "%s: bad extent line", path);
        tag.push_back(value[0]);
        slot.push_back(value[1]);
        stored.push_back(value[2]);
        sectors.push_back(value[3]);
        compressed.push_back(value[4]);
        words.push_back(value[5]);
        status.push_back(value[6]);
        detail.push_back(value[7]);
        inject_kind.push_back(value[8]);
        inject_word.push_back(value[9]);
        abort_after.push_back(value[10]);
        first_stage.push_back(stage_words.size());
        stage_count.push_back(0);
        first_word.push_back(expect_words.size());
      end else if (key == "stage") begin
        if ($fscanf(fd, "%h", stage_word) != 1 || tag.size() == 0) $fatal(1, "%s: bad stage line", path);
        stage_words.push_back(stage_word);
        stage_count[tag.size() - 1] = stage_count[tag.size() - 1] + 1;
      end else if (key == "events") begin
        if ($fscanf(fd, "%d %d %d %d", expect_events[0], expect_events[1], expect_events[2], expect_events[3]) != 4)
          $fatal(1, "%s: bad events line", path);
        check_events = 1'b1;
      end else if (key == "word") begin
        if ($fscanf(fd, "%d %h", value[0], data) != 2) $fatal(1, "%s: bad word line", path);
        expect_words.push_back({value[0][0], data});
      end else begin
        $fatal(1, "%s: unknown line kind %s", path, key);
      end
    end
    $fclose(fd);
    extents = tag.size();
  endtask

  int stall_percent = 0, gap_percent = 0;
  int errors = 0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // staging fifo, 512 words, first word fall through
  logic [71:0] fifo [512];
  int pushed = 0, popped = 0;
  assign stage_valid  = popped < pushed;
  assign stage_data   = fifo[popped % 512];
  assign stage_rd_ptr = 10'(popped);

  // Words of an extent that has ended are never staged, as the dispatcher drops the frames of a
  // closed tag, and the extent's boundary is the fifo count at its last word or at its close.
  int next_word = 0, source_extent = 0;
  int boundary_at [$];

  always @(posedge clk) begin
    if (rst) begin
      pushed <= 0;
      popped <= 0;
      next_word = 0;
      source_extent = 0;
      boundary_at.delete();
    end else begin
      if (stage_pop) begin
        if (!stage_valid) begin
          $display("ERROR %0d: pop from an empty staging fifo", cycle);
          errors++;
        end
        popped <= popped + 1;
      end
      if (source_extent < extents && (next_word >= first_stage[source_extent] + stage_count[source_extent]
                                      || source_extent < current)) begin
        boundary_at.push_back(pushed);
        next_word = first_stage[source_extent] + stage_count[source_extent];
        source_extent++;
      end else if (source_extent < extents && pushed - popped < 512 && $urandom_range(99) >= gap_percent) begin
        fifo[pushed % 512] <= stage_words[next_word];
        pushed <= pushed + 1;
        next_word++;
      end
    end
  end

  // commands in dispatcher order: a slot opens again only after its previous boundary was sent
  typedef struct packed {
    logic [1:0] kind;
    logic [15:0] extent;
  } command_t;
  command_t commands [$];
  int       chosen;
  int       next_command = 0;
  logic     abort_wanted = 1'b0, sending_abort = 1'b0;

  function automatic logic command_ready(input command_t command);
    int e = command.extent;
    if (command.kind != CMD_BOUNDARY) return 1'b1;
    return boundary_at.size() > e;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      cmd_valid     <= 1'b0;
      next_command  <= 0;
      abort_wanted  <= 1'b0;
      sending_abort <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
        if (sending_abort) abort_wanted <= 1'b0;
        else next_command <= next_command + 1;
      end else if (!cmd_valid) begin
        if (abort_wanted) begin
          cmd_valid     <= 1'b1;
          cmd_type      <= CMD_ABORT;
          sending_abort <= 1'b1;
        end else if (next_command < commands.size() && command_ready(commands[next_command])) begin
          chosen = commands[next_command].extent;
          cmd_valid     <= 1'b1;
          sending_abort <= 1'b0;
          cmd_type      <= commands[next_command].kind;
          cmd_slot      <= slot[chosen][0];
          cmd_pointer   <= commands[next_command].kind == CMD_BOUNDARY ? 10'(boundary_at[chosen]) : 10'd0;
          cmd_desc.tag              <= 16'(tag[chosen]);
          cmd_desc.epoch            <= 8'h5a;
          cmd_desc.start_lba        <= 64'h1234_0000 + 64'(chosen);
          cmd_desc.sectors          <= 5'(sectors[chosen]);
          cmd_desc.compressed_bytes <= 17'(compressed[chosen]);
          cmd_desc.stored           <= stored[chosen][0];
          cmd_desc.stash_slot       <= slot[chosen][0];
        end
      end
    end
  end

  // output check
  int     current = 0, seen = 0;
  logic   in_extent = 1'b0;
  longint begin_cycle [$], end_cycle [$];
  int     delivered [$];
  int     want_status, want_detail;
  logic [15:0] got_status [$];

  always @(posedge clk) begin
    if (rst) begin
      current   = 0;
      in_extent = 1'b0;
      begin_cycle.delete();
      end_cycle.delete();
      delivered.delete();
      got_status.delete();
    end else if (out_valid && out_ready) begin
      if (current >= extents) begin
        $display("ERROR %0d: output after the last extent", cycle);
        errors++;
      end else if (!in_extent) begin
        if (out_kind != 2'd1 || out_desc.tag != 16'(tag[current]) || out_desc.sectors != 5'(sectors[current])
            || out_desc.compressed_bytes != 17'(compressed[current]) || out_desc.stash_slot != slot[current][0]) begin
          $display("ERROR %0d: extent %0d expected begin, kind %0d tag %h", cycle, current, out_kind, out_desc.tag);
          errors++;
        end
        in_extent = 1'b1;
        seen = 0;
        begin_cycle.push_back(cycle);
      end else if (out_kind == 2'd0) begin
        if (seen >= words[current]) begin
          $display("ERROR %0d: extent %0d word %0d beyond the %0d expected", cycle, current, seen, words[current]);
          errors++;
        end else if ({out_poison, out_data} != expect_words[first_word[current] + seen]) begin
          $display("ERROR %0d: extent %0d word %0d got %b %h expected %b %h", cycle, current, seen, out_poison,
                   out_data, expect_words[first_word[current] + seen][64], expect_words[first_word[current] + seen][63:0]);
          errors++;
        end
        seen++;
        if (abort_after[current] >= 0 && seen == abort_after[current]) abort_wanted <= 1'b1;
      end else if (out_kind == 2'd2) begin
        want_status = abort_after[current] >= 0 ? int'(END_ABORT) : status[current];
        want_detail = abort_after[current] >= 0 ? int'(DET_EPOCH) : detail[current];
        if (int'(out_status) != want_status || int'(out_detail) != want_detail
            || abort_after[current] < 0 && seen != words[current]) begin
          $display("ERROR %0d: extent %0d ended with %0d/%0d after %0d words, expected %0d/%0d after %0d", cycle,
                   current, out_status, out_detail, seen, want_status, want_detail, words[current]);
          errors++;
        end
        end_cycle.push_back(cycle);
        delivered.push_back(seen);
        got_status.push_back({out_status, out_detail});
        in_extent = 1'b0;
        current++;
      end else begin
        $display("ERROR %0d: extent %0d begin inside an extent", cycle, current);
        errors++;
      end
    end
  end

  always @(posedge clk) out_ready <= $urandom_range(99) >= stall_percent;

  // window injection, aimed at the chosen word as the extent starts
  assign inject_valid   = current < extents && inject_kind[current] != 0 && dut.start;
  assign inject_double  = current < extents && inject_kind[current] == 2;
  assign inject_address = 11'(inject_word[current]);

  // every window word read was written at an earlier edge in the same extent
  int     written [2048];
  longint source, word;
  longint position = 0;
  int     write_count = 0;
  int     window_reads = 0;
  int     events [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (rst) events = '{0, 0, 0, 0};
    if (dut.start) begin
      foreach (written[i]) written[i] = -1;
      position    = 0;
      write_count = 0;
    end else begin
      if (dut.copier.issue) begin
        if (dut.copier.issued.kind == 2'd2) begin
          source = position - (longint'(dut.copier.distance_less) + 1);
          word   = source >>> 3;
          window_reads++;
          if (source < 0 || written[word % 2048] != word
              || (source % 8) + dut.copier.count > 8 && written[(word + 1) % 2048] != word + 1) begin
            $display("ERROR %0d: window read at %0d of word %0d before it was written", cycle, position, word);
            errors++;
          end
        end
        position += longint'(dut.copier.count);
      end
      if (dut.copier.write_valid) begin
        written[write_count % 2048] = write_count;
        write_count++;
      end
    end
    events[0] += int'(stage_corrected);
    events[1] += int'(stage_uncorrectable);
    events[2] += int'(window_corrected);
    events[3] += int'(window_uncorrectable);
  end

  // no port takes a transfer while the engine is in reset
  always @(posedge clk)
    if (rst && (cmd_ready || stage_pop || out_valid)) begin
      $display("ERROR %0d: port active in reset", cycle);
      errors++;
    end

  string  path;
  longint limit;
  int     bounded;
  longint reset_at = 0;
  initial begin
    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case=FILE");
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    load(path);
    // a slot opens again only after the boundary of its previous extent was sent
    bounded = 0;
    for (int e = 0; e < extents; e++) begin
      for (int j = e - 1; j >= 0; j--)
        if (slot[j] == slot[e]) begin
          for (; bounded <= j; bounded++) commands.push_back('{CMD_BOUNDARY, 16'(bounded)});
          break;
        end
      commands.push_back('{CMD_OPEN, 16'(e)});
    end
    for (; bounded < extents; bounded++) commands.push_back('{CMD_BOUNDARY, 16'(bounded)});
    limit = 200 + 40 * stage_words.size() + 4 * expect_words.size();
    repeat (4) @(posedge clk);
    @(negedge clk) rst = 1'b0;
    if (reset_at > 0) begin
      while (cycle < reset_at) @(posedge clk);
      @(negedge clk) rst = 1'b1;
      $display("reset at cycle %0d with %0d extents ended", cycle, current);
      repeat (3) @(posedge clk);
      @(negedge clk) rst = 1'b0;
      limit = limit + cycle;
    end

    while (current < extents && cycle < limit) @(posedge clk);
    while ((source_extent < extents || popped < pushed) && cycle < limit) @(posedge clk);
    repeat (20) @(posedge clk);
    if (current < extents) begin
      $display("ERROR: time-out with %0d of %0d extents ended", current, extents);
      errors++;
    end
    if (stage_pop || popped != pushed || source_extent < extents) begin
      $display("ERROR: %0d of %0d staged words popped, %0d of %0d extents staged", popped, pushed, source_extent,
               extents);
      errors++;
    end
    for (int e = 0; e < current; e++)
      $display("extent %0d: %0d sectors %0s, %0d words, status %0d/%0d, %0d cycles, %.3f B/cycle", e, sectors[e],
               stored[e] != 0 ? "stored" : "compressed", delivered[e], got_status[e][15:8], got_status[e][7:0],
               end_cycle[e] - begin_cycle[e], 8.0 * delivered[e] / real'(end_cycle[e] - begin_cycle[e]));
    $display("window reads %0d, ecc events: staging %0d corrected %0d uncorrectable, window %0d corrected %0d uncorrectable",
             window_reads, events[0], events[1], events[2], events[3]);
    if (check_events && events != expect_events) begin
      $display("ERROR: ecc events %0d %0d %0d %0d, expected %0d %0d %0d %0d", events[0], events[1], events[2], events[3],
               expect_events[0], expect_events[1], expect_events[2], expect_events[3]);
      errors++;
    end
    if (errors != 0) $fatal(1, "FAIL: %0d errors in %s", errors, path);
    $display("PASS %s", path);
    $finish;
  end

endmodule
