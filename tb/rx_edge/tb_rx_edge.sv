`timescale 1ns/1ps
module tb_rx_edge;
  import pi_pkg::*;

  string check_name = "";
  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("%0.3f us ERROR %s", $realtime / 1000.0, message);
  endfunction

  function automatic void verdict();
    if (errors == 0) $display("PASS %s", check_name);
    else $display("FAIL %s %s", check_name, first_error);
    $finish;
  endfunction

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

  // skews in ns, data lanes 0 to 7 and the frame lane 8, every one within a UI of lane 0
  // Lanes 1, 2 and 7 put a bit edge within a tap of tap 63, the middle of the sweep, so a
  // sweep that takes the middle without measuring leaves them sampling on the edge.
  real lane_skew [9] = '{0.90, 1.76, 0.09, 0.40, 1.20, 0.60, 2.40, 1.75, 0.95};
  real lane_drift [9] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  real drift_amplitude = 0.15;
  real drift_period = 80000.0;
  real jitter = 0.08;
  real rx_ppm = 150.0;
  bit  drift_on = 1'b0;
  real drift_start = 0.0;

  // each lane drifts from its trained position, half of them the other way
  initial forever begin
    #200;
    if (drift_on)
      for (int lane = 0; lane < 9; lane++)
        lane_drift[lane] = (lane % 2 == 0 ? 1.0 : -1.0) * drift_amplitude
                           * $sin(6.283185307 * ($realtime - drift_start) / drift_period + 0.7 * lane);
  end

  // the drift starts from zero in every lane, so that no lane moves further than the amplitude from its training
  task automatic start_drift();
    drift_start = $realtime;
    drift_on = 1'b1;
  endtask

  task automatic stop_drift();
    drift_on = 1'b0;
    foreach (lane_drift[lane]) lane_drift[lane] = 0.0;
  endtask

  // The ASIC learns the lock state from LINK_STATUS frames. A random lag of 2 to 20 us stands in
  // for the transmit path and the status period, which is far longer on the board.
  bit asic_locked = 1'b0;

  initial forever begin
    wait (locked !== asic_locked);
    #($urandom_range(20000, 2000));
    asic_locked = locked;
  end

  // transmitter of the controller ASIC, edge aligned; each queued word carries the frame lane
  // nibble beside the data word, and the ASIC fills every gap with training words until it
  // has seen the lock
  localparam logic [3:0] FRAME_HIGH = 4'b1111;
  localparam logic [3:0] FRAME_LOW = 4'b0000;
  localparam logic [3:0] FRAME_TRAINING = 4'b0011;

  logic [35:0] link_queue [$];
  logic [35:0] sending = {FRAME_LOW, RX_IDLE_WORD};
  logic [8:0]  launched;
  int          slot = 0;
  event        launch;

  function automatic logic [35:0] filler();
    return {asic_locked ? FRAME_LOW : FRAME_TRAINING, RX_IDLE_WORD};
  endfunction

  initial begin
    real next_edge;
    void'($value$plusargs("rx_ppm=%f", rx_ppm));
    next_edge = 20.0;
    forever begin
      if (next_edge > $realtime) #(next_edge - $realtime);
      rx_clk = ~rx_clk;
      if (slot == 0) sending = link_queue.size() != 0 ? link_queue.pop_front() : filler();
      for (int lane = 0; lane < 8; lane++) launched[lane] = sending[4 * lane + slot];
      launched[8] = sending[32 + slot];
      slot = (slot + 1) % 4;
      -> launch;
      next_edge = next_edge + 1.0e3 / 600.0 / (1.0 + rx_ppm * 1.0e-6);
    end
  end

  // a delay longer than a bit is allowed, so each lane keeps a queue of pending edges
  for (genvar lane = 0; lane < 9; lane++) begin : g_driver
    real    due [$];
    logic   level [$];
    integer pending = 0;

    always @(launch) begin
      due.push_back($realtime + lane_skew[lane] + lane_drift[lane] + jitter * (real'($urandom_range(2000)) / 1000.0 - 1.0));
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

  // Frames of random words and idle gaps land between training words while the link trains.
  // The ASIC sends them only before it learns of a lost lock, but the link must ignore every
  // word that is not a training word at any point of the training, and a check that trusts
  // one training word next to a frame takes the frame's words.
  bit noise_on = 1'b0;
  int noise_frames = 0;

  initial forever begin
    #50;
    if (noise_on && !locked && link_queue.size() < 4) begin
      repeat ($urandom_range(40, 8)) link_queue.push_back(filler());
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(4, 2)) link_queue.push_back({FRAME_LOW, RX_IDLE_WORD});
      end else begin
        repeat (2 * $urandom_range(6, 2)) link_queue.push_back({FRAME_HIGH, $urandom});
        noise_frames++;
      end
    end
  end

  // expected frames in order
  logic [63:0] expected_words [$];
  int          expected_lengths [$];
  int          delivered = 0;
  logic [7:0]  sequence_number = '0;

  task automatic send_frame(input int payload, input int gap);
    logic [63:0] word;
    logic [31:0] crc;
    crc = CRC32_INIT;
    for (int i = 0; i <= payload; i++) begin
      word = i == 0 ? {RX_DATA, sequence_number, 8'd1, 12'(payload), 16'($urandom), 16'($urandom)} : {$urandom, $urandom};
      crc = crc32_next64(crc, word);
      link_queue.push_back({FRAME_HIGH, word[31:0]});
      link_queue.push_back({FRAME_HIGH, word[63:32]});
      expected_words.push_back(word);
    end
    sequence_number++;
    link_queue.push_back({FRAME_HIGH, crc ^ CRC32_XOR});
    link_queue.push_back({FRAME_HIGH, 32'd0});
    repeat (gap) link_queue.push_back({FRAME_LOW, RX_IDLE_WORD});
    expected_lengths.push_back(payload + 1);
  endtask

  // polled, because a wait on the size of a queue does not wake in every simulator
  task automatic traffic(input int frames);
    for (int i = 0; i < frames; i++) begin
      int payload;
      case ($urandom_range(7))
        0: payload = 0;
        1: payload = 128;
        2: payload = $urandom_range(250, 256);
        default: payload = $urandom_range(1, 40);
      endcase
      send_frame(payload, $urandom_range(5, 2));
      while (link_queue.size() >= 600) #100;
    end
  endtask

  task automatic drain(input real limit_us);
    realtime start;
    start = $realtime;
    while (link_queue.size() != 0) #100;
    while (expected_lengths.size() != 0 && $realtime - start < limit_us * 1000.0) #100;
    if (expected_lengths.size() != 0) fail($sformatf("%0d frames not delivered", expected_lengths.size()));
  endtask

  // frame fifo reader with random stalls
  logic [63:0] received [$];
  int          remaining = 0;

  always @(posedge core_clk) begin
    ff_pop <= $urandom_range(99) < 80;
    if (ff_pop && ff_valid) begin
      if (ff_parity_error) fail("frame fifo word with a parity error");
      received.push_back(ff_data);
      if (received.size() == 1) remaining = int'(ff_data[43:32]);
      else remaining--;
      if (remaining == 0) begin
        check_frame();
        received.delete();
      end
    end
  end

  function automatic void check_frame();
    bit same;
    if (expected_lengths.size() == 0) begin
      fail($sformatf("frame of %0d words that was never sent, header %h", received.size(), received[0]));
      return;
    end
    same = expected_lengths[0] == received.size();
    for (int i = 0; i < received.size() && same; i++) same = expected_words[i] == received[i];
    if (!same) begin
      fail($sformatf("frame %0d arrived as %0d words with header %h, sent as %0d words with header %h", delivered,
                     received.size(), received[0], expected_lengths[0], expected_words[0]));
      return;
    end
    repeat (expected_lengths.pop_front()) void'(expected_words.pop_front());
    delivered++;
  endfunction

  // events
  int crc_errors = 0;
  int length_errors = 0;
  int overflows = 0;
  int framing_losses = 0;
  int relocks = 0;
  int lock_drops = 0;
  bit watch_lock = 1'b0;

  always @(posedge core_clk) begin
    crc_errors += int'(ev_crc_error);
    length_errors += int'(ev_length_error);
    overflows += int'(ev_overflow);
    framing_losses += int'(ev_framing_lost);
    relocks += int'(ev_relocked);
  end

  always @(negedge locked)
    if (watch_lock) begin
      lock_drops++;
      fail("lock lost during traffic");
    end

  function automatic void check_events(input string stage);
    if (crc_errors != 0) fail($sformatf("%s: %0d crc errors", stage, crc_errors));
    if (length_errors != 0) fail($sformatf("%s: %0d length errors", stage, length_errors));
    if (overflows != 0) fail($sformatf("%s: %0d overflows", stage, overflows));
    if (framing_losses != 0) fail($sformatf("%s: %0d framing losses", stage, framing_losses));
  endfunction

  function automatic void clear_events();
    crc_errors = 0;
    length_errors = 0;
    overflows = 0;
    framing_losses = 0;
    relocks = 0;
  endfunction

  task automatic wait_locked(input real limit_us);
    realtime start;
    start = $realtime;
    while (!locked && $realtime - start < limit_us * 1000.0) #100;
    if (!locked) fail($sformatf("no lock within %0.0f us", limit_us));
    else $display("%0.3f us locked after %0.1f us", $realtime / 1000.0, ($realtime - start) / 1000.0);
  endtask

  // lock, then the words that were in flight at the lock settle before anything is counted
  task automatic settle_after_lock();
    wait (asic_locked);
    #2000;
    clear_events();
    watch_lock = 1'b1;
  endtask

  task automatic start_chain();
    wait (pll_lock);
    #50 chain_stop = 1'b1;
    #20 chain_reset = 1'b1;
    #20 chain_reset = 1'b0;
    #20 chain_stop = 1'b0;
    #100 core_reset_request = 1'b0;
  endtask

  // checks
  task automatic lock_at_eye_edge();
    wait_locked(1500.0);
    if (!locked) return;
    settle_after_lock();
    start_drift();
    traffic(60);
    drain(200.0);
    check_events("traffic");
  endtask

  task automatic drift_traffic();
    wait_locked(1500.0);
    if (!locked) return;
    settle_after_lock();
    start_drift();
    while ($realtime - drift_start < 1.25 * drift_period) traffic(20);
    drain(200.0);
    check_events("drift");
  endtask

  // frames among the training words, at start-up and again after a soft reset of the link
  task automatic training_with_frames();
    noise_on = 1'b1;
    wait_locked(2500.0);
    if (!locked) return;
    settle_after_lock();
    start_drift();
    traffic(20);
    drain(200.0);
    check_events("first lock");

    watch_lock = 1'b0;
    stop_drift();
    @(posedge core_clk) rx_reset_request <= 1'b1;
    repeat (10) @(posedge core_clk);
    rx_reset_request <= 1'b0;
    while (locked) #100;
    wait_locked(2500.0);
    if (!locked) return;
    settle_after_lock();
    start_drift();
    traffic(20);
    drain(200.0);
    check_events("relock");
    $display("%0d frames of random words sent while the link trained", noise_frames);
    if (noise_frames < 100) fail($sformatf("only %0d frames of random words reached the link during training", noise_frames));
  endtask

  // half a bit between the frame lane and lane 0, which no shared tap can sample cleanly
  task automatic frame_lane_skew();
    wait_locked(1500.0);
    if (!locked) return;
    settle_after_lock();
    start_drift();
    traffic(60);
    drain(200.0);
    check_events("traffic");
  endtask

  initial begin
    if (!$value$plusargs("check=%s", check_name)) begin
      $display("FAIL unnamed no +check=<name> given");
      $finish;
    end
    if (check_name != "lock_at_eye_edge" && check_name != "drift_traffic" && check_name != "training_with_frames"
        && check_name != "frame_lane_skew") begin
      $display("FAIL %s unknown check", check_name);
      $finish;
    end
    if (check_name == "frame_lane_skew") lane_skew[8] = lane_skew[0] + 0.85;
    $display("check %s, forwarded clock %0.1f ppm, skews %0.2f %0.2f %0.2f %0.2f %0.2f %0.2f %0.2f %0.2f, frame %0.2f ns",
             check_name, rx_ppm, lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3], lane_skew[4], lane_skew[5],
             lane_skew[6], lane_skew[7], lane_skew[8]);
    start_chain();
    case (check_name)
      "lock_at_eye_edge": lock_at_eye_edge();
      "drift_traffic": drift_traffic();
      "training_with_frames": training_with_frames();
      default: frame_lane_skew();
    endcase
    $display("%0d frames delivered, %0d lock drops", delivered, lock_drops);
    verdict();
  end

  initial begin
    #5ms;
    fail("simulation time-out");
    verdict();
  end

endmodule
