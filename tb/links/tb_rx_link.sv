`timescale 1ns/1ps
module tb_rx_link;
  import tb_links_pkg::*;

  int errors = 0;
  int trainings = 0;
  int trainings_failed = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endtask

  // core_clk from the reference through PLL A and the transmit edge clock chain, as in top
  logic ref_clk = 1'b0;
  always #5.0 ref_clk = ~ref_clk;

  logic pll_clock;
  logic pll_lock;
  logic bridged;
  logic tx_edge_clk;
  logic core_clk;
  logic chain_stop = 1'b0;
  logic chain_reset = 1'b1;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(3), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .FEEDBK_PATH("CLKOP")) u_pll (
    .CLKI(ref_clk), .CLKFB(pll_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(pll_clock), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ECLKBRIDGECS u_bridge (.CLK0(pll_clock), .CLK1(1'b0), .SEL(1'b0), .ECSOUT(bridged));
  ECLKSYNCB u_chain_sync (.ECLKI(bridged), .STOP(chain_stop), .ECLKO(tx_edge_clk));
  CLKDIVF #(.DIV("2.0")) u_chain_divider (.CLKI(tx_edge_clk), .RST(chain_reset), .ALIGNWD(1'b0), .CDIVX(core_clk));

  logic core_reset_request = 1'b1;
  logic core_rst;
  reset_sync u_core_reset (.clk(core_clk), .rst_in(core_reset_request), .rst_out(core_rst));

  // device under test
  logic        rx_clk = 1'b0;
  logic        rx_frame = 1'b0;
  logic [7:0]  rx_data = '0;
  logic        rx_reset_request = 1'b0;
  logic        ff_valid;
  logic [63:0] ff_data;
  logic        ff_parity_error;
  logic        ff_pop = 1'b0;
  logic        locked;
  logic        clock_present;
  logic        ev_crc_error;
  logic        ev_length_error;
  logic        ev_overflow;
  logic        ev_framing_lost;
  logic        ev_relocked;

  rx_link dut (.*);

  // transmitter of the controller ASIC, edge aligned, with lane skew and jitter; the frame
  // lane leads rx_data[0] by 26 taps, and lane 4 sits where a tap of 63 meets its transitions
  real rx_ppm = 0.0;
  real rx_scale = 1.0;
  real jitter = 0.10;
  real lane_skew [9] = '{1.00, 0.21, 0.43, 0.35, 0.15, 0.50, 2.10, 0.36, 0.35};
  bit  clock_running = 1'b1;
  bit  corrupt_lane = 1'b0;

  // frame lane faults: stuck low, stuck high
  bit  frame_stuck_low = 1'b0;
  bit  frame_stuck_high = 1'b0;

  // link words with their frame lane nibble; a training word carries 1, 1, 0, 0 on the frame lane
  localparam logic [35:0] IDLE = {4'b0000, pi_pkg::RX_IDLE_WORD};
  localparam logic [35:0] TRAINING = {4'b0011, pi_pkg::RX_IDLE_WORD};

  logic [32:0] link_queue [$];
  logic [35:0] stray_queue [$];
  logic [35:0] sending = IDLE;
  int          slot = 0;

  // the ASIC sends training words until a status reports lock, and two idle words at least
  // between a training word and a frame; while the link is not locked, training_noise also
  // puts idle gaps and short frames between training words, which training must ignore
  bit training = 1'b1;
  bit training_noise = 1'b1;
  int stray_gaps = 0;
  int idles_since_training = 0;

  function automatic logic [35:0] next_link_word();
    if (stray_queue.size() != 0) return stray_queue.pop_front();
    if (!training && idles_since_training < 2) begin
      idles_since_training++;
      return IDLE;
    end
    if (!training) begin
      if (link_queue.size() != 0) begin
        logic [32:0] queued;
        queued = link_queue.pop_front();
        return {{4{queued[32]}}, queued[31:0]};
      end
      return IDLE;
    end
    idles_since_training = 0;
    if (training_noise && !locked && $urandom_range(63) == 0) begin
      stray_gaps++;
      stray_queue.push_back(IDLE);
      // a short frame only before the alignment check, so that none is still on its way at the lock
      if ($urandom_range(1) == 0 && dut.u_align.state < dut.u_align.VERIFY_WAIT) begin
        repeat ($urandom_range(5, 2)) stray_queue.push_back({4'b1111, $urandom});
        stray_queue.push_back(IDLE);
        stray_queue.push_back(IDLE);
      end
      return IDLE;
    end
    return TRAINING;
  endfunction

  initial begin
    real next_edge;
    void'($value$plusargs("RX_PPM=%f", rx_ppm));
    $display("forwarded clock offset %0.1f ppm", rx_ppm);
    next_edge = 20.0;
    forever begin
      if (!clock_running) begin
        rx_clk = 1'b0;
        wait (clock_running);
        next_edge = $realtime + 0.5;
      end
      if (next_edge > $realtime) #(next_edge - $realtime);
      rx_clk = ~rx_clk;
      launch_bits();
      next_edge = next_edge + 1.0e3 / 600.0 / (1.0 + rx_ppm * 1.0e-6) / rx_scale;
    end
  end

  // bits for the lanes, one time slot per edge of the forwarded clock
  logic [8:0] launched;
  event       launch;

  task automatic launch_bits();
    if (slot == 0) sending = next_link_word();
    for (int lane = 0; lane < 8; lane++) launched[lane] = sending[4 * lane + slot];
    launched[8] = (sending[32 + slot] || frame_stuck_high) && !frame_stuck_low;
    if (corrupt_lane) launched[3] = ~launched[3];
    slot = (slot + 1) % 4;
    -> launch;
  endtask

  // a delay longer than a bit is allowed, so each lane keeps a queue of pending edges
  for (genvar lane = 0; lane < 9; lane++) begin : g_driver
    real    due [$];
    logic   level [$];
    integer pending = 0;

    always @(launch) begin
      due.push_back($realtime + lane_skew[lane] + jitter * (real'($urandom_range(2000)) / 1000.0 - 1.0));
      level.push_back(launched[lane]);
      pending = pending + 1;
    end

    initial forever begin
      wait (pending != 0);
      if (due[0] > $realtime) #(due[0] - $realtime);
      if (lane == 8) rx_frame = level.pop_front();
      else rx_data[lane] = level.pop_front();
      due.delete(0);
      pending = pending - 1;
    end
  end

  // expected frames in order, of which those marked may be lost in a disturbance
  logic [63:0] expected_words [$];
  int          expected_lengths [$];
  bit          expected_may_drop [$];
  int          delivered = 0;
  int          dropped = 0;
  int          sent_crc_errors = 0;
  int          sent_length_errors = 0;
  logic [7:0]  sequence_number = '0;

  // one frame onto the link: header, payload, crc word, extra link words and idle words
  task automatic send_frame(input int payload, input int count, input bit good, input bit crc_wrong,
                            input int extra, input int gap);
    logic [63:0] word;
    logic [31:0] crc;
    crc = CRC_START;
    for (int i = 0; i <= payload; i++) begin
      word = i == 0 ? header(4'd2, sequence_number, 8'd1, 12'(count), 16'($urandom), 16'($urandom)) : random_word();
      crc = crc32_word(crc, word);
      link_queue.push_back({1'b1, word[31:0]});
      link_queue.push_back({1'b1, word[63:32]});
      if (good) expected_words.push_back(word);
    end
    sequence_number++;
    link_queue.push_back({1'b1, ~crc ^ (crc_wrong ? 32'd1 << $urandom_range(31) : 32'd0)});
    link_queue.push_back({1'b1, 32'd0});
    repeat (extra) link_queue.push_back({1'b1, 32'($urandom)});
    repeat (gap) link_queue.push_back({1'b0, pi_pkg::RX_IDLE_WORD});
    if (good) begin
      expected_lengths.push_back(payload + 1);
      expected_may_drop.push_back(1'b0);
    end
  endtask

  task automatic send_good(input int payload, input int gap = 2);
    send_frame(payload, payload, 1'b1, 1'b0, 0, gap);
  endtask

  // a good frame that the fifo has no room for
  task automatic send_unexpected(input int payload);
    send_frame(payload, payload, 1'b0, 1'b0, 0, 2);
  endtask

  task automatic send_bad_crc(input int payload);
    send_frame(payload, payload, 1'b0, 1'b1, 0, 2);
    sent_crc_errors++;
  endtask

  // a count that disagrees with the frame, or an odd number of link words
  task automatic send_bad_length(input int payload, input bit odd);
    send_frame(payload, odd ? payload : payload + 1, 1'b0, 1'b0, odd ? 1 : 0, 2);
    sent_length_errors++;
  endtask

  // polled, because Icarus does not wake a wait on the size of a queue
  task automatic pace();
    while (link_queue.size() >= 600) #100;
  endtask

  task automatic wait_sent();
    while (link_queue.size() != 0) #100;
  endtask

  task automatic drain(input int limit_us = 200);
    realtime start;
    start = $realtime;
    wait_sent();
    while (expected_lengths.size() != 0 && $realtime - start < limit_us * 1000.0) #100;
    if (expected_lengths.size() != 0) fail($sformatf("%0d frames not delivered", expected_lengths.size()));
  endtask

  // everything in flight may be lost in a disturbance
  task automatic disturb();
    link_queue.delete();
    foreach (expected_may_drop[i]) expected_may_drop[i] = 1'b1;
  endtask

  task automatic wait_locked(input int limit_us = 2000);
    realtime start;
    start = $realtime;
    while (!locked && $realtime - start < limit_us * 1000.0) #100;
    if (!locked) begin
      fail("no lock");
      $display("FAIL %0d errors, %0d trainings, %0d failed", errors, trainings, trainings_failed);
      $finish;
    end else begin
      $display("%0t locked after %0.1f us", $realtime, ($realtime - start) / 1000.0);
    end
  endtask

  task automatic wait_unlocked(input int limit_us = 20);
    realtime start;
    start = $realtime;
    while (locked && $realtime - start < limit_us * 1000.0) #10;
    if (locked) fail("lock not lost");
  endtask

  // LINK_STATUS every 20 us, taking effect at the ASIC 1 us later
  initial forever begin
    bit status_lock;
    #20000;
    status_lock = locked;
    #1000 training = !status_lock;
  end

  task automatic wait_sending();
    realtime start;
    start = $realtime;
    while (training && $realtime - start < 50000.0) #100;
    if (training) fail("the ASIC model never left training");
  endtask

  // frame fifo reader with random stalls, parsing frames by their payload count
  int          pop_percent = 80;
  logic [63:0] received [$];
  int          remaining = 0;
  bit          parity_seen = 1'b0;

  always @(posedge core_clk) begin
    ff_pop <= $urandom_range(99) < pop_percent;
    if (ff_pop && ff_valid) begin
      if (ff_parity_error) parity_seen = 1'b1;
      received.push_back(ff_data);
      if (received.size() == 1) remaining = int'(ff_data[43:32]);
      else remaining--;
      if (remaining == 0) begin
        check_frame();
        received.delete();
      end
    end
  end

  // the fifo is flushed with the lock, so a partial frame is dropped as the dispatcher drops it
  always @(negedge locked) begin
    received.delete();
    remaining = 0;
  end

  function automatic bit matches_expected();
    if (expected_lengths.size() == 0 || expected_lengths[0] != received.size()) return 1'b0;
    for (int i = 0; i < received.size(); i++)
      if (expected_words[i] != received[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic pop_expected();
    int length;
    length = expected_lengths.pop_front();
    void'(expected_may_drop.pop_front());
    repeat (length) void'(expected_words.pop_front());
  endtask

  task automatic check_frame();
    while (expected_lengths.size() != 0 && expected_may_drop[0] && !matches_expected()) begin
      pop_expected();
      dropped++;
    end
    if (expected_lengths.size() == 0) begin
      if (!parity_seen) fail($sformatf("unexpected frame of %0d words, header %h", received.size(), received[0]));
    end else if (!matches_expected()) begin
      if (!parity_seen) fail($sformatf("frame mismatch, header %h expected %h", received[0], expected_words[0]));
    end else begin
      pop_expected();
      delivered++;
    end
  endtask

  // state trace with +trace
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(dut.u_lock.state)
    if (trace) $display("%0t lock state %0d", $realtime, dut.u_lock.state);

  // every DELAYF must sit at the tap that training chose for its lane
  for (genvar lane = 0; lane < 9; lane++) begin : g_tap_check
    always @(posedge dut.u_align.train_done)
      if (dut.u_align.train_ok && dut.g_lane[lane].u_delay.tap != int'(dut.u_align.best_tap[lane]))
        fail($sformatf("lane %0d left at tap %0d, trained to %0d", lane, dut.g_lane[lane].u_delay.tap,
                       dut.u_align.best_tap[lane]));
  end

  // with +trace, the taps that each lane passed in the last sweep
  string sweep_map [9];

  always @(posedge dut.rx_word_clk)
    if (trace && dut.u_align.state == dut.u_align.EVALUATE && dut.u_align.step_count == 2'd3)
      for (int lane = 0; lane < 9; lane++) begin
        if (dut.u_align.tap == 0) sweep_map[lane] = "";
        sweep_map[lane] = {sweep_map[lane], dut.u_align.lane_error[lane] ? "x" : "."};
      end

  always @(posedge dut.u_align.train_done) begin
    trainings++;
    if (!dut.u_align.train_ok) trainings_failed++;
  end

  always @(posedge dut.u_align.train_done)
    if (trace) begin
      $write("%0t training %s, taps", $realtime, dut.u_align.train_ok ? "passed" : "failed");
      for (int lane = 0; lane < 9; lane++) $write(" %0d", dut.u_align.best_tap[lane]);
      $write(", offsets");
      for (int lane = 0; lane < 9; lane++) $write(" %0d", dut.u_align.offset[lane]);
      $display("");
      for (int lane = 0; lane < 9; lane++) $display("  lane %0d %s", lane, sweep_map[lane]);
    end

  // event counts
  int crc_errors = 0;
  int length_errors = 0;
  int overflows = 0;
  int framing_losses = 0;
  int relocks = 0;

  always @(posedge core_clk)
    if (trace && (ev_crc_error || ev_length_error || ev_overflow))
      $display("%0t event%s%s%s", $realtime, ev_crc_error ? " crc" : "", ev_length_error ? " length" : "",
               ev_overflow ? " overflow" : "");

  always @(posedge core_clk) begin
    crc_errors += int'(ev_crc_error);
    length_errors += int'(ev_length_error);
    overflows += int'(ev_overflow);
    framing_losses += int'(ev_framing_lost);
    relocks += int'(ev_relocked);
  end

  // the published pointer may change in one bit between two writer cycles only
  logic [9:0] published_last = '0;
  logic       word_rst_last = 1'b1;

  function automatic int changed_bits(input logic [9:0] latest, input logic [9:0] previous);
    int count;
    count = 0;
    for (int i = 0; i < 10; i++) if (latest[i] !== previous[i]) count++;
    return count;
  endfunction

  always @(posedge dut.rx_word_clk) begin
    if (!dut.word_rst && !word_rst_last && changed_bits(dut.u_fifo.published_gray, published_last) > 1)
      fail("published pointer jumped");
    published_last <= dut.u_fifo.published_gray;
    word_rst_last <= dut.word_rst;
  end

  // the reader is in reset whenever the writer enters it
  always @(posedge dut.word_rst) begin
    #0.001;
    if (!dut.reader_rst) fail("writer reset without the reader");
  end

  // no transfer is offered in reset or in the first cycle after it
  logic core_rst_last = 1'b1;
  always @(posedge core_clk) begin
    if ((core_rst || core_rst_last) && ff_valid) fail("frame fifo valid in or right after reset");
    core_rst_last <= core_rst;
  end

  task automatic traffic(input int frames);
    for (int i = 0; i < frames; i++) begin
      int payload;
      case ($urandom_range(9))
        0: payload = 0;
        1: payload = 1;
        2: payload = 128;
        3: payload = $urandom_range(250, 256);
        default: payload = $urandom_range(2, 40);
      endcase
      send_good(payload, $urandom_range(2, 5));
      pace();
    end
  endtask

  task automatic check_counts(input string stage, input int framing, input int relock);
    if (crc_errors != sent_crc_errors) fail($sformatf("%s: %0d crc errors, %0d sent", stage, crc_errors, sent_crc_errors));
    if (length_errors != sent_length_errors) fail($sformatf("%s: %0d length errors, %0d sent", stage, length_errors, sent_length_errors));
    if (framing_losses != framing) fail($sformatf("%s: %0d framing losses, %0d expected", stage, framing_losses, framing));
    if (relocks != relock) fail($sformatf("%s: %0d relocks, %0d expected", stage, relocks, relock));
  endtask

  realtime fault_start;

  initial begin
    if (!crc_known_answer()) fail("testbench crc fails its check value");

    // transmit chain start, as top sequences it
    wait (pll_lock);
    #50 chain_stop = 1'b1;
    #20 chain_reset = 1'b1;
    #20 chain_reset = 1'b0;
    #20 chain_stop = 1'b0;
    #100 core_reset_request = 1'b0;

    wait_locked();
    if (!clock_present) fail("clock not present when locked");

    // frames, stalls and bad frames
    traffic(30);
    send_bad_crc(5);
    send_good(3);
    send_bad_length(7, 1'b0);
    send_good(0);
    send_bad_length(4, 1'b1);
    send_bad_crc(128);
    send_good(128);
    traffic(30);
    drain();
    check_counts("traffic", 0, 0);

    // overflow: three frames of 129 words fit, the fourth does not, a short one still does
    pop_percent = 0;
    #2000;
    repeat (3) send_good(128);
    send_unexpected(128);
    send_good(19);
    wait_sent();
    #3000;
    pop_percent = 100;
    drain();
    if (overflows != 1) fail($sformatf("%0d overflows, 1 expected", overflows));
    pop_percent = 80;
    check_counts("overflow", 0, 0);

    // a parity error in a stored word ends the lock and flushes the fifo
    pop_percent = 0;
    #2000;
    send_good(20);
    send_good(20);
    wait_sent();
    #3000;
    dut.u_fifo.u_ram.memory[dut.u_fifo.wr_ptr[8:0] - 9'd3][17] = ~dut.u_fifo.u_ram.memory[dut.u_fifo.wr_ptr[8:0] - 9'd3][17];
    disturb();
    pop_percent = 100;
    wait_unlocked(50);
    if (!parity_seen) fail("parity error not shown");
    received.delete();
    wait_locked();
    parity_seen = 1'b0;
    pop_percent = 80;
    traffic(10);
    drain();
    check_counts("parity", 1, 1);

    // clock stop in the middle of a frame, restart at the same rate
    send_good(200);
    #300;
    disturb();
    clock_running = 1'b0;
    #1000;
    if (clock_present) fail("clock loss not seen within 1 us");
    if (locked) fail("lock kept without a clock");
    #3000 clock_running = 1'b1;
    wait_locked();
    traffic(10);
    drain();
    check_counts("clock stop", 1, 2);

    // restart 3% fast, which must not lock, then at the right rate
    disturb();
    clock_running = 1'b0;
    #2000 rx_scale = 1.03;
    clock_running = 1'b1;
    #150000;
    if (clock_present || locked) fail("clock 3% fast accepted");
    clock_running = 1'b0;
    #2000 rx_scale = 1.0;
    clock_running = 1'b1;
    wait_locked();
    traffic(10);
    drain();
    check_counts("wrong rate", 1, 3);

    // a run of bad idle words on one lane
    #2000 corrupt_lane = 1'b1;
    #300 corrupt_lane = 1'b0;
    disturb();
    wait_unlocked();
    wait_locked();
    traffic(10);
    drain();
    check_counts("bad idles", 2, 4);

    // four crc failures in a row
    repeat (4) send_bad_crc(3);
    wait_unlocked(50);
    disturb();
    wait_locked();
    traffic(10);
    drain();
    check_counts("crc run", 3, 5);

    // soft reset of the receive word clock domain in mid-frame
    send_good(250);
    #400;
    @(posedge core_clk) rx_reset_request <= 1'b1;
    repeat (10) @(posedge core_clk);
    rx_reset_request <= 1'b0;
    disturb();
    wait_unlocked();
    wait_locked();
    traffic(10);
    drain();
    check_counts("soft reset", 4, 6);

    // core reset in mid-frame, after which the first lock is not a relock
    send_good(250);
    #500;
    disturb();
    core_reset_request = 1'b1;
    #200 core_reset_request = 1'b0;
    wait_locked();
    traffic(20);
    drain();
    check_counts("core reset", 4, 6);

    // frame lane stuck low while frames are sent
    wait_sending();
    traffic(4);
    wait_sent();
    #100 frame_stuck_low = 1'b1;
    fault_start = $realtime;
    send_good(60);
    wait_unlocked();
    $display("%0t frame lane stuck low: framing lost after %0.0f ns", $realtime, $realtime - fault_start);
    disturb();
    #5000 frame_stuck_low = 1'b0;
    fault_start = $realtime;
    wait_locked();
    $display("frame lane pattern back: locked after %0.1f us", ($realtime - fault_start) / 1000.0);
    traffic(10);
    drain();
    check_counts("frame lane low", 5, 7);

    // frame lane stuck high in an idle gap, so the idle words read as a header
    wait_sending();
    traffic(4);
    drain();
    frame_stuck_high = 1'b1;
    fault_start = $realtime;
    wait_unlocked(20);
    $display("%0t frame lane stuck high: framing lost after %0.0f ns", $realtime, $realtime - fault_start);
    disturb();
    #5000 frame_stuck_high = 1'b0;
    wait_locked();
    traffic(10);
    drain();
    check_counts("frame lane high", 6, 8);

    // frame lane stuck high in mid-frame, so the frame overruns its crc word
    wait_sending();
    send_good(100);
    #300 frame_stuck_high = 1'b1;
    fault_start = $realtime;
    wait_unlocked(20);
    $display("%0t frame lane stuck high in a frame: framing lost after %0.0f ns", $realtime, $realtime - fault_start);
    disturb();
    #5000 frame_stuck_high = 1'b0;
    wait_locked();
    traffic(10);
    drain();
    check_counts("frame lane high in a frame", 7, 9);

    // the frame lane slips one bit later while frames flow, and the link retrains on the new skew
    wait_sending();
    traffic(4);
    wait_sent();
    #100 lane_skew[8] = lane_skew[8] + 1.0e3 / 600.0;
    fault_start = $realtime;
    repeat (6) send_good($urandom_range(2, 40));
    wait_unlocked(50);
    $display("%0t frame lane one bit late: framing lost after %0.0f ns", $realtime, $realtime - fault_start);
    disturb();
    #1000;
    if (length_errors - sent_length_errors != 4)
      fail($sformatf("%0d length errors before the slip was seen, 4 expected", length_errors - sent_length_errors));
    sent_length_errors = length_errors;
    wait_locked();
    traffic(20);
    drain();
    check_counts("frame lane slip", 8, 10);

    $display("training words interleaved with %0d stray gaps and frames, %0d trainings, %0d failed",
             stray_gaps, trainings, trainings_failed);
    $display("delivered %0d frames, %0d lost in disturbances, crc errors %0d, length errors %0d, overflows %0d, framing losses %0d, relocks %0d",
             delivered, dropped, crc_errors, length_errors, overflows, framing_losses, relocks);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #30ms;
    fail("time-out");
    $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
