  // volume table and lookup port
  localparam logic [15:0] TABLE_BASE = 16'h1000;
  localparam logic [15:0] TABLE_STATUS = 16'h0017;
  localparam logic [2:0]  MEMORY_TABLE = 3'd6;
  localparam int          PLACES = 2 * LANES;

  logic [35:0] table_model [256];
  bit          table_written [256];

  initial
    for (int v = 0; v < 256; v++) begin
      table_model[v] = '0;
      table_written[v] = 0;
    end

  function automatic logic [3:0] entry_parity(input logic [31:0] word);
    return {^word[31:24], ^word[23:16], ^word[15:8], ^word[7:0]};
  endfunction

  // requests from core_clk, at most one a place, each answered once and oldest first
  int          lookup_rate = 0;
  int          lookup_volumes [$];
  bit          place_busy [PLACES];
  int          waiting_place [$];
  int          waiting_volume [$];
  int          requests_made = 0;
  int          answers_seen = 0;
  int          answer_errors = 0;
  int          table_error_answers = 0;
  int          unchecked_answers = 0;
  bit          pll_unlocked_seen = 0;

  initial
    for (int p = 0; p < PLACES; p++) place_busy[p] = 0;

  function automatic int free_place();
    int start;
    start = $urandom % PLACES;
    for (int i = 0; i < PLACES; i++)
      if (!place_busy[(start + i) % PLACES]) return (start + i) % PLACES;
    return -1;
  endfunction

  function automatic void answer_fail(input string message);
    answer_errors++;
    fail(message);
  endfunction

  function automatic void take_answer(input int place, input app_check_t check);
    int volume;
    logic [35:0] stored;
    answers_seen++;
    if (waiting_place.size() == 0) begin
      answer_fail($sformatf("lookup answer for place %0d with nothing waiting", place));
      return;
    end
    if (waiting_place[0] != place) begin
      answer_fail($sformatf("lookup answer for place %0d, the oldest request is for place %0d", place, waiting_place[0]));
      return;
    end
    volume = waiting_volume[0];
    void'(waiting_place.pop_front());
    void'(waiting_volume.pop_front());
    place_busy[place] = 0;
    if (check.state == APP_TABLE_ERROR) table_error_answers++;
    if (check.state == APP_UNCHECKED) unchecked_answers++;
    if (check.state == APP_TABLE_ERROR && pll_unlocked_seen) return;
    if (volume > 255) begin
      if (check.state != APP_UNCHECKED) answer_fail($sformatf("volume %0d answered %0d, not unchecked", volume, check.state));
      return;
    end
    stored = table_model[volume];
    if (entry_parity(stored[31:0]) != stored[35:32]) begin
      if (check.state != APP_TABLE_ERROR) answer_fail($sformatf("volume %0d with a parity error answered %0d", volume, check.state));
    end else if (check.state != APP_CHECKED || {check.mask, check.tag} != stored[31:0]) begin
      answer_fail($sformatf("volume %0d answered state %0d mask %h tag %h, the entry holds %h", volume, check.state,
                            check.mask, check.tag, stored[31:0]));
    end
  endfunction

  // a single request of the bench goes out at the next edge
  int          single_volume = -1;
  int          single_place = -1;
  app_check_t  single_check;

  int          unchecked_events = 0;
  int          table_error_events = 0;
  int          lane_dropped = 0;

  always @(posedge core_clk) begin
    if (ev_unchecked_open) unchecked_events++;
    if (ev_table_error) table_error_events++;
  end

  // a lane reset removes the lane's requests from the port, and answers on their way to it are dropped by the lane
  function automatic void drop_lane(input int lane);
    for (int i = waiting_place.size() - 1; i >= 0; i--)
      if (waiting_place[i] / 2 == lane) begin
        place_busy[waiting_place[i]] = 0;
        waiting_place.delete(i);
        waiting_volume.delete(i);
        lane_dropped++;
      end
  endfunction

  always @(posedge core_clk) begin
    int place;
    if (core_rst) begin
      waiting_place.delete();
      waiting_volume.delete();
      for (int p = 0; p < PLACES; p++) place_busy[p] = 0;
      lookup_valid <= 1'b0;
    end else begin
      if (answer_valid && !lane_in_reset[answer_lane]) begin
        if (2 * int'(answer_lane) + int'(answer_slot) == single_place) single_check = answer_check;
        take_answer(2 * int'(answer_lane) + int'(answer_slot), answer_check);
      end
      for (int lane = 0; lane < LANES; lane++) if (lane_in_reset[lane]) drop_lane(lane);
      lookup_valid <= 1'b0;
      place = free_place();
      if (place >= 0 && lane_in_reset[place / 2]) place = -1;
      if (single_volume >= 0 && place >= 0) begin
        lookup_valid <= 1'b1;
        lookup_lane <= 3'(place / 2);
        lookup_slot <= place[0];
        lookup_volume <= 16'(single_volume);
        place_busy[place] = 1;
        single_place = place;
        single_volume = -1;
        requests_made++;
      end else if (lookup_rate != 0 && place >= 0 && lookup_volumes.size() != 0 && ($urandom % 100) < lookup_rate) begin
        lookup_valid <= 1'b1;
        lookup_lane <= 3'(place / 2);
        lookup_slot <= place[0];
        lookup_volume <= 16'(lookup_volumes[$urandom % lookup_volumes.size()]);
        place_busy[place] = 1;
        requests_made++;
      end
    end
  end

  // the request is queued as it leaves, with the volume that it carries
  always @(posedge core_clk)
    if (!core_rst && lookup_valid) begin
      waiting_place.push_back(2 * int'(lookup_lane) + int'(lookup_slot));
      waiting_volume.push_back(int'(lookup_volume));
    end

  task automatic wait_lookups_done();
    for (int i = 0; i < 2000 && waiting_place.size() != 0; i++) @(posedge core_clk);
    checks++;
    if (waiting_place.size() != 0) fail($sformatf("%0d lookup requests unanswered", waiting_place.size()));
  endtask

  // one request from the bench, its answer returned
  task automatic lookup_once(input int volume, output app_check_t check);
    lookup_volumes.delete();
    wait_lookups_done();
    single_check = '0;
    single_volume = volume;
    wait (single_volume < 0);
    for (int i = 0; i < 2000 && place_busy[single_place]; i++) @(posedge core_clk);
    #1;
    checks++;
    if (place_busy[single_place]) fail($sformatf("no answer to a lookup of volume %0d", volume));
    check = single_check;
    single_place = -1;
  endtask

  task automatic table_write(input int volume, input logic [31:0] entry, input logic [31:0] flip = '0);
    write_register(TABLE_BASE + 16'(volume), entry);
    table_model[volume] = {entry_parity(entry), entry ^ flip};
    table_written[volume] = 1;
  endtask

  task automatic expect_table_status(input bit parity_error, input string what);
    expect_register(TABLE_STATUS, 32'(parity_error), what);
  endtask

  function automatic logic [31:0] table_word(input int volume, input int salt);
    return {16'(volume * 16'h0101 ^ salt), 16'h5a00 ^ 16'(volume) ^ 16'(salt * 3)};
  endfunction

  int          above_table [3] = '{256, 511, 65535};

  task automatic table_checks();
    app_check_t check;
    logic [31:0] value;
    logic [35:0] entry;
    bit valid;
    int found;

    // every entry written and read back, the status clear after each good read
    expect_table_status(1'b0, "table status after reset");
    for (int v = 0; v < 256; v++) table_write(v, table_word(v, 1));
    for (int v = 0; v < 256; v++) begin
      expect_register(TABLE_BASE + 16'(v), table_word(v, 1), $sformatf("table entry %0d", v));
      if (v % 37 == 0) expect_table_status(1'b0, "table status after a good read");
    end
    expect_register(TABLE_BASE + 16'h0100, 32'h0, "beyond the table");
    write_register(TABLE_BASE + 16'h0100, 32'hdead_beef);
    expect_register(TABLE_BASE, table_word(0, 1), "entry 0 after a write beyond the table");
    expect_register(TABLE_BASE + 16'h0100, 32'h0, "beyond the table after a write");

    // lookups return the entries, volumes above 255 are unchecked
    lookup_once(0, check);
    checks++;
    if (check.state != APP_CHECKED || {check.mask, check.tag} != table_word(0, 1)) fail($sformatf("lookup of volume 0: %h", check));
    lookup_once(255, check);
    checks++;
    if (check.state != APP_CHECKED || {check.mask, check.tag} != table_word(255, 1)) fail($sformatf("lookup of volume 255: %h", check));
    foreach (above_table[i]) begin
      lookup_once(above_table[i], check);
      checks++;
      if (check.state != APP_UNCHECKED) fail($sformatf("lookup of volume %0d answered %0d", above_table[i], check.state));
    end

    // a single flip armed by ECC_INJECT, a good read clears the status again
    write_register(ADDR_ECC_INJECT, inject_word(make_request(MEMORY_TABLE, 3'd0, 1'b0, 14'd77)));
    expect_register(ADDR_ECC_INJECT, inject_word(make_request(MEMORY_TABLE, 3'd0, 1'b0, 14'd77)), "table injection accepted");
    table_write(76, table_word(76, 2));
    expect_register(TABLE_BASE + 16'd76, table_word(76, 2), "neighbour written while the flip is armed");
    expect_table_status(1'b0, "neighbour has good parity");
    table_write(77, table_word(77, 2), 32'h001);
    expect_register(TABLE_BASE + 16'd77, table_word(77, 2) ^ 32'h001, "entry with a single flip");
    expect_table_status(1'b1, "parity error after a single flip");
    lookup_once(77, check);
    checks++;
    if (check.state != APP_TABLE_ERROR) fail($sformatf("lookup of a single-flip entry answered %0d", check.state));
    expect_register(TABLE_BASE + 16'd76, table_word(76, 2), "good entry read after the bad one");
    expect_table_status(1'b0, "status after a good read");
    table_write(77, table_word(77, 3));
    expect_register(TABLE_BASE + 16'd77, table_word(77, 3), "entry written again without a flip");
    expect_table_status(1'b0, "status after the rewrite");
    lookup_once(77, check);
    checks++;
    if (check.state != APP_CHECKED) fail($sformatf("lookup of the rewritten entry answered %0d", check.state));

    // a double flip, in two bytes
    write_register(ADDR_ECC_INJECT, inject_word(make_request(MEMORY_TABLE, 3'd0, 1'b1, 14'd200)));
    table_write(200, table_word(200, 2), 32'h101);
    expect_register(TABLE_BASE + 16'd200, table_word(200, 2) ^ 32'h101, "entry with a double flip");
    expect_table_status(1'b1, "parity error after a double flip");
    lookup_once(200, check);
    checks++;
    if (check.state != APP_TABLE_ERROR) fail($sformatf("lookup of a double-flip entry answered %0d", check.state));

    // refused injections
    write_register(ADDR_ECC_INJECT, inject_word(make_request(MEMORY_TABLE, 3'd0, 1'b0, 14'd256)));
    expect_register(ADDR_ECC_INJECT, inject_word(make_request(MEMORY_TABLE, 3'd0, 1'b0, 14'd256)) | (32'd1 << INJECT_REFUSED),
                    "table injection above 255 refused");
    table_write(0, table_word(0, 4));
    expect_register(TABLE_BASE, table_word(0, 4), "entry 0 after a refused injection");
    write_register(ADDR_ECC_INJECT, inject_word(make_request(3'd7, 3'd0, 1'b0, 14'd5)));
    expect_register(ADDR_ECC_INJECT, inject_word(make_request(3'd7, 3'd0, 1'b0, 14'd5)) | (32'd1 << INJECT_REFUSED),
                    "memory code 7 refused");

    // the table survives the register block reset and the core reset
    write_register(ADDR_CONTROL, 32'h8);
    #500;
    expect_register(TABLE_BASE + 16'd76, table_word(76, 2), "entry after the register block reset");
    expect_table_status(1'b0, "table status after the register block reset");
    write_register(ADDR_CONTROL, 32'h4);
    #500;
    write_register(ADDR_CONTROL, 32'h0);
    #500;
    expect_register(TABLE_BASE + 16'd3, table_word(3, 1), "entry after the core reset");
    expect_register(TABLE_BASE + 16'd200, table_word(200, 2) ^ 32'h101, "bad entry after both resets");
    expect_table_status(1'b1, "bad entry still flagged");
    table_write(200, table_word(200, 1));
    table_write(77, table_word(77, 1));

    // a table error is logged with its volume and place
    lookup_volumes.delete();
    while (1) begin
      read_register(ADDR_LOG_HEAD, value);
      if (!value[LOG_VALID]) break;
      read_register(ADDR_LOG_POP, value);
    end
    write_register(ADDR_ECC_INJECT, inject_word(make_request(MEMORY_TABLE, 3'd0, 1'b0, 14'd9)));
    table_write(9, table_word(9, 5), 32'h001);
    lookup_once(9, check);
    #2000;
    found = 0;
    while (1) begin
      pop_entry(entry, valid);
      if (!valid) break;
      checks++;
      if (entry[35:32] == 4'd5) begin
        found++;
        if (entry[31:24] != 0 || entry[23:8] != 16'd9 || entry[7:0] > 8'd11)
          fail($sformatf("table-error log entry %h for volume 9", entry));
      end else begin
        fail($sformatf("log entry %h where only a table error was due", entry));
      end
    end
    checks++;
    if (found != 1) fail($sformatf("%0d table-error log entries for one table error", found));
    table_write(9, table_word(9, 1));
  endtask

  // log_pop_lookups: log pops during a continuous stream of lookups and table reads, every entry read once and intact
  task automatic log_under_lookups();
    logic [35:0] entry;
    logic [31:0] value;
    bit valid;
    int popped;
    int answers_before;
    int table_reads;

    // table words that look like log entries, so that one read in place of an entry would pass unnoticed
    // in a check of its form alone
    for (int v = 0; v < 64; v++) table_write(v, LOG_PATTERN ^ 32'(v));
    lookup_volumes.delete();
    for (int v = 0; v < 64; v++) lookup_volumes.push_back(v);
    lookup_volumes.push_back(300);
    log_accepted.delete();
    log_lost = 0;
    // arrivals a little slower than the pops, so that the log never fills
    log_gap_min = 800;
    log_gap_max = 1400;
    log_to_send = 400;
    answers_before = answers_seen;
    lookup_rate = 100;
    popped = 0;
    table_reads = 0;
    while (popped < 400) begin
      if ($urandom % 3 == 0) begin
        read_register(TABLE_BASE + 16'(table_reads % 64), value);
        checks++;
        if (value !== (LOG_PATTERN ^ 32'(table_reads % 64))) fail($sformatf("table entry %0d under lookups read %h", table_reads % 64, value));
        table_reads++;
      end
      pop_entry(entry, valid);
      if (!valid) continue;
      checks++;
      if (popped >= log_accepted.size() || entry !== log_accepted[popped])
        fail($sformatf("log entry %0d under lookups read %h, expected %h", popped, entry,
                       popped < log_accepted.size() ? log_accepted[popped] : 36'h0));
      popped++;
    end
    lookup_rate = 0;
    lookup_volumes.delete();
    wait_lookups_done();
    expect_register(ADDR_LOG_STATUS, 32'h0, "log empty after the pops under lookups");
    checks++;
    if (log_lost != 0) fail($sformatf("%0d log entries refused at the crossing under lookups", log_lost));
    $display("log_pop_lookups: %0d entries popped, %0d table reads, %0d lookups answered meanwhile, %0d answer errors", popped,
             table_reads, answers_seen - answers_before, answer_errors);
    checks++;
    if (answers_seen - answers_before < 4000) fail("too few lookups to cover the log pops");
    for (int v = 0; v < 64; v++) table_write(v, table_word(v, 1));
  endtask

  // lane reset, loss of PLL B lock and the counting events of the port
  task automatic lookup_counts();
    int unchecked_before;
    int errors_before;
    int answers_before;
    int dropped_before;
    app_check_t check;

    // a lane reset under a stream of lookups drops the lane's requests, and no answer of them comes later
    lookup_volumes.delete();
    for (int v = 0; v < 8; v++) lookup_volumes.push_back(v);
    lookup_volumes.push_back(1000);
    dropped_before = lane_dropped;
    lookup_rate = 100;
    #3000;
    @(posedge core_clk);
    lane_in_reset[2] <= 1'b1;
    repeat (8) @(posedge core_clk);
    lane_in_reset[2] <= 1'b0;
    #3000;
    lookup_rate = 0;
    lookup_volumes.delete();
    wait_lookups_done();
    checks++;
    if (lane_dropped == dropped_before) fail("the lane reset met no waiting request of its lane");
    $display("lane reset: %0d requests of lane 2 dropped, %0d answer errors", lane_dropped - dropped_before, answer_errors);

    // every waiting request is answered TABLE_ERROR at once while PLL B is unlocked, and the register side resets
    lookup_volumes.push_back(5);
    lookup_volumes.push_back(6);
    errors_before = table_error_answers;
    lookup_rate = 100;
    #2000;
    pll_unlocked_seen = 1;
    pll_b_lock = 1'b0;
    reg_hold = 1'b1;
    #1500;
    checks++;
    if (table_error_answers == errors_before) fail("no TABLE_ERROR answer while PLL B was unlocked");
    pll_b_lock = 1'b1;
    reg_hold = 1'b0;
    lookup_rate = 0;
    lookup_volumes.delete();
    wait_lookups_done();
    #3000;
    pll_unlocked_seen = 0;
    lookup_once(5, check);
    checks++;
    if (check.state != APP_CHECKED) fail($sformatf("lookup after the PLL B relock answered %0d", check.state));
    $display("PLL B unlocked: %0d TABLE_ERROR answers", table_error_answers - errors_before);

    // one counting event for every UNCHECKED and every TABLE_ERROR answer
    $display("port events: %0d unchecked for %0d answers, %0d table errors for %0d answers", unchecked_events,
             unchecked_answers, table_error_events, table_error_answers);
    checks++;
    if (unchecked_events != unchecked_answers) fail($sformatf("%0d unchecked events for %0d UNCHECKED answers", unchecked_events, unchecked_answers));
    checks++;
    if (table_error_events != table_error_answers)
      fail($sformatf("%0d table-error events for %0d TABLE_ERROR answers", table_error_events, table_error_answers));
    checks++;
    if (answer_errors != 0) fail($sformatf("%0d lookup answers were wrong", answer_errors));
  endtask
