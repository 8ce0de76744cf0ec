  // ecc injection by register
  int          fault_lane = 0;
  int          fault_requests = 0;
  int          fault_block = -1;
  bit          fault_link_dropped = 0;

  function automatic logic [31:0] inject_word(input logic [2:0] memory, input int lane, input bit double_bit,
                                              input int address);
    return (32'(memory) << INJECT_MEMORY) | (32'(lane) << INJECT_LANE) | (32'(double_bit) << INJECT_DOUBLE)
           | (32'(address) << INJECT_ADDRESS);
  endfunction

  task automatic inject(input logic [2:0] memory, input int lane, input bit double_bit, input int address);
    logic [31:0] value;
    qspi.write_register(ADDR_ECC_INJECT, inject_word(memory, lane, double_bit, address));
    fault_requests++;
    $display("tb: injection request memory %0d lane %0d %s address %0d at %0.3f us", memory, lane,
             double_bit ? "double" : "single", address, $realtime / 1000.0);
    for (int attempt = 0; attempt < 20; attempt++) begin
      qspi.read_register(ADDR_ECC_INJECT, value);
      if (!value[INJECT_CORE_BUSY] && !value[INJECT_ENGINE_BUSY]) break;
    end
    if (value[INJECT_CORE_BUSY] || value[INJECT_ENGINE_BUSY]) error("injection request still crossing after 20 reads");
    if (value[INJECT_REFUSED]) error($sformatf("injection request for memory %0d refused", memory));
  endtask

  // the ASIC is held from the first announce until the request is placed, so that the memory
  // has written nothing since reset and every pointer starts at zero
  task automatic hold_for_injection();
    wait (u_asic.announced);
    u_asic.hold = 1;
  endtask

  function automatic int fault_block_of(input int tag);
    for (int b = 0; b < monitor.blocks_used; b++)
      if (monitor.block_tag[b] == tag) return b;
    error($sformatf("no expected block for tag %04h", tag[15:0]));
    return 0;
  endfunction

  // crc of the 512 data words is affine, so the change of one word shifts it by a fixed term
  function automatic logic [31:0] data_crc_change(input int word, input logic [63:0] flip);
    logic [31:0] with_flip;
    logic [31:0] without;
    with_flip = CRC32_INIT;
    without = CRC32_INIT;
    for (int w = 0; w < SECTOR_WORDS; w++) begin
      with_flip = crc32_next64(with_flip, w == word ? flip : 64'd0);
      without = crc32_next64(without, 64'd0);
    end
    return with_flip ^ without;
  endfunction

  // expected outcome of one failed sector, with data bits 0 and 1 of one word flipped if data is given
  function automatic void expect_failed_sector(input int block, input int index, input int data_word);
    int listed;
    listed = monitor.block_sector_first[block] + index;
    monitor.sector_status[listed] = monitor.sector_status[listed] | (8'd1 << ST_ECC);
    if (data_word >= 0) monitor.sector_crc[listed] = monitor.sector_crc[listed] ^ data_crc_change(data_word, 64'd3);
  endfunction

  // an uncorrectable stash word leaves as read, and the checks see the same field
  function automatic void expect_stash_failure(input int block, input int index, input logic [63:0] flip);
    int listed;
    logic [63:0] start_lba;
    logic [63:0] field;
    logic [31:0] reference_tag;
    listed = monitor.block_sector_first[block] + index;
    start_lba = u_asic.word_store[u_asic.frame_first[u_asic.item_frame[u_asic.block_item[block]]]];
    reference_tag = start_lba[31:0] + 32'(index);
    field = monitor.sector_field[listed] ^ flip;
    monitor.sector_field[listed] = field;
    monitor.sector_status[listed] = (8'd1 << ST_ECC) | (8'(field[63:48] != monitor.sector_guard[listed]) << ST_GUARD)
                                    | (8'(field[31:0] != reference_tag) << ST_REFTAG);
  endfunction

  // an uncorrectable slot entry loses its computed status and guard
  function automatic void expect_lost_status(input int block, input int index);
    int listed;
    listed = monitor.block_sector_first[block] + index;
    monitor.sector_status[listed] = 8'd1 << ST_ECC;
    monitor.sector_guard[listed] = 16'h0000;
  endfunction

  // a sector whose slot entry and queue copy are both bad is not sent, and an extent that would have
  // ended OK ends with ECC and the slot detail
  function automatic void expect_lost_sector(input int block, input int index);
    monitor.block_lost[block][index] = 1'b1;
    monitor.block_delivered[block]--;
    if (monitor.block_status[block] == END_OK) begin
      monitor.block_status[block] = END_ECC;
      monitor.block_detail[block] = DET_SLOT_ECC;
    end
  endfunction

  function automatic void expect_end(input int block, input logic [7:0] status, input logic [7:0] detail, input bit prefix);
    monitor.block_status[block] = status;
    monitor.block_detail[block] = detail;
    if (prefix) monitor.block_mode[block] = 1;
  endfunction

  // one extent of a case alone on lane 0, then the rest of the case after a sync
  task automatic load_first_alone(input string name);
    int first;
    load_case(name);
    first = u_asic.order[0];
    u_asic.clear_order();
    u_asic.add_to_order(first);
    u_asic.add_sync();
    for (int i = first + 1; i < u_asic.items_used; i++) u_asic.add_to_order(i);
    fault_block = u_asic.item_block[first];
  endtask

  function automatic bit ecc_case(input string name);
    return name == "ecc_stage_single" || name == "ecc_stage_double" || name == "ecc_stash_single"
           || name == "ecc_stash_double" || name == "ecc_lane_single" || name == "ecc_lane_double"
           || name == "ecc_buffer_single" || name == "ecc_buffer_double" || name == "ecc_slot_single"
           || name == "ecc_slot_double" || name == "ecc_lane_status_double" || name == "ecc_lane_end_double"
           || name == "ecc_slot_and_queue_double" || name == "ecc_register_reset_mid_injection";
  endfunction

  function automatic bit fault_scenario(input string name);
    return name == "frame_lane_skew" || name == "framing_loss" || ecc_case(name);
  endfunction

  function automatic bit faults_setup(input string name);
    if (name == "frame_lane_skew") begin
      traffic = "ratio_2to1";
      // 34 taps against lane 0, half a UI, which no tap shared with lane 0 samples cleanly
      u_asic.lane_skew[8] = u_asic.lane_skew[0] + 0.85;
    end else if (name == "framing_loss") begin
      traffic = "queued_sixteen";
      repeat_count = 2;
      timeout_us = 4000;
    end else if (ecc_case(name)) begin
      traffic = "";
      if (name == "ecc_register_reset_mid_injection") counters_comparable = 0;
    end else begin
      return 0;
    end
    return 1;
  endfunction

  task automatic faults_load(input string name);
    if (name == "ecc_lane_status_double") load_first_alone("ratio_stored");
    else if (name == "ecc_lane_end_double") load_first_alone("decode_9");
    else if (ecc_case(name)) load_first_alone("ratio_2to1");
  endtask

  always @(negedge link_up)
    if (u_asic.frame_lane_lost) fault_link_dropped = 1;

  // the frame lane loses its pattern while the forwarded clock keeps running
  task automatic framing_loss();
    int w;
    int announces;
    wait_sectors(3);
    wait_data_frame(100);
    #500;
    if (!u_asic.in_frame) error("the framing loss did not start inside a receive frame");
    w = monitor.open_window(0, 0, 1, 0);
    announces = monitor.announce_count;
    u_asic.frame_lane_lost = 1;
    #30000;
    u_asic.frame_lane_lost = 0;
    if (!fault_link_dropped) error("link_up stayed high while the frame lane had no pattern");
    monitor.end_window(w, 1);
    wait_announce(announces);
    $display("tb: relocked and announced after the framing loss at %0.3f us", $realtime / 1000.0);
  endtask

  task automatic ecc_run(input string name);
    bit double_bit;
    double_bit = name.substr(name.len() - 6, name.len() - 1) == "double";
    hold_for_injection();

    // staging word 300 holds compressed bytes 2,400 to 2,407, well inside the first extent
    if (name == "ecc_stage_single" || name == "ecc_stage_double") begin
      inject(INJ_STAGE, 0, double_bit, 300);
      if (double_bit) expect_end(fault_block, END_ECC, DET_STAGING_ECC, 1);
    end

    // stash slot 0 of lane 0 holds the fields of the first extent, one word a sector, and code word
    // bits 0 and 1 are bits 0 and 1 of the field
    if (name == "ecc_stash_single" || name == "ecc_stash_double") begin
      inject(INJ_STASH, 0, double_bit, 1);
      if (double_bit) expect_stash_failure(fault_block, 1, 64'h3);
    end

    // lane FIFO word 100 is data word 100 of sector 0
    if (name == "ecc_lane_single" || name == "ecc_lane_double") begin
      inject(INJ_LANE, 0, double_bit, 100);
      if (double_bit) expect_failed_sector(fault_block, 0, 100);
    end

    // the first sector of the case takes the lowest free slot, slot 0
    if (name == "ecc_buffer_single" || name == "ecc_buffer_double") begin
      inject(INJ_BUFFER, 0, double_bit, 100);
      if (double_bit) expect_failed_sector(fault_block, 0, 100);
    end

    if (name == "ecc_slot_single" || name == "ecc_slot_double") begin
      inject(INJ_SLOT, 0, double_bit, 0);
      if (double_bit) expect_lost_status(fault_block, 0);
    end

    // a stored extent that fails its length check writes its END word first, at address 0
    if (name == "ecc_lane_end_double") begin
      inject(INJ_LANE, 0, 1, 0);
      expect_end(fault_block, END_ECC, DET_LANE_ECC, 0);
      monitor.block_delivered[fault_block] = 0;
    end

    // address bit 4 aims at the ready queue copy of the same slot entry
    if (name == "ecc_slot_and_queue_double") begin
      inject(INJ_SLOT, 0, 1, 0);
      inject(INJ_SLOT, 0, 1, 16);
      expect_lost_sector(fault_block, 0);
    end

    // the register reset follows the request in the next command; the crossings take the hard
    // reg_clk reset, so the request must arrive once and only once (every phase of a reset against
    // a transfer is swept by the crossing-library bench)
    if (name == "ecc_register_reset_mid_injection") begin
      qspi.write_register(ADDR_ECC_INJECT, inject_word(INJ_LANE, 0, 0, 100));
      fault_requests++;
      control(1 << CONTROL_REG_RESET);
    end

    u_asic.hold = 0;

    // the one-sector stored extent writes its STATUS word at 513, address 1 of the second pass,
    // so the request goes out once the first pass has written that address
    if (name == "ecc_lane_status_double") begin
`ifndef NETLIST
      wait (probe.data_words[0] >= 16);
      inject(INJ_LANE, 0, 1, 1);
      expect_failed_sector(fault_block, 0, -1);
      expect_end(fault_block, END_ECC, DET_LANE_ECC, 1);
`else
      error("ecc_lane_status_double times its request from the backdoor");
`endif
    end
  endtask

  task automatic faults_run(input string name);
    if (name == "framing_loss") framing_loss();
    else if (ecc_case(name)) ecc_run(name);
  endtask

  task automatic faults_end_checks();
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    bit double_bit;

    if (case_name == "framing_loss") begin
      if (core_count[CORE_FRAMING_LOST] < 1) error("no framing loss counted");
      if (core_count[CORE_RELOCKED] < 1) error("no relock counted after the framing loss");
      if (monitor.error_ends < 1) error("no extent in flight ended with the abort status");
    end

    window_fault_checks();
    if (!ecc_case(case_name)) return;
    double_bit = case_name.substr(case_name.len() - 6, case_name.len() - 1) == "double";
    corrected = 0;
    uncorrectable = 0;
    if (case_name.substr(0, 8) == "ecc_stage") begin
      corrected = lane_count[0][LANE_STAGE_CORRECTED];
      uncorrectable = lane_count[0][LANE_STAGE_UNCORRECTABLE];
    end else if (case_name.substr(0, 8) == "ecc_stash") begin
      corrected = lane_count[0][LANE_STASH_CORRECTED];
      uncorrectable = lane_count[0][LANE_STASH_UNCORRECTABLE];
    end else if (case_name.substr(0, 7) == "ecc_lane" || case_name == "ecc_register_reset_mid_injection") begin
      corrected = core_count[CORE_LANE_CORRECTED];
      uncorrectable = core_count[CORE_LANE_UNCORRECTABLE];
    end else begin
      corrected = core_count[CORE_BUFFER_CORRECTED];
      uncorrectable = core_count[CORE_BUFFER_UNCORRECTABLE];
    end
    $display("tb: %0d injection requests, %0d corrected and %0d uncorrectable counted", fault_requests, corrected,
             uncorrectable);
    if (double_bit && (uncorrectable != 1 || corrected != 0))
      error($sformatf("double-bit fault counted %0d uncorrectable and %0d corrected", uncorrectable, corrected));
    if (!double_bit && (corrected != 1 || uncorrectable != 0))
      error($sformatf("single-bit fault counted %0d corrected and %0d uncorrectable", corrected, uncorrectable));
  endtask

  // window faults of the case files go through the register, so that the netlist run can make them
  int          window_fault_blocks [$];
  int          window_faults = 0;
  bit          window_fault_double = 0;

  function automatic void queue_window_fault(input int block);
    window_fault_blocks.push_back(block);
  endfunction

  initial forever begin
    wait (window_fault_blocks.size() != 0);
    window_fault_by_register(window_fault_blocks.pop_front());
  end

  // the lane is predictable only when no other extent is open, because the dispatcher then takes lane 0
  task automatic window_fault_by_register(input int block);
    int first;
    int offset;
    logic [71:0] mask;
    first = u_asic.block_injection_first[block];
    if (u_asic.open_count > 1) begin
      error("a window fault needs its extent to open with no other extent open, so that it lands on lane 0");
      return;
    end
    for (int i = first; i < first + u_asic.block_injection_count[block]; i++) begin
      offset = u_asic.injection_offset[i];
      mask = u_asic.injection_mask[i];
      if (offset >= WINDOW_BYTES) error("a window fault past the first 16 KB cannot be aimed by the register");
      else if (mask != 72'h1 && mask != 72'h3)
        error($sformatf("window fault mask %h differs from the bit 0 or bits 0 and 1 that ECC_INJECT flips", mask));
      else begin
        window_fault_double = mask == 72'h3;
        window_faults++;
        inject(INJ_WINDOW, 0, mask == 72'h3, offset / 8);
      end
    end
  endtask

  function automatic void window_fault_checks();
    if (window_faults == 0) return;
    if (window_fault_double && lane_count[0][LANE_WINDOW_UNCORRECTABLE] != 1)
      error($sformatf("%0d uncorrectable window reads counted for one double-bit fault", lane_count[0][LANE_WINDOW_UNCORRECTABLE]));
    if (!window_fault_double && lane_count[0][LANE_WINDOW_CORRECTED] != 1)
      error($sformatf("%0d window corrections counted for one single-bit fault", lane_count[0][LANE_WINDOW_CORRECTED]));
  endfunction
