`timescale 1ns/1ps
module handshake_resets #(
  parameter real SRC_HALF = 3.1,
  parameter real DST_HALF = 5.3,
  parameter string NAME = "handshake"
) (
  output bit done,
  output int errors
);

  logic src_clk = 0, dst_clk = 0, src_rst = 1, dst_rst = 1;
  always #(SRC_HALF) src_clk = ~src_clk;
  always #(DST_HALF) dst_clk = ~dst_clk;

  logic        src_valid = 0, src_ready, dst_valid, dst_ready = 1;
  logic [15:0] src_data = '0, dst_data;

  cdc_handshake #(.WIDTH(16)) dut (.*);

  // failures by kind: repeated, lost, foreign word, ready in reset, valid withdrawn
  int failures [5];

  function automatic void fail(input int kind, input string message);
    errors++;
    failures[kind]++;
    if (errors <= 20) $display("ERROR %s at %0.1f ns: %s", NAME, $realtime, message);
  endfunction

  // deliveries
  logic [15:0] delivered [$];

  always @(posedge dst_clk)
    if (!dst_rst && dst_valid && dst_ready) delivered.push_back(dst_data);

  // a valid word stays until it is taken, unless the destination itself is reset
  logic        held_valid = 0;
  logic [15:0] held_data;

  always @(posedge dst_clk) begin
    if (held_valid && !dst_rst && (!dst_valid || dst_data !== held_data))
      fail(4, $sformatf("dst_valid withdrawn or changed without dst_ready (%h)", held_data));
    held_valid <= dst_valid && !dst_ready && !dst_rst;
    held_data <= dst_data;
  end

  // no transfer is taken while either side is in reset
  always @(negedge src_clk)
    if ((src_rst || dst_rst) && src_ready) fail(3, "src_ready high while a side is in reset");

  // the stimulus changes on falling edges, and takes are counted where the design sees them
  int takes = 0;

  always @(posedge src_clk)
    if (src_valid && src_ready) takes++;

  task automatic take(input logic [15:0] value);
    int previous;
    previous = takes;
    @(negedge src_clk);
    src_data = value;
    src_valid = 1;
    do @(negedge src_clk); while (takes == previous);
    src_valid = 0;
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge src_clk);
      quiet = (src_ready && !dst_valid) ? quiet + 1 : 0;
    end
  endtask

  function automatic int count_of(input logic [15:0] value);
    int count;
    count = 0;
    foreach (delivered[i]) if (delivered[i] == value) count++;
    return count;
  endfunction

  // one trial: take a word, reset one or both sides some time later, then offer a second word in
  // the first source cycle after the resets end
  // kinds: 0 source alone, 1 destination alone, 2 both from one source
  int outcome [3][4];
  int kind_failures [3];

  task automatic trial(input int kind, input real offset, input int stall, input logic [15:0] first,
                       input logic [15:0] second);
    int phase;
    int errors_before;

    errors_before = errors;
    delivered.delete();
    dst_ready = stall == 0;
    take(first);
    fork
      if (stall != 0) begin
        repeat (stall) @(posedge dst_clk);
        #0.1 dst_ready = 1;
      end
    join_none
    #(offset + 0.05);

    // phase at the reset, seen from the ports
    if (count_of(first) != 0) phase = src_ready ? 3 : 2;
    else phase = (dst_valid && dst_data == first) ? 1 : 0;

    if (kind != 1) src_rst = 1;
    if (kind != 0) dst_rst = 1;
    fork
      if (kind != 1) begin
        repeat (3) @(posedge src_clk);
        #0.1 src_rst = 0;
      end
      if (kind != 0) begin
        repeat (3) @(posedge dst_clk);
        #0.1 dst_rst = 0;
      end
    join
    disable fork;
    dst_ready = 1;

    // access in the first source cycle after the resets end
    take(second);
    settle();

    if (count_of(first) > 1) fail(0, $sformatf("kind %0d offset %0.1f: first word delivered %0d times", kind, offset, count_of(first)));
    if (count_of(second) != 1) fail(count_of(second) > 1 ? 0 : 1, $sformatf("kind %0d offset %0.1f: second word delivered %0d times", kind, offset, count_of(second)));
    foreach (delivered[i])
      if (delivered[i] != first && delivered[i] != second) fail(2, $sformatf("kind %0d offset %0.1f: word %h never taken", kind, offset, delivered[i]));
    if (delivered.size() == 2 && delivered[0] != first) fail(2, "words out of order");
    // a destination reset alone loses nothing; a source reset alone loses only a word not yet captured
    if ((kind == 1 || (kind == 0 && phase >= 1) || phase >= 2) && count_of(first) != 1)
      fail(1, $sformatf("kind %0d offset %0.1f phase %0d: word lost", kind, offset, phase));
    outcome[kind][phase]++;
    if (errors != errors_before) kind_failures[kind]++;
  endtask

  initial begin
    int trials;
    logic [15:0] value;

    errors = 0;
    done = 0;
    trials = 0;
    value = 16'h1000;
    #50 src_rst = 0;
    dst_rst = 0;
    settle();

    // traffic without resets, with destination stalls
    for (int i = 0; i < 200; i++) begin
      delivered.delete();
      dst_ready = ($urandom % 2) == 0;
      fork
        begin
          take(value);
        end
        begin
          repeat ($urandom % 6) @(posedge dst_clk);
          #0.1 dst_ready = 1;
        end
      join
      settle();
      if (delivered.size() != 1 || delivered[0] != value) fail(delivered.size() > 1 ? 0 : 1, $sformatf("word %h delivered %0d times", value, delivered.size()));
      value++;
    end

    // resets swept over every phase of a transfer
    for (int kind = 0; kind < 3; kind++)
      for (int stall = 0; stall <= 8; stall += 8)
        for (real offset = 0.0; offset < 160.0; offset += 1.3) begin
          trial(kind, offset, stall, value, value + 1);
          value += 2;
          trials++;
        end

    for (int kind = 0; kind < 3; kind++) begin
      $display("%s reset %s: %0d before capture, %0d while held, %0d delivered before src_ready, %0d after, %0d failed",
               NAME, kind == 0 ? "source" : kind == 1 ? "destination" : "both",
               outcome[kind][0], outcome[kind][1], outcome[kind][2], outcome[kind][3], kind_failures[kind]);
      for (int phase = 0; phase < 3; phase++)
        if (outcome[kind][phase] == 0) fail(1, $sformatf("reset kind %0d never met phase %0d", kind, phase));
    end
    $display("%s: %0d reset trials, %0d errors: %0d repeated, %0d lost, %0d foreign, %0d ready in reset, %0d withdrawn",
             NAME, trials, errors, failures[0], failures[1], failures[2], failures[3], failures[4]);
    done = 1;
  end

endmodule

module tb_lib;
  logic wr_clk = 0, rd_clk = 0, wr_rst = 1, rd_rst = 1;
  always #3.1 wr_clk = ~wr_clk;
  always #5.3 rd_clk = ~rd_clk;

  logic wr_en, wr_full, rd_pop, rd_valid;
  logic [71:0] wr_data, rd_data;
  logic [9:0] wr_ptr, wr_used, rd_ptr;
  async_fifo dut (.*);

  int sent = 0, received = 0, errors = 0;
  always @(posedge wr_clk) begin
    wr_en <= !wr_rst && ($urandom % 3 != 0) && sent < 5000;
    if (wr_en && !wr_full) sent <= sent + 1;
  end
  assign wr_data = {8'h5a, 32'(sent), 32'(~sent)};
  always @(posedge rd_clk) begin
    rd_pop <= ($urandom % 4 != 0);
    if (rd_pop && rd_valid) begin
      if (rd_data != {8'h5a, 32'(received), 32'(~received)}) errors++;
      received++;
    end
  end

  // handshakes in both clock ratios
  bit fast_done, slow_done;
  int fast_errors, slow_errors;
  handshake_resets #(.SRC_HALF(3.1), .DST_HALF(5.3), .NAME("fast to slow")) u_fast_to_slow (.done(fast_done), .errors(fast_errors));
  handshake_resets #(.SRC_HALF(10.0), .DST_HALF(3.333), .NAME("slow to fast")) u_slow_to_fast (.done(slow_done), .errors(slow_errors));

  initial begin
    #50 wr_rst = 0; rd_rst = 0;
    wait (fast_done && slow_done && sent >= 5000);
    #2000;
    $display("fifo sent %0d received %0d errors %0d", sent, received, errors);
    if (errors == 0 && received == sent && fast_errors == 0 && slow_errors == 0) $display("PASS crossing_library");
    else $display("FAIL crossing_library");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL crossing_library watchdog");
    $finish;
  end
endmodule
