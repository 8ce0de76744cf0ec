`timescale 1ns/1ps
module tb_sector_checker;
  import pi_pkg::*;

  localparam int MAX_RECORDS = 1 << 16;
  localparam int DRAIN_LIMIT = 200000;

  localparam logic [3:0] OP_STASH  = 4'd4;
  localparam logic [3:0] OP_RESET  = 4'd5;
  localparam logic [3:0] OP_MODE   = 4'd6;
  localparam logic [3:0] OP_DRAIN  = 4'd8;
  localparam logic [3:0] OP_FINISH = 4'd15;

  localparam logic [7:0] MARK_RESET  = 8'd8;
  localparam logic [7:0] MARK_COUNTS = 8'd9;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = ~clk;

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
  logic [71:0]  stash_data;
  logic         lane_wr_en;
  logic         lane_full = 1'b0;
  logic [71:0]  lane_wr_data;
  logic [1:0]   lane_wr_type;
  logic         lane_wr_slot;
  logic         stash_corrected;
  logic         stash_uncorrectable;

  sector_checker dut (.*);

  logic [295:0] stimulus [MAX_RECORDS];
  logic [79:0]  expected [MAX_RECORDS];
  logic [71:0]  stash [32];

  int errors = 0;
  int written = 0;
  int pointer = 0;
  int corrected_count = 0;
  int uncorrectable_count = 0;
  int full_rate_stalls = 0;
  int full_rate_words = 0;

  int valid_percent = 100;
  int full_percent = 0;
  int full_burst = 1;
  int full_left = 0;

  // stash, one cycle read latency, garbage when not read
  always @(posedge clk)
    stash_data <= stash_rd ? stash[stash_addr] : {8'($urandom), $urandom, $urandom};

  // lane fifo back pressure
  always @(negedge clk)
    if (full_left <= 1) begin
      lane_full = 32'($urandom % 100) < full_percent;
      full_left = 1 + 32'($urandom % (2 * full_burst));
    end else begin
      full_left = full_left - 1;
    end

  // lane word monitor
  logic [71:0] want;

  function automatic string type_name(input logic [7:0] kind);
    case (kind)
      8'd0: return "DATA";
      8'd1: return "PI";
      8'd2: return "STATUS";
      8'd3: return "END";
      MARK_RESET: return "reset mark";
      default: return "end of test";
    endcase
  endfunction

  // a named vector, because Icarus misreports $isunknown of a concatenation
  logic [4:0] controls;
  assign controls = {in_ready, lane_wr_en, stash_rd, stash_corrected, stash_uncorrectable};

  always @(posedge clk) begin
    if (rst) begin
      if (in_ready || lane_wr_en || stash_rd) begin
        errors++;
        $display("%t: port active in reset", $time);
      end
    end else begin
      if ($isunknown(controls)) begin
        errors++;
        $display("%t: unknown control output", $time);
      end
      if (lane_wr_en && lane_full) begin
        errors++;
        $display("%t: write while lane fifo full", $time);
      end

      if (lane_wr_en) begin
        want = secded_encode(expected[pointer][63:0]);
        if (expected[pointer][71:64] > 8'd3) begin
          errors++;
          $display("%t: extra %s word %h, expected %s", $time, type_name(8'(lane_wr_type)), lane_wr_data, type_name(expected[pointer][71:64]));
        end else if (lane_wr_type != expected[pointer][65:64] || lane_wr_data !== want) begin
          errors++;
          if (errors < 20)
            $display("%t: word %0d is %s %h, expected %s %h", $time, pointer, type_name(8'(lane_wr_type)),
                     lane_wr_data, type_name(expected[pointer][71:64]), want);
        end else if (lane_wr_slot != expected[pointer][72]) begin
          errors++;
          if (errors < 20)
            $display("%t: word %0d carries slot %0d, its extent has slot %0d", $time, pointer, lane_wr_slot,
                     expected[pointer][72]);
        end
        if (expected[pointer][71:64] <= 8'd3) pointer++;
        written++;
      end

      corrected_count += 32'(stash_corrected);
      uncorrectable_count += 32'(stash_uncorrectable);
      if (valid_percent == 100 && full_percent == 0 && in_valid) begin
        full_rate_words++;
        if (!in_ready) full_rate_stalls++;
      end
    end
  end

  // Words in flight at a reset are lost, so expectation resumes after the mark.
  always @(posedge rst)
    if (pointer != 0) begin
      while (expected[pointer][71:64] != MARK_RESET && expected[pointer][71:64] != MARK_COUNTS) pointer++;
      if (expected[pointer][71:64] == MARK_RESET) pointer++;
    end

  // driver
  string       stimulus_file;
  string       expected_file;
  logic [295:0] entry;
  logic [3:0]  op;
  int          index;
  int          wait_cycles;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "FAIL: +stimulus= and +expected= are required");
    end
    for (int i = 0; i < MAX_RECORDS; i++) begin
      stimulus[i] = {4'hf, 292'h0};
      expected[i] = {8'h00, 8'hff, 64'h0};
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    if (stimulus[0][295:292] == 4'hf) begin
      $fatal(1, "FAIL: no stimulus read from %s", stimulus_file);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    index = 0;
    forever begin
      entry = stimulus[index];
      op = entry[295:292];
      index++;
      case (op)
        4'd0, 4'd1, 4'd2: begin
          while (32'($urandom % 100) >= valid_percent) @(negedge clk);
          in_valid = 1'b1;
          in_kind = op[1:0];
          in_poison = entry[288];
          in_status = entry[287:280];
          in_detail = entry[279:272];
          in_desc = entry[175:64];
          in_data = entry[63:0];
          while (!in_ready) @(negedge clk);
          @(negedge clk);
          in_valid = 1'b0;
          in_kind = 2'($urandom);
          in_data = {$urandom, $urandom};
        end
        OP_STASH: stash[entry[252:248]] = secded_encode(entry[63:0]) ^ entry[247:176];
        OP_MODE: begin
          valid_percent = int'(entry[271:256]);
          full_percent = int'(entry[287:280]);
          full_burst = int'(entry[279:272]);
        end
        OP_RESET: begin
          #2 rst = 1'b1;
          repeat (int'(entry[271:256])) @(negedge clk);
          rst = 1'b0;
        end
        OP_DRAIN: begin
          full_percent = 0;
          wait_cycles = 0;
          while (expected[pointer][71:64] != MARK_COUNTS && wait_cycles < DRAIN_LIMIT) begin
            @(negedge clk);
            wait_cycles++;
          end
          repeat (20) @(negedge clk);
          if (expected[pointer][71:64] != MARK_COUNTS) begin
            errors++;
            $display("drain timed out at expected word %0d", pointer);
          end else if (corrected_count != int'(expected[pointer][63:32]) || uncorrectable_count != int'(expected[pointer][31:0])) begin
            errors++;
            $display("stash events %0d corrected %0d uncorrectable, expected %0d and %0d", corrected_count,
                     uncorrectable_count, expected[pointer][63:32], expected[pointer][31:0]);
          end
        end
        OP_FINISH: begin
          $display("lane words %0d, stash corrected %0d uncorrectable %0d, full-rate stalls %0d of %0d cycles",
                   written, corrected_count, uncorrectable_count, full_rate_stalls, full_rate_words);
          if (full_rate_words == 0 || full_rate_stalls > 24) begin
            errors++;
            $display("full-rate stalls exceed 24");
          end
          if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
          $display("PASS");
          $finish;
        end
        default: begin
          $fatal(1, "FAIL: unknown stimulus op %0d at record %0d", op, index - 1);
        end
      endcase
    end
  end

endmodule
