`timescale 1ns/1ps
module tb_lane;
  import pi_pkg::*;

  logic core_clk = 1'b0;
  logic engine_clk = 1'b0;
  logic core_rst = 1'b1;
  logic engine_rst = 1'b1;
  always #3.333 core_clk = !core_clk;
  always #5.556 engine_clk = !engine_clk;

  logic         stage_wr_en = 1'b0;
  logic [63:0]  stage_wr_data = '0;
  logic         stage_full;
  logic [9:0]   stage_wr_ptr;
  logic [9:0]   stage_used;
  logic         stash_wr_en = 1'b0;
  logic [4:0]   stash_addr = '0;
  logic [63:0]  stash_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [1:0]   cmd_type = '0;
  extent_desc_t cmd_desc = '0;
  logic         cmd_slot = 1'b0;
  logic [9:0]   cmd_pointer = '0;
  logic         lane_valid;
  logic [71:0]  lane_data;
  logic [1:0]   lane_type;
  logic         lane_pop;
  logic         lane_slot;
  logic         lane_in_reset;
  logic         inject_core_valid = 1'b0;
  inject_t      inject_core = '0;
  logic         inject_engine_valid = 1'b0;
  inject_t      inject_engine = '0;
  logic         ev_stage_corrected;
  logic         ev_stage_uncorrectable;
  logic         ev_window_corrected;
  logic         ev_window_uncorrectable;
  logic         ev_stash_corrected;
  logic         ev_stash_uncorrectable;

  // every OPEN taken by the lane is answered unchecked a few cycles later
  logic         answer_valid = 1'b0;
  logic [2:0]   answer_lane = '0;
  logic         answer_slot = 1'b0;
  app_check_t   answer_check = '0;

  always @(posedge core_clk)
    if (cmd_valid && cmd_ready && cmd_type == CMD_OPEN) begin : answer
      logic slot;
      slot = cmd_desc.stash_slot;
      repeat (4) @(posedge core_clk);
      answer_valid <= 1'b1;
      answer_slot <= slot;
      @(posedge core_clk);
      answer_valid <= 1'b0;
    end

  lane dut (.*);

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  function automatic logic [63:0] raw_word(input int extent, input int index);
    return {16'(extent), 16'(index), 32'(index * 32'h9e37_79b9 + extent)};
  endfunction

  task automatic command(input logic [1:0] kind, input extent_desc_t desc, input logic slot, input logic [9:0] pointer);
    @(negedge core_clk);
    cmd_valid = 1'b1;
    cmd_type = kind;
    cmd_desc = desc;
    cmd_slot = slot;
    cmd_pointer = pointer;
    @(posedge core_clk);
    while (!cmd_ready) @(posedge core_clk);
    @(negedge core_clk);
    cmd_valid = 1'b0;
  endtask

  // two stored one-sector extents back to back, the first with a wrong reference tag in its stored field
  int written = 0;
  task automatic send_extent(input int extent, input logic slot, input logic bad_reference);
    extent_desc_t desc;
    logic [15:0] guard;
    guard = '0;
    for (int i = 0; i < SECTOR_WORDS; i++) guard = crc16_next64(guard, raw_word(extent, i));
    @(negedge core_clk);
    stash_wr_en = 1'b1;
    stash_addr = {slot, 4'd0};
    stash_data = {guard, 16'h1234, 32'h5000 + 32'(extent) + 32'(bad_reference)};
    @(negedge core_clk);
    stash_wr_en = 1'b0;
    desc = '0;
    desc.tag = 16'(extent);
    desc.epoch = 8'd3;
    desc.start_lba = 64'h5000 + 64'(extent);
    desc.sectors = 5'd1;
    desc.compressed_bytes = 17'(SECTOR_BYTES);
    desc.stored = 1'b1;
    desc.stash_slot = slot;
    command(CMD_OPEN, desc, 1'b0, '0);
    for (int i = 0; i < SECTOR_WORDS; i++) begin
      @(negedge core_clk);
      while (stage_full) @(negedge core_clk);
      stage_wr_en = 1'b1;
      stage_wr_data = raw_word(extent, i);
      @(negedge core_clk);
      stage_wr_en = 1'b0;
      written++;
    end
    repeat (4) @(negedge core_clk);
    command(CMD_BOUNDARY, desc, slot, 10'(written));
  endtask

  // lane fifo reader
  int words = 0;
  int extent_index = 0;
  int ends = 0;
  assign lane_pop = lane_valid;
  always @(posedge core_clk)
    if (lane_valid) begin
      secded_result_t decoded;
      decoded = secded_decode(lane_data);
      if (decoded.corrected || decoded.uncorrectable) fail("lane word fails its code");
      case (lane_type)
        LW_DATA: begin
          if (decoded.word[63:0] != raw_word(extent_index + 1, words)) fail($sformatf("data word %0d", words));
          words++;
        end
        LW_PI: if (words != SECTOR_WORDS) fail("PI word before 512 data words");
        LW_STATUS: begin
          if (decoded.word[31:16] != 16'(extent_index + 1)) fail("STATUS tag");
          if (decoded.word[7:0] != (extent_index == 0 ? 8'(1 << ST_REFTAG) : 8'd0))
            fail($sformatf("STATUS %0h of extent %0d", decoded.word[7:0], extent_index + 1));
        end
        LW_END: begin
          if (decoded.word[7:0] != END_OK) fail($sformatf("END status %0d", decoded.word[7:0]));
          if (decoded.word[31:16] != 16'(extent_index + 1)) fail("END tag");
          if (words != SECTOR_WORDS) fail($sformatf("END after %0d data words", words));
          words = 0;
          extent_index++;
          ends++;
        end
      endcase
    end

  initial begin
    repeat (4) @(posedge core_clk);
    core_rst = 1'b0;
    engine_rst = 1'b0;
    wait (!lane_in_reset);
    if (!cmd_ready) fail("command port not ready after reset");
    send_extent(1, 1'b0, 1'b1);
    send_extent(2, 1'b1, 1'b0);
    fork
      wait (ends == 2);
      repeat (20000) @(posedge core_clk);
    join_any
    if (ends != 2) fail($sformatf("%0d of 2 extents ended", ends));

    // an engine reset alone puts the lane in reset and clears its crossings
    @(negedge engine_clk);
    engine_rst = 1'b1;
    repeat (3) @(posedge core_clk);
    if (!lane_in_reset || cmd_ready || !stage_full) fail("lane not held in reset");
    @(negedge engine_clk);
    engine_rst = 1'b0;
    wait (!lane_in_reset);
    repeat (2) @(posedge core_clk);
    if (stage_wr_ptr != 10'd0 || stage_used != 10'd0) fail("staging pointers not cleared by the reset");
    if (lane_valid) fail("lane FIFO not empty after the reset");
    written = 0;
    words = 0;
    extent_index = 1;
    send_extent(2, 1'b0, 1'b0);
    fork
      wait (ends == 3);
      repeat (20000) @(posedge core_clk);
    join_any
    if (ends != 3) fail("no extent after the engine reset");

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
