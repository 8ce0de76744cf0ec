`timescale 1ns/1ps
module tb_dispatcher;
  import pi_pkg::*;

  localparam int TAGS = 128;
  localparam int NOTICE_DELAY = 6;
  localparam int LINK_DELAY = 300;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic epoch_rst = 1'b1;
  always #3.333 core_clk = !core_clk;

  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  int errors = 0;
  string only;
  int rounds;
  bit verbose = 0;
  task automatic fail(input string message);
    errors++;
    $display("%0d ERROR %s", cycle, message);
  endtask

  // dut
  logic         ff_valid = 1'b0;
  logic [63:0]  ff_data = '0;
  logic         ff_parity_error = 1'b0;
  logic         ff_pop;
  logic         locked = 1'b1;
  logic         clock_present = 1'b1;
  logic         ev_crc_error = 1'b0;
  logic         ev_length_error = 1'b0;
  logic         ev_overflow = 1'b0;
  logic         ev_framing_lost = 1'b0;
  logic         stage_wr_en   [LANES];
  logic [63:0]  stage_wr_data [LANES];
  logic         stage_full    [LANES];
  logic [9:0]   stage_wr_ptr  [LANES];
  logic [9:0]   stage_used    [LANES];
  logic         stash_wr_en   [LANES];
  logic [4:0]   stash_addr    [LANES];
  logic [63:0]  stash_data    [LANES];
  logic         cmd_valid     [LANES];
  logic         cmd_ready     [LANES];
  logic [1:0]   cmd_type      [LANES];
  extent_desc_t cmd_desc      [LANES];
  logic         cmd_slot      [LANES];
  logic [9:0]   cmd_pointer   [LANES];
  logic         lane_in_reset [LANES];
  logic         abort_end_valid;
  logic         abort_end_ready = 1'b0;
  logic [2:0]   abort_end_lane;
  logic [15:0]  abort_end_tag;
  logic [7:0]   abort_end_epoch;
  logic         abort_end_first;
  logic         announce_valid;
  logic         announce_ready = 1'b0;
  logic [7:0]   announce_epoch;
  logic         restart_active;
  logic         credit_valid;
  logic         credit_ready = 1'b0;
  logic [2:0]   credit_count;
  logic [15:0]  credit_tag    [4];
  logic [7:0]   credit_frames [4];
  logic [7:0]   credit_epoch;
  logic [7:0]   current_epoch;
  logic         end_notice_valid = 1'b0;
  logic [2:0]   end_notice_lane = '0;
  logic [15:0]  end_notice_tag = '0;
  logic         ev_frame_accepted;
  logic         ev_stale_frame;
  logic         ev_unknown_tag;
  logic         ev_sequence_error;
  logic         ev_beyond_credit;
  logic         ev_protocol_violation;
  logic         ev_new_epoch;
  logic         ev_resync;
  logic [7:0]   epoch;

  logic         lookup_valid;
  logic [15:0]  lookup_volume;
  logic [2:0]   lookup_lane;
  logic         lookup_slot;

  dispatcher dut (.*);

  // event counters
  int n_accepted = 0, n_stale = 0, n_unknown = 0, n_sequence = 0, n_beyond = 0, n_violation = 0;
  int n_new_epoch = 0, n_resync = 0, n_announce = 0, n_abort_end = 0, n_credit_frames = 0;
  always @(posedge core_clk) begin
    n_accepted <= n_accepted + int'(ev_frame_accepted);
    n_stale <= n_stale + int'(ev_stale_frame);
    n_unknown <= n_unknown + int'(ev_unknown_tag);
    n_sequence <= n_sequence + int'(ev_sequence_error);
    n_beyond <= n_beyond + int'(ev_beyond_credit);
    n_violation <= n_violation + int'(ev_protocol_violation);
    n_new_epoch <= n_new_epoch + int'(ev_new_epoch);
    n_resync <= n_resync + int'(ev_resync);
  end

  // early removal compare against the direct one
  always @(posedge core_clk)
    if (!core_rst)
      for (int i = 0; i < 4; i++)
        if (dut.batch_tag_equal[i] != (dut.batch_tag[i] == dut.notice_tag_q))
          fail($sformatf("batch position %0d tag compare %0d, tag %0d, notice tag %0d", i, dut.batch_tag_equal[i],
                         dut.batch_tag[i], dut.notice_tag_q));

  // epoch and sequence checks of each decided header against the registers of its decision cycle. Payload
  // words are left out, because their checks are never used and the first one behind a header lags that
  // header's sequence step.
  always @(posedge core_clk)
    if (!core_rst && dut.b_live && dut.b_header) begin
      logic epoch_now;
      logic seq_now;
      epoch_now = dut.b_word[51:44] == dut.active_epoch && !dut.restart_wait;
      seq_now = dut.b_word[59:52] == dut.expected_seq;
      if (dut.b_epoch_ok != epoch_now || dut.b_seq_ok != seq_now)
        fail($sformatf("header %h decided with epoch check %0d and sequence check %0d, epoch %0d expected %0d restart_wait %0d give %0d and %0d",
                       dut.b_word, dut.b_epoch_ok, dut.b_seq_ok, dut.active_epoch, dut.expected_seq, dut.restart_wait,
                       epoch_now, seq_now));
      // no header while an epoch change is on its way
      if (dut.trigger_q || dut.epoch_pending || dut.apply_epoch)
        fail($sformatf("header %h decided while an epoch change is on its way, trigger %b, epoch_pending %0d, apply_epoch %0d",
                       dut.b_word, dut.trigger_parts, dut.epoch_pending, dut.apply_epoch));
    end

  // frame fifo: words become visible a whole frame at a time, like committed frames
  logic [64:0] fifo [$];
  int fifo_gap = 0;
  always @(posedge core_clk) begin
    logic [64:0] head;
    if (ff_valid && ff_pop && fifo.size() != 0) void'(fifo.pop_front());
    head = fifo.size() != 0 ? fifo[0] : 65'd0;
    ff_valid <= fifo.size() != 0 && !(fifo_gap != 0 && $urandom_range(0, 99) < fifo_gap);
    ff_data <= head[63:0];
    ff_parity_error <= head[64];
  end

  // asic model
  int  a_epoch = 0;
  int  a_seq = 0;
  bit  a_running = 0;
  int  a_credits = 0;
  bit  a_open [TAGS];
  int  a_needed [TAGS];
  int  a_sent [TAGS];
  int  a_credit [TAGS];
  int  a_length [TAGS];
  int  a_sectors [TAGS];
  bit  a_stored [TAGS];
  longint a_lba [TAGS];
  int  a_open_epoch [TAGS];
  int  x_frame [TAGS];
  int  x_index [TAGS];
  int  a_wait = 0;
  int  to_open [$];
  int  open_sectors [$];
  int  open_length [$];
  bit  skip_seq = 0;
  bit  hold_data = 0;
  int  announces_seen = 0;
  int  acks_due = 0;
  int  acks_sent = 0;
  bit  resync_after_open = 0;
  int  last_announce_epoch = -1;

  function automatic logic [63:0] header(input int kind, input int seq, input int ep, input int count,
                                         input int tag, input int field);
    return {4'(kind), 8'(seq), 8'(ep), 12'(count), 16'(tag), 16'(field)};
  endfunction

  function automatic logic [63:0] data_word(input int tag, input int frame, input int index);
    return {16'(tag), 8'(a_open_epoch[tag]), 8'(frame), 16'(index), 16'hd47a};
  endfunction

  function automatic logic [63:0] pi_word(input int tag, input int index);
    return {16'(tag * 16 + index), 16'h5a5a, 32'(a_lba[tag]) + 32'(index)};
  endfunction

  task automatic push_word(input logic [63:0] word, input bit parity);
    fifo.push_back({parity, word});
  endtask

  // a frame occupies the link for two link words a frame word, a crc and two idle words
  task automatic link_time(input int words);
    a_wait = 2 * (words + 1) + 2;
  endtask

  task automatic send_open(input int tag);
    push_word(header(1, a_seq, a_epoch, 2 + a_sectors[tag], tag, 0), 0);
    push_word(64'(a_lba[tag]), 0);
    push_word({16'(tag), 7'd0, a_stored[tag], 3'd0, 5'(a_sectors[tag]), 32'(a_length[tag])}, 0);
    for (int i = 0; i < a_sectors[tag]; i++) push_word(pi_word(tag, i), 0);
    link_time(3 + a_sectors[tag]);
    a_seq = (a_seq + 1) % 256;
  endtask

  function automatic int frame_words(input int tag, input int frame);
    int bytes;
    bytes = a_length[tag] - 1024 * frame;
    if (bytes > 1024) bytes = 1024;
    return (bytes + 7) / 8;
  endfunction

  task automatic send_data(input int tag);
    int frame;
    int words;
    bit last;
    frame = a_sent[tag];
    words = frame_words(tag, frame);
    last = frame + 1 == a_needed[tag];
    push_word(header(2, a_seq, a_epoch, words, tag, int'(last)), 0);
    for (int i = 0; i < words; i++) push_word(data_word(tag, frame, i), 0);
    link_time(1 + words);
    a_seq = (a_seq + 1) % 256;
    a_sent[tag]++;
    a_credit[tag]--;
  endtask

  task automatic asic_abandon();
    for (int t = 0; t < TAGS; t++) a_open[t] = 0;
  endtask

  always @(posedge core_clk) begin
    if (a_wait != 0) a_wait <= a_wait - 1;
  end

  task automatic asic_step();
    if (a_wait != 0) return;
    if (acks_due != 0) begin
      push_word(header(3, 0, 0, 0, 0, 1), 0);
      link_time(1);
      acks_due--;
      acks_sent++;
      return;
    end
    if (!a_running || fifo.size() > 300) return;
    if (skip_seq) begin
      a_seq = (a_seq + 1) % 256;
      skip_seq = 0;
    end
    for (int t = 0; t < TAGS; t++)
      if (!hold_data && a_open[t] && a_credit[t] > 0 && a_sent[t] < a_needed[t]) begin
        send_data(t);
        return;
      end
    if (to_open.size() != 0 && a_credits > 0) begin
      int t;
      t = to_open.pop_front();
      a_sectors[t] = open_sectors.pop_front();
      a_length[t] = open_length.pop_front();
      a_stored[t] = a_length[t] == 4096 * a_sectors[t];
      a_lba[t] = 64'h1000_0000 + 64'(t) * 64'h100;
      a_needed[t] = (a_length[t] + 1023) / 1024;
      a_sent[t] = 0;
      a_credit[t] = 0;
      a_open[t] = 1;
      a_open_epoch[t] = a_epoch;
      x_frame[t] = 0;
      x_index[t] = 0;
      a_credits--;
      send_open(t);
      if (resync_after_open) begin
        push_word(header(3, 0, 0, 0, 0, 0), 0);
        resync_after_open = 0;
      end
    end
  endtask

  always @(posedge core_clk) if (!core_rst) asic_step();

  task automatic open_extent(input int tag, input int sectors, input int length);
    to_open.push_back(tag);
    open_sectors.push_back(sectors);
    open_length.push_back(length);
  endtask

  // frames from the fpga reach the asic in the order the buffer queued them
  typedef enum int {DOWN_CREDIT, DOWN_END, DOWN_ANNOUNCE, DOWN_RESTART} down_kind_t;
  int down_time [$];
  int down_kind [$];
  int down_tag [$];
  int down_value [$];

  task automatic downlink(input int kind, input int tag, input int value);
    down_time.push_back(cycle + LINK_DELAY);
    down_kind.push_back(kind);
    down_tag.push_back(tag);
    down_value.push_back(value);
  endtask

  always @(posedge core_clk)
    while (down_time.size() != 0 && down_time[0] <= cycle) begin
      int kind;
      int tag;
      int value;
      void'(down_time.pop_front());
      kind = down_kind.pop_front();
      tag = down_tag.pop_front();
      value = down_value.pop_front();
      if (kind == DOWN_RESTART) begin
        a_running = 0;
        acks_due++;
      end else if (kind == DOWN_ANNOUNCE) begin
        acks_due = 0;
        announces_seen++;
        asic_abandon();
        a_epoch = value;
        a_seq = 0;
        a_credits = 12;
        a_running = 1;
      end else if (kind == DOWN_CREDIT && a_running) begin
        if (!a_open[tag]) fail($sformatf("CREDIT for tag %0d that the ASIC does not hold", tag));
        else a_credit[tag] += value;
      end else if (kind == DOWN_END && a_running) begin
        if (value == a_epoch) begin
          if (!a_open[tag]) fail($sformatf("EXTENT_END for tag %0d that the ASIC does not hold", tag));
          a_open[tag] = 0;
          a_credits++;
        end
      end
    end

  // lane stubs: staging pointer, stash, command handshake and an engine that eats its own words
  int  st_wr [LANES];
  int  st_seen [LANES];
  int  st_rd [LANES];
  int  st_base [LANES];
  int  st_tag [LANES][1024];
  logic [63:0] stash [LANES][32];
  bit  stash_written [LANES][32];
  int  ready_wait [LANES];
  bit  lane_reset_drive [LANES];
  int  consume_rate = 100;

  int  x_count [LANES];
  int  x_tag [LANES][4];
  int  x_slot [LANES][4];
  int  x_state [LANES][4];
  int  x_boundary [LANES][4];
  int  x_early [TAGS];
  int  x_consumed [TAGS];

  int  notice_time [$];
  int  notice_lane [$];
  int  notice_tag [$];
  int  notice_epoch [$];
  int  ended [TAGS];
  bit  aborted [TAGS];
  int  lane_of_tag [TAGS];
  int  order_of [TAGS];
  int  boundaries [TAGS];
  int  opens [TAGS];
  bit  reset_lane_done [LANES];

  localparam int X_RUN = 0, X_ENDED = 1, X_DONE = 2;

  task automatic end_extent(input int l, input int tag, input int ep);
    if (verbose) $display("%0d lane %0d engine ends tag %0d", cycle, l, tag);
    notice_time.push_back(cycle + NOTICE_DELAY);
    notice_lane.push_back(l);
    notice_tag.push_back(tag);
    notice_epoch.push_back(ep);
    ended[tag]++;
    if (ended[tag] > 1) fail($sformatf("second end of tag %0d", tag));
  endtask

  function automatic int pointer_of(input int l, input int position);
    return (position - st_base[l]) % 1024;
  endfunction

  int wr_delay1 [LANES];
  int wr_delay2 [LANES];

  // the lane registers its inputs and outputs, so every signal between the dispatcher and a lane stub
  // is delayed by lane_delay cycles in each direction, and commands pass a slice at the lane end
  localparam int MAX_DELAY = 4;
  int lane_delay = 2;

  logic        stub_reset     [LANES];
  logic        stub_stage_en  [LANES][MAX_DELAY + 1];
  logic [63:0] stub_stage_data [LANES][MAX_DELAY + 1];
  logic        stub_stash_en  [LANES][MAX_DELAY + 1];
  logic [4:0]  stub_stash_addr [LANES][MAX_DELAY + 1];
  logic [63:0] stub_stash_data [LANES][MAX_DELAY + 1];
  logic        back_reset     [LANES][MAX_DELAY + 1];
  logic [9:0]  back_pointer   [LANES][MAX_DELAY + 1];
  logic [9:0]  back_used      [LANES][MAX_DELAY + 1];

  always_comb
    for (int l = 0; l < LANES; l++) begin
      stub_reset[l] = lane_reset_drive[l] || core_rst;
      stub_stage_en[l][0] = stage_wr_en[l];
      stub_stage_data[l][0] = stage_wr_data[l];
      stub_stash_en[l][0] = stash_wr_en[l];
      stub_stash_addr[l][0] = stash_addr[l];
      stub_stash_data[l][0] = stash_data[l];
      back_reset[l][0] = stub_reset[l];
      back_pointer[l][0] = 10'(pointer_of(l, st_seen[l]));
      back_used[l][0] = 10'(st_seen[l] - st_rd[l]);
      lane_in_reset[l] = back_reset[l][lane_delay];
      stage_full[l] = 1'b0;
      stage_wr_ptr[l] = back_pointer[l][lane_delay];
      stage_used[l] = back_used[l][lane_delay];
    end

  always @(posedge core_clk)
    for (int l = 0; l < LANES; l++)
      for (int k = 1; k <= MAX_DELAY; k++) begin
        stub_stage_en[l][k] <= stub_stage_en[l][k - 1];
        stub_stage_data[l][k] <= stub_stage_data[l][k - 1];
        stub_stash_en[l][k] <= stub_stash_en[l][k - 1];
        stub_stash_addr[l][k] <= stub_stash_addr[l][k - 1];
        stub_stash_data[l][k] <= stub_stash_data[l][k - 1];
        back_reset[l][k] <= back_reset[l][k - 1];
        back_pointer[l][k] <= back_pointer[l][k - 1];
        back_used[l][k] <= back_used[l][k - 1];
      end

  logic         stub_cmd_valid   [LANES];
  logic         stub_cmd_ready   [LANES];
  logic [1:0]   stub_cmd_type    [LANES];
  extent_desc_t stub_cmd_desc    [LANES];
  logic         stub_cmd_slot    [LANES];
  logic [9:0]   stub_cmd_pointer [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_stub
    register_slice #(.WIDTH(2 + $bits(extent_desc_t) + 1 + 10)) u_lane_slice (
      .clk(core_clk), .rst(stub_reset[l]), .flush(1'b0),
      .in_valid(cmd_valid[l]), .in_ready(cmd_ready[l]),
      .in_data({cmd_type[l], cmd_desc[l], cmd_slot[l], cmd_pointer[l]}),
      .out_valid(stub_cmd_valid[l]), .out_ready(stub_cmd_ready[l]),
      .out_data({stub_cmd_type[l], stub_cmd_desc[l], stub_cmd_slot[l], stub_cmd_pointer[l]})
    );
    assign stub_cmd_ready[l] = !stub_reset[l] && ready_wait[l] == 0;
  end

  always @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      // staging writes land two cycles before the pointer shows them
      if (stub_stage_en[l][lane_delay]) begin
        logic [63:0] word;
        word = stub_stage_data[l][lane_delay];
        if (stub_reset[l]) begin
        end else if (st_wr[l] - st_rd[l] >= 512) begin
          fail($sformatf("staging write to full lane %0d", l));
        end else begin
          int tag;
          tag = int'(word[63:48]) % TAGS;
          if (word != data_word(tag, x_frame[tag], x_index[tag]))
            fail($sformatf("staging word %h of tag %0d, expected frame %0d word %0d", word, tag,
                           x_frame[tag], x_index[tag]));
          x_index[tag]++;
          if (x_index[tag] == frame_words(tag, x_frame[tag])) begin
            x_frame[tag]++;
            x_index[tag] = 0;
          end
          st_tag[l][st_wr[l] % 1024] = tag;
          for (int k = 0; k < x_count[l]; k++)
            if (x_tag[l][k] == tag && x_boundary[l][k] >= 0)
              fail($sformatf("word of tag %0d written after its boundary", tag));
          st_wr[l] = st_wr[l] + 1;
        end
      end
      st_seen[l] <= wr_delay2[l];
      wr_delay2[l] <= wr_delay1[l];
      wr_delay1[l] <= st_wr[l];

      if (stub_stash_en[l][lane_delay] && !stub_reset[l]) begin
        stash[l][stub_stash_addr[l][lane_delay]] = stub_stash_data[l][lane_delay];
        stash_written[l][stub_stash_addr[l][lane_delay]] = 1;
      end

      if (ready_wait[l] != 0) ready_wait[l] <= ready_wait[l] - 1;
      if (stub_cmd_valid[l] && stub_cmd_ready[l]) begin
        ready_wait[l] <= $urandom_range(4, 9);
        take_command(l);
      end

      if (stub_reset[l]) begin
        x_count[l] = 0;
        st_wr[l] = st_wr[l] + 2048;
        st_wr[l] = st_wr[l] - (st_wr[l] % 1024);
        st_base[l] = st_wr[l];
        st_rd[l] = st_wr[l];
        st_seen[l] <= st_wr[l];
        wr_delay1[l] <= st_wr[l];
        wr_delay2[l] <= st_wr[l];
      end else begin
        engine_step(l);
      end
    end
  end

  task automatic take_command(input int l);
    int tag;
    extent_desc_t desc;
    desc = stub_cmd_desc[l];
    if (verbose) $display("%0d lane %0d command %0d tag %0d slot %0d pointer %0d", cycle, l, stub_cmd_type[l],
                          desc.tag, stub_cmd_type[l] == CMD_OPEN ? desc.stash_slot : stub_cmd_slot[l],
                          stub_cmd_pointer[l]);
    if (stub_cmd_type[l] == CMD_OPEN) begin
      tag = int'(desc.tag);
      opens[tag]++;
      if (tag >= TAGS) fail($sformatf("OPEN for unknown tag %0d", tag));
      if (desc.start_lba != 64'(a_lba[tag]) || desc.sectors != 5'(a_sectors[tag])
          || desc.compressed_bytes != 17'(a_length[tag]) || desc.stored != a_stored[tag]
          || desc.epoch != 8'(a_open_epoch[tag]))
        fail($sformatf("OPEN descriptor of tag %0d wrong", tag));
      // an open cut short by a new epoch goes out with the fields it has, and ABORT follows it
      for (int i = 0; i < a_sectors[tag]; i++)
        if (desc.epoch == current_epoch && (!stash_written[l][{desc.stash_slot, 4'(i)}]
                                            || stash[l][{desc.stash_slot, 4'(i)}] != pi_word(tag, i)))
          fail($sformatf("stash of tag %0d sector %0d not written before its OPEN", tag, i));
      for (int i = 0; i < 16; i++) stash_written[l][{desc.stash_slot, 4'(i)}] = 0;
      for (int k = 0; k < x_count[l]; k++)
        if (x_state[l][k] == X_RUN && x_slot[l][k] == int'(desc.stash_slot))
          fail($sformatf("OPEN of tag %0d into a busy stash slot of lane %0d, held by tag %0d", tag, l, x_tag[l][k]));
      x_tag[l][x_count[l]] = tag;
      x_slot[l][x_count[l]] = int'(desc.stash_slot);
      x_state[l][x_count[l]] = X_RUN;
      x_boundary[l][x_count[l]] = -1;
      x_consumed[tag] = 0;
      x_count[l]++;
      if (x_count[l] > 3) fail($sformatf("lane %0d holds more than two extents", l));
    end else if (stub_cmd_type[l] == CMD_BOUNDARY) begin
      int found;
      found = -1;
      for (int k = 0; k < x_count[l]; k++)
        if (x_state[l][k] != X_DONE && x_slot[l][k] == int'(stub_cmd_slot[l]) && x_boundary[l][k] < 0) found = k;
      if (found < 0) begin
        fail($sformatf("BOUNDARY for empty slot %0d of lane %0d", stub_cmd_slot[l], l));
      end else begin
        int position;
        tag = x_tag[l][found];
        boundaries[tag]++;
        position = st_rd[l] + ((int'(stub_cmd_pointer[l]) - pointer_of(l, st_rd[l]) + 1024) % 1024);
        if (position > st_wr[l]) fail($sformatf("BOUNDARY of tag %0d beyond the written words", tag));
        for (int p = st_rd[l]; p < position; p++)
          for (int k = found + 1; k < x_count[l]; k++)
            if (st_tag[l][p % 1024] == x_tag[l][k]) fail($sformatf("BOUNDARY of tag %0d covers a later extent", tag));
        for (int p = position; p < st_wr[l]; p++)
          if (st_tag[l][p % 1024] == tag) fail($sformatf("BOUNDARY of tag %0d leaves its words after it", tag));
        x_boundary[l][found] = position;
      end
    end else if (stub_cmd_type[l] == CMD_ABORT) begin
      for (int k = 0; k < x_count[l]; k++)
        if (x_state[l][k] == X_RUN) begin
          x_state[l][k] = X_ENDED;
          end_extent(l, x_tag[l][k], a_open_epoch[x_tag[l][k]]);
        end
    end else begin
      fail("unknown command");
    end
  endtask

  task automatic engine_step(input int l);
    int k;
    while (x_count[l] != 0 && x_state[l][0] == X_DONE) begin
      for (int j = 0; j < 3; j++) begin
        x_tag[l][j] = x_tag[l][j + 1];
        x_slot[l][j] = x_slot[l][j + 1];
        x_state[l][j] = x_state[l][j + 1];
        x_boundary[l][j] = x_boundary[l][j + 1];
      end
      x_count[l]--;
    end
    if (x_count[l] == 0) return;
    k = 0;
    if (x_state[l][k] == X_RUN) begin
      int tag;
      tag = x_tag[l][k];
      if (x_early[tag] >= 0 && x_consumed[tag] >= x_early[tag]) begin
        x_state[l][k] = X_ENDED;
        end_extent(l, tag, a_open_epoch[tag]);
      end else if (st_rd[l] < st_seen[l] && st_tag[l][st_rd[l] % 1024] == tag) begin
        if ($urandom_range(0, 99) < consume_rate) begin
          st_rd[l]++;
          x_consumed[tag]++;
        end
      end else if (x_boundary[l][k] >= 0 && st_rd[l] >= x_boundary[l][k]) begin
        x_state[l][k] = X_ENDED;
        end_extent(l, tag, a_open_epoch[tag]);
      end
    end else if (x_state[l][k] == X_ENDED && x_boundary[l][k] >= 0) begin
      if (st_rd[l] < x_boundary[l][k]) st_rd[l]++;
      else x_state[l][k] = X_DONE;
    end
  endtask

  // sector buffer side
  int credit_rate = 30;
  bit ready_on_notice = 0;
  int abort_rate = 50;
  int announce_rate = 50;
  bit end_seen [TAGS];

  // the buffer holds an EXTENT_END for END_HOLD cycles after its notice and sends a waiting CREDIT
  // ahead of it, as the merger does. The dispatcher must have put the last CREDIT that names an ended
  // tag on its outputs by the cycle after the notice.
  localparam int END_HOLD = 6;
  int end_cycle [TAGS];
  int last_notice = 0;
  bit end_seen_any = 0;
  int credit_since = 0;
  bit credit_seen = 0;
  int hold_time [$];
  int hold_tag [$];
  int hold_epoch [$];
  int credit_got [TAGS];

  always @(posedge core_clk) begin
    bit end_due;
    if (credit_valid && !credit_seen) credit_since = cycle;
    credit_seen = credit_valid && !credit_ready;
    if (credit_valid && credit_ready) begin
      if (credit_count == 0 || credit_count > 4) fail("CREDIT of no entries");
      if (credit_epoch != current_epoch) fail("CREDIT epoch is not the current one");
      for (int i = 0; i < int'(credit_count); i++) begin
        if (credit_tag[i] < TAGS && end_seen[credit_tag[i]] && credit_since > end_cycle[credit_tag[i]] + 2)
          fail($sformatf("grant for tag %0d offered after its end notice", credit_tag[i]));
        for (int j = 0; j < i; j++)
          if (credit_tag[j] == credit_tag[i]) fail("CREDIT names a tag twice");
        n_credit_frames += int'(credit_frames[i]);
        if (credit_tag[i] < TAGS) credit_got[credit_tag[i]] += int'(credit_frames[i]);
        if (verbose) $display("%0d credit tag %0d frames %0d", cycle, credit_tag[i], credit_frames[i]);
        check_queued_grant(int'(credit_tag[i]));
        downlink(DOWN_CREDIT, int'(credit_tag[i]), int'(credit_frames[i]));
      end
    end
    end_due = hold_time.size() != 0 && hold_time[0] <= cycle;
    if (end_due && !(credit_valid && !credit_ready)) begin
      void'(hold_time.pop_front());
      downlink(DOWN_END, hold_tag.pop_front(), hold_epoch.pop_front());
    end
    credit_ready <= $urandom_range(0, 99) < credit_rate || end_due
                    || (ready_on_notice && end_seen_any && cycle == last_notice + 3);

    end_notice_valid <= 1'b0;
    if (notice_time.size() != 0 && notice_time[0] <= cycle) begin
      int l;
      int tag;
      int ep;
      void'(notice_time.pop_front());
      l = notice_lane.pop_front();
      tag = notice_tag.pop_front();
      ep = notice_epoch.pop_front();
      end_notice_valid <= 1'b1;
      if (verbose) $display("%0d end notice lane %0d tag %0d", cycle, l, tag);
      end_notice_lane <= 3'(l);
      end_notice_tag <= 16'(tag);
      end_seen[tag] = 1;
      end_cycle[tag] = cycle;
      last_notice = cycle;
      end_seen_any = 1;
      hold_time.push_back(cycle + END_HOLD);
      hold_tag.push_back(tag);
      hold_epoch.push_back(ep);
    end

    if (abort_end_valid && abort_end_ready) begin
      int tag;
      tag = int'(abort_end_tag);
      n_abort_end++;
      if (verbose) $display("%0d abort end lane %0d tag %0d first %0d epoch %0d", cycle, abort_end_lane, tag,
                            abort_end_first, abort_end_epoch);
      if (!reset_lane_done[abort_end_lane]) fail($sformatf("abort end for lane %0d that was not reset", abort_end_lane));
      if (ended[tag] != 0) fail($sformatf("abort end for tag %0d that has ended", tag));
      ended[tag]++;
      notice_time.push_back(cycle + NOTICE_DELAY);
      notice_lane.push_back(int'(abort_end_lane));
      notice_tag.push_back(tag);
      notice_epoch.push_back(int'(abort_end_epoch));
      // an older extent ended from the table a moment ago may still be in the table, so either flag is right then
      if (abort_end_first ? older_live(tag, 0) : !older_live(tag, 1))
        fail($sformatf("abort end first flag of tag %0d", tag));
      aborted[tag] = 1;
    end
    abort_end_ready <= $urandom_range(0, 99) < abort_rate;

    if (announce_valid && announce_ready) begin
      n_announce++;
      last_announce_epoch = int'(announce_epoch);
      if (announce_epoch != current_epoch) fail("announce of another epoch");
      if (dut.valid_set != '0) fail("announce with extents still open");
      for (int t = 0; t < TAGS; t++) end_seen[t] = 0;
      downlink(DOWN_ANNOUNCE, 0, int'(announce_epoch));
    end
    announce_ready <= $urandom_range(0, 99) < announce_rate;
  end

  // the merger sends a restart status as restart_active rises and with every periodic status after it
  localparam int STATUS_PERIOD = 3000;
  int   restart_statuses = 0;
  int   restart_timer = 0;
  logic restart_was = 1'b0;
  int   acks_at_rise = 0;

  always @(posedge core_clk) begin
    restart_was <= restart_active;
    if (restart_active && !restart_was) acks_at_rise = acks_sent;
    if (!restart_active && restart_was && acks_sent == acks_at_rise)
      fail("restart_active fell with no acknowledgement sent");
    if (restart_active && (!restart_was || restart_timer >= STATUS_PERIOD)) begin
      restart_statuses++;
      restart_timer <= 0;
      downlink(DOWN_RESTART, 0, 0);
    end else begin
      restart_timer <= restart_timer + 1;
    end
    if (announce_valid && restart_active) fail("announce offered before the restart is acknowledged");
  end

  function automatic int desc_tag(input int l);
    extent_desc_t desc;
    desc = stub_cmd_desc[l];
    return int'(desc.tag) % TAGS;
  endfunction

  // the running extent of a reset lane is the first of its extents opened and not ended
  int open_counter = 0;
  always @(posedge core_clk)
    for (int l = 0; l < LANES; l++)
      if (stub_cmd_valid[l] && stub_cmd_ready[l] && stub_cmd_type[l] == CMD_OPEN) begin
        order_of[desc_tag(l)] = open_counter;
        open_counter++;
      end

  function automatic bit older_live(input int tag, input bit count_aborted);
    for (int t = 0; t < TAGS; t++)
      if (t != tag && lane_of_tag[t] == lane_of_tag[tag] && opens[t] != 0 && order_of[t] < order_of[tag]
          && ((!end_seen[t] && ended[t] == 0) || (count_aborted && aborted[t])))
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge core_clk)
    for (int l = 0; l < LANES; l++)
      if (stub_cmd_valid[l] && stub_cmd_ready[l] && stub_cmd_type[l] == CMD_OPEN) lane_of_tag[desc_tag(l)] = l;

  // a queued extent is granted only once the running one has sent its last frame or has ended
  task automatic check_queued_grant(input int q);
    if (q >= TAGS || lane_of_tag[q] < 0) return;
    for (int r = 0; r < TAGS; r++)
      if (r != q && lane_of_tag[r] == lane_of_tag[q] && ended[r] == 0 && order_of[r] < order_of[q]
          && a_sent[r] < a_needed[r] && a_open[r])
        fail($sformatf("grant for queued tag %0d before the last frame of tag %0d", q, r));
  endtask

  always @(posedge core_clk)
    if (verbose && dut.lost_mode != dut.enter_lost && (dut.enter_lost || dut.quiet_count == 4'(8)))
      $display("%0d lost mode %0d -> %0d, fifo %0d", cycle, dut.lost_mode, dut.enter_lost, fifo.size());

  always @(posedge core_clk)
    if (verbose && dut.header_cycle)
      $display("%0d header type %0d seq %0d epoch %0d count %0d tag %0d: data %0d open %0d stale %0d seq %0d resync %0d viol %0d beyond %0d unknown %0d (epoch %0d expected %0d)",
               cycle, dut.b_word[63:60], dut.b_word[59:52], dut.b_word[51:44], dut.b_word[43:32], dut.b_word[31:16],
               dut.header_data, dut.header_open, dut.header_stale, dut.header_sequence, dut.header_resync,
               dut.header_violation, dut.header_beyond, dut.header_unknown, dut.active_epoch, dut.expected_seq);

  // credit is a thermometer of four levels. A lane never holds more than four outstanding grants, so a
  // larger sum is an underflow, and a grant to an entry already at four would be lost.
  function automatic int grants_of(input int e);
    return int'(dut.credit_level[e][1]) + int'(dut.credit_level[e][2]) + int'(dut.credit_level[e][3])
           + int'(dut.credit_level[e][4]);
  endfunction

  always @(posedge core_clk)
    if (!core_rst) begin
      for (int l = 0; l < LANES; l++)
        if (grants_of(2 * l) + grants_of(2 * l + 1) > 4)
          fail($sformatf("lane %0d holds %0d outstanding grants", l, grants_of(2 * l) + grants_of(2 * l + 1)));
      for (int e = 0; e < 12; e++) begin
        if (dut.credit_level[e] != 4'b0000 && dut.credit_level[e] != 4'b0001 && dut.credit_level[e] != 4'b0011
            && dut.credit_level[e] != 4'b0111 && dut.credit_level[e] != 4'b1111)
          fail($sformatf("entry %0d credit levels %b", e, dut.credit_level[e]));
        if (dut.grant_hit[e] && !dut.c_arrive[e] && dut.credit_level[e][4])
          fail($sformatf("grant to entry %0d, which holds four", e));
      end
    end

  // helpers
  task automatic clocks(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic reset_tags();
    for (int t = 0; t < TAGS; t++) begin
      ended[t] = 0;
      boundaries[t] = 0;
      opens[t] = 0;
      x_early[t] = -1;
      end_seen[t] = 0;
      lane_of_tag[t] = -1;
      order_of[t] = 0;
      aborted[t] = 0;
    end
  endtask

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (waited < limit && !(a_running && to_open.size() == 0 && fifo.size() == 0 && no_asic_extents()
                               && dut.valid_set == '0 && !announce_valid)) begin
      clocks(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s did not come to rest", what));
      for (int e = 0; e < 12; e++)
        $display("  entry %0d valid %0d tag %0d closed %0d lost %0d last %0d open_due %0d pi %0d bdue %0d held %0d sent %0d ended %0d credit %0d",
                 e, dut.valid[e], dut.tag[e], dut.closed[e], dut.lost[e], dut.last_arrived[e], dut.open_due[e],
                 dut.pi_done[e], dut.boundary_due[e], dut.boundary_held[e], dut.boundary_sent[e], dut.ended[e],
                 grants_of(e));
      for (int l = 0; l < LANES; l++)
        $display("  lane %0d room %0d reserved %b used %0d busy %0d older %0d", l, dut.room[l], dut.reserved[l],
                 stage_used[l], dut.lane_busy[l], dut.older_slot[l]);
    end
    clocks(20);
  endtask

  function automatic bit no_asic_extents();
    for (int t = 0; t < TAGS; t++) if (a_open[t]) return 1'b0;
    return 1'b1;
  endfunction

  int announce_mark = 0;
  task automatic wait_running(input int limit, input string what);
    int waited;
    waited = 0;
    while (waited < limit && !(announces_seen > announce_mark)) begin
      clocks(1);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%s: no announce", what));
    announce_mark = announces_seen;
  endtask

  task automatic check_count(input string what, input int got, input int expected);
    if (got != expected) fail($sformatf("%s: %0d, expected %0d", what, got, expected));
  endtask

  task automatic check_all_ended(input int first, input int last, input string what);
    for (int t = first; t <= last; t++) begin
      if (ended[t] != 1) fail($sformatf("%s: tag %0d ended %0d times", what, t, ended[t]));
    end
  endtask

  // directed cases
  task automatic case_basic();
    int base_accepted;
    $display("%0d case basic traffic", cycle);
    reset_tags();
    base_accepted = n_accepted;
    open_extent(1, 1, 4096);
    open_extent(2, 4, 9000);
    open_extent(3, 2, 700);
    open_extent(4, 16, 65536);
    wait_idle(60000, "basic");
    check_all_ended(1, 4, "basic");
    for (int t = 1; t <= 4; t++) begin
      check_count($sformatf("basic boundaries of tag %0d", t), boundaries[t], 1);
      check_count($sformatf("basic opens of tag %0d", t), opens[t], 1);
    end
    check_count("basic accepted frames", n_accepted - base_accepted, 4 + 4 + 9 + 1 + 64);
  endtask

  task automatic case_queued();
    $display("%0d case two extents a lane, two of 16 sectors queued on lane 0", cycle);
    reset_tags();
    consume_rate = 20;
    for (int t = 10; t < 22; t++) open_extent(t, t < 12 || t == 16 ? 16 : 2, t < 12 || t == 16 ? 65536 : 5000);
    wait_idle(200000, "queued");
    check_all_ended(10, 21, "queued");
    for (int t = 10; t < 22; t++) check_count($sformatf("queued boundaries of tag %0d", t), boundaries[t], 1);
    consume_rate = 100;
  endtask

  task automatic case_early_end();
    int base_unknown;
    $display("%0d case early end, tag reused right after", cycle);
    reset_tags();
    base_unknown = n_unknown;
    x_early[30] = 200;
    open_extent(30, 16, 65536);
    open_extent(31, 2, 6000);
    wait (a_sent[30] >= 2);
    hold_data = 1;
    wait (ended[30] != 0);
    hold_data = 0;
    wait_idle(100000, "early end");
    check_count("early end boundaries", boundaries[30], 1);
    if (n_unknown == base_unknown) fail("early end: no frame of the closed tag was dropped");
    reset_tags();
    open_extent(30, 1, 2000);
    wait_idle(40000, "tag reuse");
    check_all_ended(30, 30, "tag reuse");
  endtask

  bit was_open [TAGS];

  task automatic new_epoch_case(input string name, input int kind);
    int base_epoch;
    int base_new;
    int base_event;
    int base_stale;
    int base_accepted;
    int base_unknown;
    int base_sequence;
    $display("%0d case %s", cycle, name);
    announce_mark = announces_seen;
    reset_tags();
    base_epoch = int'(current_epoch);
    base_new = n_new_epoch;
    case (kind)
      0: base_event = n_sequence;
      1, 5: base_event = n_resync;
      2: base_event = n_beyond;
      3: base_event = n_violation;
      default: base_event = 0;
    endcase
    consume_rate = 10;
    for (int t = 40; t < 46; t++) open_extent(t, 8, 20000);
    open_extent(46, 8, 20000);
    clocks(3000);
    for (int t = 40; t <= 46; t++) was_open[t] = opens[t] == 1;
    case (kind)
      0: skip_seq = 1;
      1: begin
        wait (a_wait == 0);
        @(negedge core_clk);
        push_word(header(3, 77, 201, 0, 0, 0), 0);
        link_time(1);
      end
      2: begin
        wait (a_wait == 0);
        @(negedge core_clk);
        push_word(header(2, a_seq, a_epoch, 0, 40, 0), 0);
        a_seq = (a_seq + 1) % 256;
        link_time(1);
      end
      3: begin
        wait (a_wait == 0);
        @(negedge core_clk);
        push_word(header(1, a_seq, a_epoch, 3, 47, 0), 0);
        push_word(64'h1234, 0);
        push_word({32'd2, 32'd1000}, 0);
        push_word(64'h0, 0);
        a_seq = (a_seq + 1) % 256;
        link_time(4);
      end
      4: begin
        ev_crc_error = 1'b1;
        clocks(1);
        ev_crc_error = 1'b0;
      end
      // two one-word DATA frames of unknown tags right behind the RESYNC, so that the second header
      // waits in the first parser stage through the hold and is compared again with the new epoch.
      // The ASIC sends nothing else until the announce, so every count is exact.
      5: begin
        hold_data = 1;
        while (a_wait != 0 || fifo.size() != 0) clocks(1);
        clocks(10);
        @(negedge core_clk);
        base_stale = n_stale;
        base_accepted = n_accepted;
        base_unknown = n_unknown;
        base_sequence = n_sequence;
        push_word(header(3, 77, 201, 0, 0, 0), 0);
        push_word(header(2, a_seq, a_epoch, 1, 120, 1), 0);
        push_word(64'h0078_0000_0000_0000, 0);
        push_word(header(2, (a_seq + 1) % 256, a_epoch, 1, 121, 1), 0);
        push_word(64'h0079_0000_0000_0000, 0);
        link_time(5);
      end
      default: ;
    endcase
    clocks(4000);
    consume_rate = 100;
    check_count($sformatf("%s new epochs", name), n_new_epoch - base_new, 1);
    case (kind)
      0: check_count("sequence errors", n_sequence - base_event, 1);
      1: check_count("resyncs", n_resync - base_event, 1);
      5: begin
        check_count("resyncs", n_resync - base_event, 1);
        check_count("stale frames behind the RESYNC", n_stale - base_stale, 2);
        check_count("accepted frames behind the RESYNC", n_accepted - base_accepted, 0);
        check_count("unknown tags behind the RESYNC", n_unknown - base_unknown, 0);
        check_count("sequence errors behind the RESYNC", n_sequence - base_sequence, 0);
        hold_data = 0;
      end
      2: check_count("beyond credit", n_beyond - base_event, 1);
      3: check_count("protocol violations", n_violation - base_event, 1);
      default: ;
    endcase
    wait_running(100000, name);
    check_count($sformatf("%s epoch", name), int'(current_epoch), (base_epoch + 1) % 256);
    check_count($sformatf("%s announced epoch", name), last_announce_epoch, (base_epoch + 1) % 256);
    for (int t = 40; t <= 46; t++)
      if (was_open[t] && (ended[t] != 1 || boundaries[t] != 1))
        fail($sformatf("%s: tag %0d opened, ended %0d, boundaries %0d", name, t, ended[t], boundaries[t]));
    wait_idle(100000, name);
  endtask

  // grants wait in the batch while their extent ends, and the buffer takes the waiting CREDIT
  // three cycles after the notice
  task automatic case_credit_at_end();
    $display("%0d case grants pending at an end notice", cycle);
    reset_tags();
    credit_rate = 0;
    ready_on_notice = 1;
    open_extent(33, 16, 65536);
    wait (opens[33] == 1);
    clocks(200);
    if (dut.batch_count == 0) fail("no grant waits in the batch");
    x_early[33] = 0;
    wait (end_seen[33]);
    clocks(20);
    ready_on_notice = 0;
    credit_rate = 30;
    wait_idle(40000, "grants pending at an end notice");
    check_all_ended(33, 33, "grants pending at an end notice");
  endtask

  task automatic stop_engine(input int tag);
    int l;
    l = lane_of_tag[tag];
    for (int k = 0; k < x_count[l]; k++)
      if (x_tag[l][k] == tag && x_state[l][k] == X_RUN) begin
        x_state[l][k] = X_ENDED;
        end_extent(l, tag, a_open_epoch[tag]);
      end
  endtask

  // a full batch waits behind a held CREDIT while two of its tags end in consecutive cycles. Every other
  // extent has an empty staging fifo and gets no frames, so it must be granted exactly four.
  task automatic case_batch_ends();
    $display("%0d case two end notices in a row against a held batch", cycle);
    for (int first = 0; first < 4; first++)
      for (int second = 0; second < 4; second++)
        if (first != second) begin
          int batch_tags [4];
          int first_tag;
          int second_tag;
          int stable;
          int waited;
          string what;
          what = $sformatf("batch ends at %0d then %0d", first, second);
          reset_tags();
          for (int t = 104; t < 110; t++) credit_got[t] = 0;
          credit_rate = 0;
          hold_data = 1;
          for (int t = 104; t < 110; t++) open_extent(t, 1, 1000);
          stable = 0;
          waited = 0;
          while (stable < 60 && waited < 5000) begin
            clocks(1);
            waited++;
            stable = opens[109] == 1 && dut.batch_count == 4 ? stable + 1 : 0;
          end
          if (stable < 60) fail($sformatf("%s: batch not full", what));
          for (int i = 0; i < 4; i++) batch_tags[i] = int'(dut.batch_tag[i]);
          first_tag = batch_tags[first];
          second_tag = batch_tags[second];
          if (verbose) $display("%0d batch %0d %0d %0d %0d, ending %0d then %0d", cycle, batch_tags[0], batch_tags[1],
                                batch_tags[2], batch_tags[3], first_tag, second_tag);
          if (notice_time.size() != 0) fail($sformatf("%s: another end notice is due", what));

          @(negedge core_clk);
          stop_engine(first_tag);
          stop_engine(second_tag);
          while (!(end_seen[first_tag] && end_seen[second_tag])) clocks(1);
          check_count($sformatf("%s: notice spacing", what), end_cycle[second_tag] - end_cycle[first_tag], 1);
          clocks(12);

          // no data moves yet, so the grants stand as they were made
          credit_rate = 100;
          clocks(300);
          for (int t = 104; t < 110; t++)
            if (t != first_tag && t != second_tag)
              check_count($sformatf("%s: frames granted to tag %0d", what, t), credit_got[t], 4);
          hold_data = 0;
          credit_rate = 30;
          wait_idle(100000, what);
          check_all_ended(104, 109, what);
        end
  endtask

  task automatic case_stale();
    int base_stale;
    int base_writes;
    $display("%0d case stale frames", cycle);
    reset_tags();
    base_stale = n_stale;
    base_writes = total_writes();
    wait (a_wait == 0);
    @(negedge core_clk);
    push_word(header(2, a_seq, (a_epoch + 255) % 256, 2, 5, 1), 0);
    push_word(64'h0005_0000_0000_0000, 0);
    push_word(64'h0005_0000_0000_0001, 0);
    push_word(header(1, a_seq, (a_epoch + 3) % 256, 3, 6, 0), 0);
    push_word(64'h0, 0);
    push_word({32'd1, 32'd100}, 0);
    push_word(64'h0, 0);
    clocks(200);
    check_count("stale frames", n_stale - base_stale, 2);
    check_count("stale writes", total_writes() - base_writes, 0);
    open_extent(7, 1, 3000);
    wait_idle(40000, "after stale");
    check_all_ended(7, 7, "after stale");
  endtask

  int writes_total = 0;
  always @(posedge core_clk)
    for (int l = 0; l < LANES; l++) writes_total <= writes_total + int'(stage_wr_en[l]) + int'(stash_wr_en[l]);
  function automatic int total_writes();
    return writes_total;
  endfunction

  task automatic case_lane_reset();
    int base_abort;
    $display("%0d case lane reset with two extents", cycle);
    reset_tags();
    base_abort = n_abort_end;
    consume_rate = 5;
    for (int t = 50; t < 57; t++) open_extent(t, 8, 30000);
    clocks(4000);
    reset_lane_done[0] = 1;
    lane_reset_drive[0] = 1;
    clocks(2 * lane_delay + 2);
    lane_reset_drive[0] = 0;
    clocks(3000);
    consume_rate = 100;
    check_count("abort ends", n_abort_end - base_abort, 2);
    wait_idle(200000, "lane reset");
    check_all_ended(50, 56, "lane reset");
    reset_lane_done[0] = 0;
    reset_tags();
    open_extent(58, 2, 3000);
    open_extent(59, 2, 3000);
    wait_idle(40000, "after lane reset");
    check_all_ended(58, 59, "after lane reset");
  endtask

  // cycles in which the dispatcher decides a DATA header of watch_tag and first sees watch_lane in reset
  int watch_tag = -1;
  int watch_lane = 0;
  int header_seen = -1;
  int reset_seen = -1;
  bit reset_was = 1'b0;
  always @(posedge core_clk) begin
    if (dut.header_cycle && dut.b_word[63:60] == 4'(RX_DATA) && int'(dut.b_word[31:16]) == watch_tag)
      header_seen = cycle;
    if (dut.lane_resets[watch_lane] && !reset_was) reset_seen = cycle;
    reset_was = dut.lane_resets[watch_lane];
  end

  function automatic int extent_words(input int tag);
    int words;
    words = 0;
    for (int f = 0; f < a_needed[tag]; f++) words += frame_words(tag, f);
    return words;
  endfunction

  // lane 0 takes a reset that the dispatcher sees around the header of a DATA frame for lane 1, which
  // follows a frame to lane 0 back to back. The first pass has no reset and measures the header's delay.
  task automatic case_reset_header();
    int header_delay;
    $display("%0d case lane reset at the header of a frame to another lane", cycle);
    for (int pass = 0; pass < 8; pass++) begin
      int offset;
      bit calibrate;
      int start;
      int waited;
      int base_other;
      int base_reset;
      int entry;
      bit settled;
      string what;
      offset = pass - 4;
      calibrate = pass == 0;
      what = $sformatf("reset header at %0d", offset);
      if (calibrate) what = "reset header, no reset";
      reset_tags();
      hold_data = 1;
      credit_rate = 30;
      open_extent(112, 1, 4000);
      open_extent(113, 1, 3000);
      waited = 0;
      while (waited < 5000 && !(opens[113] == 1 && a_credit[112] > 0 && a_credit[113] > 0)) begin
        clocks(1);
        waited++;
      end
      check_count($sformatf("%s: lane of tag 112", what), lane_of_tag[112], 0);
      check_count($sformatf("%s: lane of tag 113", what), lane_of_tag[113], 1);
      while (a_wait != 0 || fifo.size() != 0) clocks(1);
      clocks(20);

      @(negedge core_clk);
      start = cycle;
      base_other = st_wr[1];
      watch_tag = 113;
      watch_lane = 0;
      header_seen = -1;
      reset_seen = -1;
      send_data(112);
      send_data(113);
      if (calibrate) begin
        while (header_seen < 0 && cycle < start + 2000) clocks(1);
        header_delay = header_seen - start;
        if (header_seen < 0) fail("reset header: no DATA header of tag 113");
      end else begin
        // the stub passes the reset through lane_delay registers and the dispatcher registers it once more
        repeat (start + header_delay + offset - lane_delay - 1 - cycle) @(negedge core_clk);
        reset_lane_done[0] = 1;
        lane_reset_drive[0] = 1;
        clocks(8);
        @(negedge core_clk);
        lane_reset_drive[0] = 0;
        base_reset = st_wr[0];
        check_count($sformatf("%s: reset seen against the header", what), reset_seen - header_seen, offset);
      end
      clocks(300);
      check_count($sformatf("%s: words of the frame to lane 1", what), st_wr[1] - base_other, frame_words(113, 0));

      // with no data moving, the dispatcher's grants match the credit the ASIC holds once the CREDITs are home
      clocks(1000);
      entry = -1;
      for (int e = 0; e < 12; e++) if (dut.valid[e] && dut.tag[e] == 16'd113) entry = e;
      settled = entry >= 0 && dut.batch_count == 0 && !credit_valid;
      for (int i = 0; i < down_kind.size(); i++)
        if (down_kind[i] == DOWN_CREDIT && down_tag[i] == 113) settled = 0;
      if (!settled) fail($sformatf("%s: grants of tag 113 not settled", what));
      else check_count($sformatf("%s: grants of tag 113 against the ASIC's credit", what), grants_of(entry),
                       a_credit[113]);

      // the reset lane takes the next extent, and nothing of the old one follows the reset
      if (!calibrate) begin
        waited = 0;
        while (waited < 5000 && a_open[112]) begin
          clocks(1);
          waited++;
        end
        check_count($sformatf("%s: ends of tag 112", what), ended[112], 1);
        open_extent(114, 1, 900);
      end
      hold_data = 0;
      wait_idle(100000, what);
      check_count($sformatf("%s: frames of tag 113 written", what), x_frame[113], a_needed[113]);
      check_count($sformatf("%s: words on lane 1", what), st_wr[1] - base_other, extent_words(113));
      if (calibrate) begin
        check_all_ended(112, 113, what);
      end else begin
        check_all_ended(112, 114, what);
        check_count($sformatf("%s: lane of tag 114", what), lane_of_tag[114], 0);
        check_count($sformatf("%s: words on lane 0 after its reset", what), st_wr[0] - base_reset, extent_words(114));
      end
      reset_lane_done[0] = 0;
    end
    watch_tag = -1;
  endtask

  task automatic case_parity(input bit on_header);
    int base_new;
    $display("%0d case parity error on a %s word", cycle, on_header ? "header" : "payload");
    announce_mark = announces_seen;
    reset_tags();
    base_new = n_new_epoch;
    consume_rate = 20;
    open_extent(60, 4, 12000);
    open_extent(61, 4, 12000);
    clocks(1500);
    wait (a_wait == 0);
    @(negedge core_clk);
    if (on_header) begin
      push_word(header(2, a_seq, a_epoch, 200, 60, 0), 1);
      for (int i = 0; i < 3; i++) push_word(data_word(60, 98, i), 0);
    end else begin
      push_word(header(2, a_seq, a_epoch, 3, 60, 0), 0);
      push_word(data_word(60, 98, 0), 1);
      for (int i = 1; i < 3; i++) push_word(data_word(60, 98, i), 0);
    end
    a_seq = (a_seq + 1) % 256;
    link_time(4);
    clocks(3000);
    consume_rate = 100;
    check_count("parity new epochs", n_new_epoch - base_new, 1);
    wait_running(100000, "parity");
    wait_idle(100000, "parity");
    reset_tags();
    open_extent(62, 1, 900);
    wait_idle(40000, "after parity");
    check_all_ended(62, 62, "after parity");
  endtask

  task automatic case_core_reset();
    int ep;
    int base_stale;
    int base_statuses;
    $display("%0d case soft core reset in mid traffic, stale frame right after", cycle);
    announce_mark = announces_seen;
    reset_tags();
    consume_rate = 20;
    open_extent(3, 4, 16000);
    clocks(1500);
    ep = int'(current_epoch);
    base_statuses = restart_statuses;
    @(negedge core_clk);
    core_rst = 1'b1;
    fifo.delete();
    asic_abandon();
    a_running = 0;
    for (int l = 0; l < LANES; l++) x_count[l] = 0;
    notice_time.delete();
    hold_time.delete();
    hold_tag.delete();
    hold_epoch.delete();
    notice_lane.delete();
    notice_tag.delete();
    notice_epoch.delete();
    clocks(4);
    @(negedge core_clk);
    core_rst = 1'b0;
    base_stale = n_stale;
    push_word(header(2, 0, ep, 1, 3, 1), 0);
    push_word(data_word(3, 0, 0), 0);
    consume_rate = 100;
    wait_running(100000, "core reset");
    check_count("core reset keeps the epoch register", last_announce_epoch, (ep + 1) % 256);
    check_count("stale frame after core reset", n_stale - base_stale, 1);
    if (restart_statuses != base_statuses) fail("a soft core reset raised restart_active");
    reset_tags();
    open_extent(8, 1, 1000);
    wait_idle(40000, "after core reset");
    check_all_ended(8, 8, "after core reset");
  endtask

  // random extents, early ends, lane resets and lost frames, every check running
  task automatic case_random(input int rounds);
    $display("%0d case random traffic, %0d rounds", cycle, rounds);
    for (int r = 0; r < rounds; r++) begin
      int event_kind;
      int event_time;
      reset_tags();
      consume_rate = $urandom_range(20, 100);
      credit_rate = $urandom_range(10, 90);
      for (int t = 64; t < 88; t++) begin
        int sectors;
        int length;
        sectors = $urandom_range(1, 16);
        length = $urandom_range(0, 3) == 0 ? 4096 * sectors : $urandom_range(1, 4096 * sectors);
        if ($urandom_range(0, 4) == 0) x_early[t] = $urandom_range(0, (length + 7) / 8);
        open_extent(t, sectors, length);
      end
      event_kind = $urandom_range(0, 4);
      event_time = $urandom_range(500, 20000);
      clocks(event_time);
      case (event_kind)
        0: begin
          int l;
          l = $urandom_range(0, LANES - 1);
          reset_lane_done[l] = 1;
          lane_reset_drive[l] = 1;
          clocks($urandom_range(2 * lane_delay + 2, 40));
          lane_reset_drive[l] = 0;
        end
        1: skip_seq = 1;
        2: begin
          ev_crc_error = 1'b1;
          clocks(1);
          ev_crc_error = 1'b0;
        end
        default: ;
      endcase
      wait_idle(400000, $sformatf("random round %0d", r));
      for (int t = 64; t < 88; t++)
        if (opens[t] != 0 && ended[t] != 1) fail($sformatf("random round %0d: tag %0d ended %0d times", r, t, ended[t]));
      for (int l = 0; l < LANES; l++) reset_lane_done[l] = 0;
    end
    consume_rate = 100;
    credit_rate = 30;
  endtask

  // the ASIC still runs in epoch 0, the reset value, and sends an OPEN and a plain RESYNC before it
  // sees the restart status. Both are dropped as stale, and only the acknowledgement starts an epoch.
  task automatic case_hard_reset();
    int base_stale;
    int base_new;
    int base_statuses;
    $display("%0d case hard reset, OPEN and RESYNC before the acknowledgement", cycle);
    announce_mark = announces_seen;
    reset_tags();
    base_statuses = restart_statuses;
    @(negedge core_clk);
    core_rst = 1'b1;
    epoch_rst = 1'b1;
    fifo.delete();
    asic_abandon();
    a_running = 0;
    acks_due = 0;
    for (int l = 0; l < LANES; l++) x_count[l] = 0;
    notice_time.delete();
    hold_time.delete();
    hold_tag.delete();
    hold_epoch.delete();
    notice_lane.delete();
    notice_tag.delete();
    notice_epoch.delete();
    clocks(4);
    base_stale = n_stale;
    base_new = n_new_epoch;
    @(negedge core_clk);
    epoch_rst = 1'b0;
    core_rst = 1'b0;
    a_sectors[90] = 1;
    a_length[90] = 100;
    a_stored[90] = 0;
    a_lba[90] = 64'h5000;
    push_word(header(1, 0, 0, 3, 90, 0), 0);
    push_word(64'h5000, 0);
    push_word({32'd1, 32'd100}, 0);
    push_word(pi_word(90, 0), 0);
    push_word(header(3, 0, 0, 0, 0, 0), 0);
    link_time(6);
    wait_running(100000, "hard reset");
    check_count("epoch after hard reset", last_announce_epoch, 1);
    check_count("stale frames before the acknowledgement", n_stale - base_stale, 2);
    check_count("opens before the acknowledgement", opens[90], 0);
    check_count("new epochs before the acknowledgement", n_new_epoch - base_new, 1);
    if (restart_statuses == base_statuses) fail("no restart status after the hard reset");
    reset_tags();
    open_extent(91, 2, 5000);
    wait_idle(40000, "after hard reset");
    check_all_ended(91, 91, "after hard reset");
  endtask

  function automatic bit stash_write_seen();
    for (int l = 0; l < LANES; l++) if (stash_wr_en[l]) return 1'b1;
    return 1'b0;
  endfunction

  // an OPEN whose command has not left when the epoch changes still gets its OPEN, ABORT and BOUNDARY
  task automatic case_open_at_epoch(input bit cut);
    int base_new;
    $display("%0d case OPEN %s", cycle, cut ? "cut short by a CRC error" : "right before a RESYNC");
    announce_mark = announces_seen;
    reset_tags();
    base_new = n_new_epoch;
    consume_rate = 20;
    open_extent(100, 4, 12000);
    open_extent(101, 2, 6000);
    while (opens[100] != 1 || opens[101] != 1) clocks(1);
    clocks(3000);
    if (cut) begin
      open_extent(102, 16, 40000);
      do @(posedge core_clk); while (!stash_write_seen());
      @(negedge core_clk);
      ev_crc_error = 1'b1;
      @(negedge core_clk);
      ev_crc_error = 1'b0;
    end else begin
      resync_after_open = 1;
      open_extent(102, 3, 9000);
    end
    wait_running(100000, "open at epoch");
    consume_rate = 100;
    check_count("open at epoch new epochs", n_new_epoch - base_new, 1);
    for (int t = 100; t <= 102; t++) begin
      check_count($sformatf("opens of tag %0d", t), opens[t], 1);
      check_count($sformatf("ends of tag %0d", t), ended[t], 1);
      check_count($sformatf("boundaries of tag %0d", t), boundaries[t], 1);
    end
    wait_idle(100000, "open at epoch");
  endtask

  // a frame of the old epoch right behind a word that starts an epoch, the two leaving the frame FIFO in
  // consecutive cycles. Every word of the frame behind carries BEHIND_MARK in its low half.
  localparam logic [15:0] BEHIND_MARK = 16'hbe4d;
  localparam int TRIGGER_RESYNC = 0, TRIGGER_EMPTY_DATA = 1, TRIGGER_EMPTY_OPEN = 2, TRIGGER_EMPTY_OTHER = 3,
                 TRIGGER_EMPTY_GAP = 4, TRIGGER_PARITY = 5;

  function automatic string trigger_name(input int trigger);
    case (trigger)
      TRIGGER_RESYNC: return "a RESYNC";
      TRIGGER_EMPTY_DATA: return "a DATA header with no payload";
      TRIGGER_EMPTY_OPEN: return "an OPEN header with no payload";
      TRIGGER_EMPTY_OTHER: return "a header of an unused type with no payload";
      TRIGGER_EMPTY_GAP: return "a DATA header with no payload and a sequence gap";
      default: return "a damaged last payload word";
    endcase
  endfunction

  localparam int BEHIND_X = 92, BEHIND_Y = 93, BEHIND_FRESH = 126, BEHIND_EMPTY_TAG = 127;

  bit behind_watch = 0;
  logic [64:0] trigger_word = '0;
  logic [64:0] behind_word = '0;
  int trigger_pop = -1;
  int behind_pop = -1;
  int behind_writes = 0;
  int behind_lookups = 0;
  int behind_volume = -1;

  always @(posedge core_clk) begin
    if (behind_watch && ff_valid && ff_pop && {ff_parity_error, ff_data} == trigger_word && trigger_pop < 0)
      trigger_pop = cycle;
    if (behind_watch && ff_valid && ff_pop && {ff_parity_error, ff_data} == behind_word && behind_pop < 0)
      behind_pop = cycle;
    for (int l = 0; l < LANES; l++) begin
      if (stage_wr_en[l] && stage_wr_data[l][15:0] == BEHIND_MARK) begin
        if (behind_writes == 0)
          fail($sformatf("word %h of the frame behind the trigger written to staging of lane %0d", stage_wr_data[l], l));
        behind_writes++;
      end
      if (stash_wr_en[l] && stash_data[l][15:0] == BEHIND_MARK) begin
        if (behind_writes == 0)
          fail($sformatf("word %h of the frame behind the trigger written to the stash of lane %0d", stash_data[l], l));
        behind_writes++;
      end
    end
    if (lookup_valid && int'(lookup_volume) == behind_volume) behind_lookups++;
  end

  task automatic case_behind(input int trigger, input bit open_behind);
    string what;
    int waited;
    int n;
    int behind_seq;
    int base_epoch;
    int base_accepted, base_stale, base_unknown, base_sequence, base_beyond, base_violation, base_resync, base_new;
    string behind_kind;
    logic [63:0] trigger_header;
    logic [64:0] last;
    behind_kind = "DATA frame";
    if (open_behind) behind_kind = "OPEN";
    what = $sformatf("%s of the old epoch behind %s", behind_kind, trigger_name(trigger));
    $display("%0d case %s", cycle, what);
    announce_mark = announces_seen;
    reset_tags();
    hold_data = 1;
    for (int t = BEHIND_X; t < BEHIND_X + 6; t++) open_extent(t, 8, 20000);
    waited = 0;
    while (waited < 5000 && !(to_open.size() == 0 && a_credit[BEHIND_X] > 0 && a_credit[BEHIND_Y] > 0 && a_wait == 0
                              && fifo.size() == 0)) begin
      clocks(1);
      waited++;
    end
    if (waited >= 5000) fail($sformatf("%s: no data credit for tags %0d and %0d", what, BEHIND_X, BEHIND_Y));
    clocks(20);
    base_epoch = int'(current_epoch);
    base_accepted = n_accepted;
    base_stale = n_stale;
    base_unknown = n_unknown;
    base_sequence = n_sequence;
    base_beyond = n_beyond;
    base_violation = n_violation;
    base_resync = n_resync;
    base_new = n_new_epoch;
    behind_writes = 0;
    behind_lookups = 0;
    behind_volume = open_behind ? BEHIND_FRESH : -1;
    trigger_pop = -1;
    behind_pop = -1;
    behind_watch = 1;

    // the frame ahead, the trigger and the frame behind go into the fifo together
    @(negedge core_clk);
    send_data(BEHIND_X);
    n = a_seq;
    behind_seq = n;
    case (trigger)
      TRIGGER_RESYNC: trigger_header = header(3, 0, 0, 0, 0, 0);
      TRIGGER_EMPTY_DATA: trigger_header = header(2, n, a_epoch, 0, BEHIND_X, 0);
      TRIGGER_EMPTY_OPEN: trigger_header = header(1, n, a_epoch, 0, BEHIND_EMPTY_TAG, 0);
      TRIGGER_EMPTY_OTHER: trigger_header = header(5, n, a_epoch, 0, BEHIND_EMPTY_TAG, 0);
      TRIGGER_EMPTY_GAP: trigger_header = header(2, (n + 3) % 256, a_epoch, 0, BEHIND_X, 0);
      default: ;
    endcase
    if (trigger == TRIGGER_PARITY) begin
      last = fifo.pop_back();
      last[64] = 1'b1;
      fifo.push_back(last);
      trigger_word = last;
    end else begin
      push_word(trigger_header, 0);
      trigger_word = {1'b0, trigger_header};
    end
    if (trigger == TRIGGER_EMPTY_DATA || trigger == TRIGGER_EMPTY_OPEN || trigger == TRIGGER_EMPTY_OTHER)
      behind_seq = (n + 1) % 256;
    if (open_behind) begin
      behind_word = {1'b0, header(1, behind_seq, a_epoch, 3, BEHIND_FRESH, 0)};
      push_word(behind_word[63:0], 0);
      push_word({48'h0, BEHIND_MARK}, 0);
      push_word({16'(BEHIND_FRESH), 7'd0, 1'b0, 3'd0, 5'd1, 16'd0, BEHIND_MARK}, 0);
      push_word({16'(BEHIND_FRESH * 16), 16'h5a5a, 16'h0, BEHIND_MARK}, 0);
    end else begin
      behind_word = {1'b0, header(2, behind_seq, a_epoch, 30, BEHIND_Y, 0)};
      push_word(behind_word[63:0], 0);
      for (int i = 0; i < 30; i++) push_word({16'(BEHIND_Y), 16'h0, 16'(i), BEHIND_MARK}, 0);
    end
    a_seq = (behind_seq + 1) % 256;
    link_time(fifo.size());
    clocks(400);

    check_count($sformatf("%s: cycles from the trigger to the header behind at the frame FIFO", what),
                behind_pop - trigger_pop, 1);
    check_count($sformatf("%s: accepted frames", what), n_accepted - base_accepted, 1);
    check_count($sformatf("%s: stale frames", what), n_stale - base_stale, 1);
    check_count($sformatf("%s: sequence errors", what), n_sequence - base_sequence,
                int'(trigger == TRIGGER_EMPTY_GAP));
    check_count($sformatf("%s: unknown tags", what), n_unknown - base_unknown, 0);
    check_count($sformatf("%s: beyond credit", what), n_beyond - base_beyond, int'(trigger == TRIGGER_EMPTY_DATA));
    check_count($sformatf("%s: protocol violations", what), n_violation - base_violation,
                int'(trigger == TRIGGER_EMPTY_OPEN || trigger == TRIGGER_EMPTY_OTHER));
    check_count($sformatf("%s: resyncs", what), n_resync - base_resync, int'(trigger == TRIGGER_RESYNC));
    check_count($sformatf("%s: words of the frame behind written", what), behind_writes, 0);
    check_count($sformatf("%s: lookups for the OPEN behind", what), behind_lookups, 0);
    check_count($sformatf("%s: OPEN commands for the OPEN behind", what), opens[BEHIND_FRESH], 0);

    wait_running(100000, what);
    clocks(100);
    check_count($sformatf("%s: new epochs", what), n_new_epoch - base_new, 1);
    check_count($sformatf("%s: epoch", what), int'(current_epoch), (base_epoch + 1) % 256);
    check_count($sformatf("%s: announced epoch", what), last_announce_epoch, (base_epoch + 1) % 256);
    hold_data = 0;
    wait_idle(100000, what);
    check_count($sformatf("%s: new epochs at rest", what), n_new_epoch - base_new, 1);
    check_count($sformatf("%s: accepted frames at rest", what), n_accepted - base_accepted, 1);
    check_all_ended(BEHIND_X, BEHIND_X + 5, what);
    behind_volume = -1;
    behind_watch = 0;
  endtask

  initial begin
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("lane_delay=%d", lane_delay)) lane_delay = 2;
    for (int l = 0; l < LANES; l++) begin
      st_wr[l] = 0;
      st_rd[l] = 0;
      st_base[l] = 0;
      st_seen[l] = 0;
      wr_delay1[l] = 0;
      wr_delay2[l] = 0;
      ready_wait[l] = 0;
      x_count[l] = 0;
      lane_reset_drive[l] = 0;
      reset_lane_done[l] = 0;
      for (int i = 0; i < 32; i++) stash_written[l][i] = 0;
    end
    for (int t = 0; t < TAGS; t++) begin
      a_open[t] = 0;
      a_open_epoch[t] = 0;
    end
    reset_tags();
    clocks(5);
    @(negedge core_clk);
    epoch_rst = 1'b0;
    core_rst = 1'b0;
    wait_running(20000, "start");
    check_count("first epoch", last_announce_epoch, 1);
    if (restart_statuses == 0) fail("no restart status after the first reset");

    if (!$value$plusargs("case=%s", only)) only = "all";
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 6;
    if (only == "all" || only == "basic") case_basic();
    if (only == "all" || only == "queued") case_queued();
    if (only == "all" || only == "early") case_early_end();
    if (only == "all" || only == "credit_end") case_credit_at_end();
    if (only == "all" || only == "batch_ends") case_batch_ends();
    if (only == "all" || only == "stale") case_stale();
    if (only == "all" || only == "sequence") new_epoch_case("sequence gap", 0);
    if (only == "all" || only == "resync") new_epoch_case("RESYNC", 1);
    if (only == "all" || only == "resync_behind") new_epoch_case("RESYNC with frames behind it", 5);
    if (only == "all" || only == "beyond") new_epoch_case("DATA beyond credit", 2);
    if (only == "all" || only == "malformed") new_epoch_case("malformed OPEN", 3);
    if (only == "all" || only == "crc") new_epoch_case("CRC error on the link", 4);
    if (only == "all" || only == "lane_reset") case_lane_reset();
    if (only == "all" || only == "reset_header") case_reset_header();
    if (only == "all" || only == "parity") case_parity(0);
    if (only == "all" || only == "parity_header") case_parity(1);
    if (only == "all" || only == "core_reset") case_core_reset();
    if (only == "all" || only == "random") case_random(rounds);
    if (only == "all" || only == "open_resync") case_open_at_epoch(0);
    if (only == "all" || only == "open_cut") case_open_at_epoch(1);
    if (only == "all" || only == "hard_reset") case_hard_reset();
    for (int trigger = TRIGGER_RESYNC; trigger <= TRIGGER_PARITY; trigger++)
      for (int open_behind = 0; open_behind < 2; open_behind++)
        if (only == "all" || only == "behind") case_behind(trigger, open_behind);
    if (only == "all" || only == "basic") case_basic();

    $display("frames accepted %0d, stale %0d, unknown %0d, sequence %0d, beyond %0d, violations %0d, new epochs %0d, announces %0d, abort ends %0d, frames granted %0d",
             n_accepted, n_stale, n_unknown, n_sequence, n_beyond, n_violation, n_new_epoch, n_announce, n_abort_end,
             n_credit_frames);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
