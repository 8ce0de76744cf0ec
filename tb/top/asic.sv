`timescale 1ns/1ps
module asic
  import pi_pkg::*;
(
  output logic       rx_clk,
  output logic       rx_frame,
  output logic [7:0] rx_data
);

  localparam int MAX_WORDS = 1 << 19;
  localparam int MAX_FRAMES = 16384;
  localparam int MAX_ITEMS = 8192;
  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_FLIPS = 4096;
  localparam int MAX_INJECTIONS = 1024;
  localparam int MAX_LINK_WORDS = 2 * (MAX_DATA_WORDS + 2);

  localparam int ITEM_EXTENT = 0;
  localparam int ITEM_STRAY = 1;
  localparam int ITEM_SYNC = 2;
  localparam int ITEM_RESYNC = 3;
  localparam int ITEM_TABLE = 4;

  // stimulus store
  logic [63:0] word_store [MAX_WORDS];
  int          words_used = 0;

  int          frame_first [MAX_FRAMES];
  int          frame_count [MAX_FRAMES];
  bit          frame_open [MAX_FRAMES];
  bit          frame_last [MAX_FRAMES];
  bit          frame_gap [MAX_FRAMES];
  bit          frame_nocredit [MAX_FRAMES];
  bit          frame_resync [MAX_FRAMES];
  int          frame_flip_first [MAX_FRAMES];
  int          frame_flip_count [MAX_FRAMES];
  int          frames_used = 0;

  int          flip_word [MAX_FLIPS];
  int          flip_bit [MAX_FLIPS];
  int          flips_used = 0;

  int          item_kind [MAX_ITEMS];
  int          item_tag [MAX_ITEMS];
  int          item_frame [MAX_ITEMS];
  int          item_frames [MAX_ITEMS];
  int          item_block [MAX_ITEMS];
  // table items: the entry in item_tag, the volume in item_frame, the injection (0 none, 1 single, 2 double) in item_frames
  int          items_used = 0;

  int          block_item [MAX_BLOCKS];
  int          block_injection_first [MAX_BLOCKS];
  int          block_injection_count [MAX_BLOCKS];
  int          blocks_used = 0;

  int          injection_offset [MAX_INJECTIONS];
  int          injection_read [MAX_INJECTIONS];
  logic [71:0] injection_mask [MAX_INJECTIONS];
  int          injections_used = 0;

  // items in the order the ASIC works through them
  int          order [MAX_ITEMS];
  int          order_length = 0;

  bit          loaded_long;
  bit          file_finished;

  `include "reader.svh"

  function automatic bit shape(input int kind);
    case (kind)
      K_CASE:     return tokens == 3 && is_name(token[1]) && (token[2] == "short" || token[2] == "long");
      K_EXTENT:   return tokens == 2 && is_hex(token[1], 4);
      K_INJECT:   return tokens == 4 && is_decimal(token[1]) && is_decimal(token[2]) && is_hex(token[3], 18);
      K_FLIP:     return tokens == 3 && is_decimal(token[1]) && is_decimal(token[2]);
      K_GAP:      return tokens == 1;
      K_NOCREDIT: return tokens == 1;
      K_OPEN:     return tokens == 2 && is_decimal(token[1]);
      K_DATA:     return tokens == 3 && is_decimal(token[1]) && (token[2] == "0" || token[2] == "1");
      K_W:        return tokens == 2 && is_hex(token[1], 16);
      K_RESYNC:   return tokens == 1;
      K_DONE:     return tokens == 1;
      K_SYNC:     return tokens == 1;
      K_STRAY:    return tokens == 3 && is_hex(token[1], 4) && is_decimal(token[2]);
      K_TABLE:    return tokens == 3 && is_hex(token[1], 2) && is_hex(token[2], 8);
      K_TABLE_INJECT: return tokens == 2 && (token[1] == "single" || token[1] == "double");
      K_FINISH:   return tokens == 1;
      default:    return 0;
    endcase
  endfunction

  task automatic read_words(input int count);
    int kind;
    for (int i = 0; i < count && !load_failed; i++) begin
      expect_line(kind);
      if (load_failed) return;
      if (kind != K_W) begin
        reader_fail($sformatf("expected %0d payload words, found %0d", count, i));
        return;
      end
      if (words_used == MAX_WORDS) begin
        reader_fail("too many payload words for the testbench store");
        return;
      end
      word_store[words_used] = hex_value(token[1]);
      words_used++;
    end
  endtask

  function automatic int new_frame(input bit opening, input bit last);
    int index;
    index = frames_used;
    if (index == MAX_FRAMES) begin
      reader_fail("too many frames for the testbench store");
      return 0;
    end
    frames_used++;
    frame_first[index] = words_used;
    frame_count[index] = 0;
    frame_open[index] = opening;
    frame_last[index] = last;
    frame_gap[index] = 0;
    frame_nocredit[index] = 0;
    frame_resync[index] = 0;
    frame_flip_first[index] = flips_used;
    frame_flip_count[index] = 0;
    return index;
  endfunction

  function automatic int new_item(input int kind, input int tag);
    int index;
    index = items_used;
    if (index == MAX_ITEMS) begin
      reader_fail("too many items for the testbench store");
      return 0;
    end
    items_used++;
    item_kind[index] = kind;
    item_tag[index] = tag;
    item_frame[index] = frames_used;
    item_frames[index] = 0;
    item_block[index] = -1;
    return index;
  endfunction

  task automatic read_extent(input int tag);
    int kind;
    int item;
    int frame;
    int count;
    int pending_flips;
    bit pending_gap;
    bit pending_nocredit;
    bit any_pending;
    logic [63:0] descriptor;
    int sectors;
    int compressed;
    int words;

    item = new_item(ITEM_EXTENT, tag);
    if (blocks_used == MAX_BLOCKS) begin
      reader_fail("too many extent blocks for the testbench store");
      return;
    end
    item_block[item] = blocks_used;
    block_item[blocks_used] = item;
    block_injection_first[blocks_used] = injections_used;
    block_injection_count[blocks_used] = 0;
    blocks_used++;
    pending_flips = 0;
    pending_gap = 0;
    pending_nocredit = 0;

    while (!load_failed) begin
      expect_line(kind);
      if (load_failed) return;
      any_pending = pending_flips != 0 || pending_gap || pending_nocredit;
      case (kind)
        K_INJECT: begin
          if (item_frames[item] != 0) begin
            reader_fail("inject after the OPEN frame");
            return;
          end
          if (injections_used == MAX_INJECTIONS) begin
            reader_fail("too many injections for the testbench store");
            return;
          end
          injection_offset[injections_used] = decimal_value(token[1]);
          injection_read[injections_used] = decimal_value(token[2]);
          injection_mask[injections_used] = hex_value(token[3]);
          if (injection_offset[injections_used] % 8 != 0) begin
            reader_fail("inject offset is not a multiple of 8");
            return;
          end
          if (injection_read[injections_used] < injection_offset[injections_used] + 8) begin
            reader_fail("inject read comes before its word is complete");
            return;
          end
          injections_used++;
          block_injection_count[item_block[item]]++;
        end

        K_FLIP: begin
          if (flips_used + pending_flips == MAX_FLIPS) begin
            reader_fail("too many flips for the testbench store");
            return;
          end
          flip_word[flips_used + pending_flips] = decimal_value(token[1]);
          flip_bit[flips_used + pending_flips] = decimal_value(token[2]);
          pending_flips++;
        end

        K_GAP: pending_gap = 1;

        K_NOCREDIT: pending_nocredit = 1;

        K_OPEN, K_DATA: begin
          if ((kind == K_OPEN) != (item_frames[item] == 0)) begin
            reader_fail("an extent block has exactly one OPEN frame, before its DATA frames");
            return;
          end
          if (kind == K_OPEN && pending_nocredit) begin
            reader_fail("nocredit applies to DATA frames only");
            return;
          end
          count = decimal_value(token[1]);
          if (kind == K_OPEN ? (count < 3 || count > MAX_SECTORS + 2) : (count < 1 || count > MAX_DATA_WORDS)) begin
            reader_fail($sformatf("%s frame with %0d payload words", token[0], count));
            return;
          end
          for (int i = 0; i < pending_flips; i++)
            if (flip_word[flips_used + i] >= 2 * (count + 2) || flip_bit[flips_used + i] > 31) begin
              reader_fail("flip outside its frame");
              return;
            end
          frame = new_frame(kind == K_OPEN, kind == K_DATA && token[2] == "1");
          if (load_failed) return;
          frame_gap[frame] = pending_gap;
          frame_nocredit[frame] = pending_nocredit;
          frame_flip_count[frame] = pending_flips;
          flips_used += pending_flips;
          frame_count[frame] = count;
          read_words(count);
          item_frames[item]++;
          pending_flips = 0;
          pending_gap = 0;
          pending_nocredit = 0;
        end

        K_RESYNC: begin
          if (item_frames[item] == 0 || any_pending) begin
            reader_fail("resync inside a block must follow a frame");
            return;
          end
          frame_resync[frames_used - 1] = 1;
        end

        K_DONE: begin
          if (any_pending) begin
            reader_fail("frame directive without its frame");
            return;
          end
          if (item_frames[item] < 2 || !frame_last[frames_used - 1]) begin
            reader_fail("extent block must end with a DATA frame that has the last flag");
            return;
          end
          for (int f = item_frame[item] + 1; f < frames_used - 1; f++)
            if (frame_last[f]) begin
              reader_fail("last flag on a DATA frame before the end of the block");
              return;
            end
          descriptor = word_store[frame_first[item_frame[item]] + 1];
          if ((descriptor & ~64'hffff_0100_0000_0000 & ~64'h0000_001f_ffff_ffff) != 0) begin
            reader_fail("reserved bit set in OPEN word 1");
            return;
          end
          sectors = int'(descriptor[36:32]);
          compressed = int'(descriptor[31:0]);
          if (sectors != frame_count[item_frame[item]] - 2) begin
            reader_fail("OPEN sector count differs from its protection fields");
            return;
          end
          words = 0;
          for (int f = item_frame[item] + 1; f < frames_used; f++) words += frame_count[f];
          if (descriptor[31:0] == 0 || descriptor[31:0] > MAX_COMPRESSED || words != (compressed + 7) / 8) begin
            reader_fail("DATA words do not carry exactly the compressed length");
            return;
          end
          return;
        end

        default: begin
          reader_fail($sformatf("%s inside an extent block", token[0]));
          return;
        end
      endcase
    end
  endtask

  // one stimulus file, appended to the store; every item goes into the order
  task automatic load(input string path, input string name);
    int kind;
    int count;
    int item;
    int frame;
    int first_item;

    first_item = items_used;
    open_case_file(path);
    if (!load_failed) begin
      expect_line(kind);
      if (!load_failed && kind != K_CASE) reader_fail("file does not start with a case line");
    end
    if (!load_failed) begin
      loaded_long = token[2] == "long";
      if (token[1] != name) reader_fail($sformatf("case line names %s", token[1]));
    end

    file_finished = 0;
    while (!load_failed && !file_finished) begin
      expect_line(kind);
      if (load_failed) break;
      case (kind)
        K_FINISH: file_finished = 1;
        K_SYNC: item = new_item(ITEM_SYNC, 0);
        K_RESYNC: item = new_item(ITEM_RESYNC, 0);
        K_STRAY: begin
          item = new_item(ITEM_STRAY, int'(hex_value(token[1])));
          count = decimal_value(token[2]);
          frame = new_frame(0, 0);
          if (!load_failed) begin
            frame_count[frame] = count;
            item_frames[item] = 1;
            read_words(count);
          end
        end
        K_EXTENT: read_extent(int'(hex_value(token[1])));
        K_TABLE: begin
          item = new_item(ITEM_TABLE, int'(hex_value(token[2])));
          item_frame[item] = int'(hex_value(token[1]));
        end
        K_TABLE_INJECT: begin
          count = token[1] == "single" ? 1 : 2;
          expect_line(kind);
          if (!load_failed && kind != K_TABLE) reader_fail("table_inject must stand directly before a table line");
          if (!load_failed) begin
            item = new_item(ITEM_TABLE, int'(hex_value(token[2])));
            item_frame[item] = int'(hex_value(token[1]));
            item_frames[item] = count;
          end
        end
        default: reader_fail($sformatf("%s outside an extent block", token[0]));
      endcase
    end
    close_case_file();

    for (int i = first_item; i < items_used && !load_failed; i++) begin
      order[order_length] = i;
      order_length++;
    end
  endtask

  // replaces the order, for scenarios that pick items from several files
  function automatic void clear_order();
    order_length = 0;
  endfunction

  function automatic void add_sync();
    add_to_order(new_item(ITEM_SYNC, 0));
  endfunction

  function automatic void add_to_order(input int item);
    order[order_length] = item;
    order_length++;
  endfunction

  // volume number of an extent item, from OPEN word 1
  function automatic int volume_of(input int item);
    logic [63:0] descriptor;
    descriptor = word_store[frame_first[item_frame[item]] + 1];
    return int'(descriptor[63:48]);
  endfunction

  // the stored flag of OPEN word 1 on every extent item
  function automatic bit all_stored();
    logic [63:0] descriptor;
    for (int i = 0; i < items_used; i++)
      if (item_kind[i] == ITEM_EXTENT) begin
        descriptor = word_store[frame_first[item_frame[i]] + 1];
        if (!descriptor[40]) return 0;
      end
    return 1;
  endfunction

  function automatic int item_of_tag(input int tag, input int first);
    for (int i = first; i < items_used; i++)
      if (item_kind[i] == ITEM_EXTENT && item_tag[i] == tag) return i;
    return -1;
  endfunction

  // policy state
  bit          announced = 0;
  bit          waiting = 1;
  bit          epoch_pending = 0;
  bit          resync_next = 0;
  bit          fault_resync = 0;
  bit          transmit_fault = 0;
  bit          link_locked = 0;
  logic [7:0]  epoch = '0;
  logic [7:0]  sequence_number = '0;
  int          extent_credits = 0;
  int          position = 0;
  bit          restart_ack_due = 0;
  int          restart_statuses = 0;
  int          restart_acks_sent = 0;

  int          open_tag [EXTENT_SLOTS];
  int          open_item [EXTENT_SLOTS];
  int          open_next [EXTENT_SLOTS];
  int          open_credit [EXTENT_SLOTS];
  bit          open_valid [EXTENT_SLOTS];
  int          open_count = 0;
  int          rotation [EXTENT_SLOTS];
  int          rotation_length = 0;

  // granted frames in the order in which their CREDIT entries arrived, one entry a frame
  int          grant_slot [$];
  int          grant_tag [$];

  int          opened_blocks = 0;
  int          abandoned_blocks = 0;
  int          announces = 0;

  // table writes go over QSPI, so the testbench makes them and the ASIC waits at the item
  int          table_request = -1;
  bit          table_done [MAX_ITEMS];

  // a scenario may stop the ASIC at each sync until it grants a permit; -1 lets every sync pass
  int          sync_permits = -1;
  bit          at_gate = 0;
  int          gates_passed = 0;
  realtime     gate_time = 0;

  // scenario controls
  bit          hold = 0;
  bit          deaf = 0;
  bit          stale_pending = 0;
  int          stale_tag = 0;
  int          stale_first = 0;
  int          stale_sent = 0;
  int          extra_idle_max = 3;
  bit          trace = 0;
  int          withheld_tag = -1;
  logic [7:0]  stale_epoch = '0;
  logic [7:0]  stale_sequence = '0;
  bit          stale_numbered = 0;
  // the next stale OPEN starts at the next word, even while the link trains
  bit          stale_at_once = 0;
  bit          corrupt_next = 0;
  realtime     open_sent_time [65536];

  // frames that a scenario sends back to back with the fewest idle words, ahead of the policy and through
  // a hold. A tag of 0 or more sends the next frame of that open extent. Otherwise the header goes out as
  // given, with the payload words added by burst_word since the frame before.
  int          burst_tag [$];
  logic [63:0] burst_header [$];
  int          burst_first [$];
  int          burst_words_from = -1;

  // transmit events that arrive while the ASIC is blind are kept and handled in order when it sees
  // again, as if they had been delayed on the way
  bit          blind = 0;
  int          late_kind [$];
  logic [7:0]  late_epoch [$];
  bit          late_lock [$];
  bit          late_announce [$];
  bit          late_restart [$];

  // a well-formed stored one-sector OPEN, sent in whatever epoch the ASIC holds
  function automatic void request_stale_open(input int tag);
    stale_first = words_used;
    word_store[words_used] = 64'h0000_0000_0000_1000;
    word_store[words_used + 1] = {16'd0, 7'd0, 1'b1, 3'd0, 5'd1, 32'd4096};
    word_store[words_used + 2] = 64'h0000_ffff_0000_1000;
    words_used += 3;
    stale_tag = tag;
    stale_numbered = 0;
    stale_pending = 1;
  endfunction

  // the same OPEN with the epoch and sequence number given, for frames that must look current
  function automatic void request_open_as(input int tag, input logic [7:0] header_epoch, input logic [7:0] header_sequence);
    request_stale_open(tag);
    stale_epoch = header_epoch;
    stale_sequence = header_sequence;
    stale_numbered = 1;
  endfunction

  function automatic void burst_extent_frame(input int tag);
    burst_tag.push_back(tag);
    burst_header.push_back('0);
    burst_first.push_back(0);
  endfunction

  function automatic void burst_word(input logic [63:0] word);
    if (burst_words_from < 0) burst_words_from = words_used;
    word_store[words_used] = word;
    words_used++;
  endfunction

  function automatic void burst_frame(input logic [63:0] header);
    burst_tag.push_back(-1);
    burst_header.push_back(header);
    burst_first.push_back(burst_words_from < 0 ? words_used : burst_words_from);
    burst_words_from = -1;
  endfunction

  function automatic bit finished();
    return position == order_length && open_count == 0 && !waiting && !resync_next && !fault_resync && !restart_ack_due
           && !blind && table_request < 0;
  endfunction

  function automatic void describe();
    $display("tb: asic item %0d of %0d, %0d extent credits, waiting %0d, epoch %0d pending %0d, sequence %0d, locked %0d",
             position, order_length, extent_credits, waiting, epoch, epoch_pending, sequence_number, link_locked);
    for (int s = 0; s < EXTENT_SLOTS; s++)
      if (open_valid[s])
        $display("tb: asic open %04h, frame %0d of %0d next, %0d data credits", open_tag[s][15:0], open_next[s],
                 item_frames[open_item[s]], open_credit[s]);
  endfunction

  function automatic int slot_of_tag(input int tag);
    for (int s = 0; s < EXTENT_SLOTS; s++)
      if (open_valid[s] && open_tag[s] == tag) return s;
    return -1;
  endfunction

  function automatic void remove_from_rotation(input int slot);
    int kept;
    kept = 0;
    for (int i = 0; i < rotation_length; i++)
      if (rotation[i] != slot) begin
        rotation[kept] = rotation[i];
        kept++;
      end
    rotation_length = kept;
  endfunction

  function automatic void abandon_all();
    for (int s = 0; s < EXTENT_SLOTS; s++)
      if (open_valid[s]) begin
        open_valid[s] = 0;
        abandoned_blocks++;
      end
    open_count = 0;
    rotation_length = 0;
    grant_slot.delete();
    grant_tag.delete();
  endfunction

  // events from the transmit monitor
  function automatic void link_status(input logic [7:0] status_epoch, input bit lock, input bit announce,
                                      input bit restart);
    link_locked = lock;
    if (blind) begin
      late_kind.push_back(1);
      late_epoch.push_back(status_epoch);
      late_lock.push_back(lock);
      late_announce.push_back(announce);
      late_restart.push_back(restart);
      return;
    end
    handle_status(status_epoch, lock, announce, restart);
  endfunction

  // a restart status takes no epoch; it is answered by an acknowledging RESYNC, and the ASIC sends
  // nothing else until the announce
  function automatic void handle_status(input logic [7:0] status_epoch, input bit lock, input bit announce, input bit restart);
    link_locked = lock;
    if (restart && !announce) begin
      restart_statuses++;
      restart_ack_due = 1;
      waiting = 1;
      resync_next = 0;
      fault_resync = 0;
      return;
    end
    if (!announce) return;
    restart_ack_due = 0;
    abandon_all();
    announced = 1;
    announces++;
    epoch = status_epoch;
    sequence_number = '0;
    extent_credits = EXTENT_SLOTS;
    waiting = 0;
    epoch_pending = 0;
    transmit_fault = 0;
    fault_resync = 0;
  endfunction

  function automatic void credit(input int tag, input int frames);
    int slot;
    slot = slot_of_tag(tag);
    if (slot >= 0) begin
      open_credit[slot] += frames;
      for (int i = 0; i < frames; i++) begin
        grant_slot.push_back(slot);
        grant_tag.push_back(tag);
      end
    end
  endfunction

  function automatic void extent_end(input int tag, input logic [7:0] status, input logic [7:0] detail);
    int slot;
    slot = slot_of_tag(tag);
    if (slot >= 0) begin
      open_valid[slot] = 0;
      open_count--;
      remove_from_rotation(slot);
      extent_credits++;
    end
    if (status == END_ABORT && detail == DET_EPOCH) epoch_pending = 1;
  endfunction

  // a transmit frame with a bad CRC or an unexpected sequence number
  function automatic void transmit_error();
    if (blind) begin
      late_kind.push_back(0);
      late_epoch.push_back('0);
      late_lock.push_back(0);
      late_announce.push_back(0);
      late_restart.push_back(0);
      return;
    end
    if (restart_sequence()) return;
    handle_transmit_error();
  endfunction

  function automatic void handle_transmit_error();
    if (!announced || deaf || transmit_fault) return;
    transmit_fault = 1;
    fault_resync = 1;
    abandon_all();
  endfunction

  // a good LINK_STATUS with the restart flag may carry any sequence number
  function automatic bit restart_sequence();
    logic [31:0] crc;
    if (tb_top.monitor.frame_length != 3 || tb_top.monitor.frame_word[0][63:60] != TX_LINK_STATUS
        || !tb_top.monitor.frame_word[1][10])
      return 0;
    crc = crc32_next64(crc32_next64(CRC32_INIT, tb_top.monitor.frame_word[0]), tb_top.monitor.frame_word[1]);
    return tb_top.monitor.frame_word[2] == {32'd0, crc ^ CRC32_XOR};
  endfunction

  function automatic void see_again();
    blind = 0;
    while (late_kind.size() != 0) begin
      if (late_kind[0] == 1) handle_status(late_epoch[0], link_locked, late_announce[0], late_restart[0]);
      else handle_transmit_error();
      void'(late_kind.pop_front());
      void'(late_epoch.pop_front());
      void'(late_lock.pop_front());
      void'(late_announce.pop_front());
      void'(late_restart.pop_front());
    end
  endfunction

  // frame selection
  localparam int PICK_NONE = 0;
  localparam int PICK_FRAME = 1;
  localparam int PICK_RESYNC = 2;
  localparam int PICK_STALE = 3;
  localparam int PICK_ACK = 4;
  localparam int PICK_BURST = 5;

  int          pick_kind;
  int          pick_frame;
  int          pick_tag;
  bit          pick_gap;
  int          pick_block;
  logic [63:0] pick_header;
  int          pick_first;

  function automatic void pick_resync();
    resync_next = 0;
    fault_resync = 0;
    waiting = 1;
    epoch_pending = 1;
    pick_kind = PICK_RESYNC;
  endfunction

  function automatic void take_frame(input int slot, input int frame);
    open_next[slot]++;
    open_credit[slot]--;
    resync_next = frame_resync[frame];
    pick_kind = PICK_FRAME;
    pick_frame = frame;
    pick_tag = open_tag[slot];
    pick_gap = frame_gap[frame];
  endfunction

  function automatic void pick();
    int item;
    int slot;
    int frame;
    bit blocked;

    pick_kind = PICK_NONE;
    pick_gap = 0;
    pick_block = -1;

    if (burst_tag.size() != 0) begin
      slot = burst_tag[0] >= 0 ? slot_of_tag(burst_tag[0]) : -1;
      if (burst_tag[0] < 0) begin
        pick_kind = PICK_BURST;
        pick_header = burst_header[0];
        pick_first = burst_first[0];
      end else if (slot >= 0 && open_next[slot] < item_frames[open_item[slot]]) begin
        take_frame(slot, item_frame[open_item[slot]] + open_next[slot]);
      end else begin
        tb_top.error($sformatf("burst frame for %04h, which has no frame left to send", burst_tag[0]));
      end
      void'(burst_tag.pop_front());
      void'(burst_header.pop_front());
      void'(burst_first.pop_front());
      return;
    end
    if (stale_pending) begin
      stale_pending = 0;
      pick_kind = PICK_STALE;
      pick_tag = stale_tag;
      return;
    end
    if (restart_ack_due) begin
      if (link_locked && !hold) begin
        restart_ack_due = 0;
        waiting = 1;
        pick_kind = PICK_ACK;
      end
      return;
    end
    if (!announced || !link_locked || hold) return;
    if (resync_next || fault_resync) begin
      pick_resync();
      return;
    end
    if (waiting) return;

    blocked = 0;
    while (position < order_length && !blocked) begin
      item = order[position];
      case (item_kind[item])
        ITEM_SYNC:
          if (open_count != 0 || epoch_pending) blocked = 1;
          else if (sync_permits == 0) begin
            at_gate = 1;
            blocked = 1;
          end else begin
            position++;
            if (sync_permits > 0) begin
              sync_permits--;
              gates_passed++;
              gate_time = $realtime;
            end
            at_gate = 0;
          end

        ITEM_TABLE:
          if (table_done[item]) position++;
          else begin
            if (table_request < 0) table_request = item;
            blocked = 1;
          end

        ITEM_RESYNC: begin
          position++;
          pick_resync();
          return;
        end

        ITEM_STRAY: begin
          position++;
          pick_kind = PICK_FRAME;
          pick_frame = item_frame[item];
          pick_tag = item_tag[item];
          return;
        end

        default:
          if (extent_credits > 0 && slot_of_tag(item_tag[item]) < 0) begin
            position++;
            extent_credits--;
            slot = 0;
            while (open_valid[slot]) slot++;
            open_valid[slot] = 1;
            open_tag[slot] = item_tag[item];
            open_item[slot] = item;
            open_next[slot] = 1;
            open_credit[slot] = 0;
            open_count++;
            rotation[rotation_length] = slot;
            rotation_length++;
            opened_blocks++;
            frame = item_frame[item];
            resync_next = frame_resync[frame];
            pick_kind = PICK_FRAME;
            pick_frame = frame;
            pick_tag = item_tag[item];
            pick_gap = frame_gap[frame];
            pick_block = item_block[item];
            return;
          end else begin
            blocked = 1;
          end
      endcase
    end

    // A granted frame leaves in the order of its grant, so that a lane that the dispatcher grants first
    // gets its data first. Frames sent without a credit and grants passed over go by the rotation below.
    for (int i = 0; i < grant_slot.size(); i++) begin
      slot = grant_slot[i];
      if (!open_valid[slot] || open_tag[slot] != grant_tag[i] || open_credit[slot] <= 0
          || open_next[slot] == item_frames[open_item[slot]]) begin
        grant_slot.delete(i);
        grant_tag.delete(i);
        i--;
        continue;
      end
      frame = item_frame[open_item[slot]] + open_next[slot];
      if (frame_last[frame] && open_tag[slot] == withheld_tag) continue;
      grant_slot.delete(i);
      grant_tag.delete(i);
      take_frame(slot, frame);
      return;
    end

    for (int turn = 0; turn < rotation_length; turn++) begin
      slot = rotation[0];
      for (int i = 0; i + 1 < rotation_length; i++) rotation[i] = rotation[i + 1];
      rotation[rotation_length - 1] = slot;
      item = open_item[slot];
      if (open_next[slot] == item_frames[item]) continue;
      frame = item_frame[item] + open_next[slot];
      if (open_credit[slot] <= 0 && !frame_nocredit[frame]) continue;
      if (frame_last[frame] && open_tag[slot] == withheld_tag) continue;
      take_frame(slot, frame);
      return;
    end
  endfunction

  // frame building
  logic [31:0] link [MAX_LINK_WORDS];
  int          link_length = 0;
  int          link_position = 0;
  bit          in_frame = 0;
  int          frame_words_now = 0;
  bit          frame_is_data = 0;
  int          frames_sent = 0;
  int          resyncs_sent = 0;
  // link use of the OPEN and DATA frames, counted from the first of them, so that the RESYNC and
  // the table writes ahead of the traffic stay out of the rate figures
  int          extent_frames = 0;
  longint      extent_link_words = 0;
  longint      payload_bytes = 0;
  realtime     first_frame_time = 0;
  realtime     last_frame_end = 0;

  function automatic void build(input logic [3:0] kind, input int tag, input logic [15:0] special,
                                input int first, input int count, input bit numbered,
                                input int flips_first, input int flips_count);
    logic [63:0] header;
    if (kind == RX_RESYNC) header = {RX_RESYNC, 44'd0, special};
    else header = {kind, sequence_number, epoch, 12'(count), 16'(tag), special};
    if (numbered) sequence_number = sequence_number + 8'd1;
    build_frame(header, first, count, flips_first, flips_count);
  endfunction

  function automatic void build_frame(input logic [63:0] header, input int first, input int count,
                                      input int flips_first, input int flips_count);
    logic [63:0] word;
    logic [31:0] crc;
    int k;
    crc = CRC32_INIT;
    word = header;
    k = 0;
    for (int i = 0; i <= count + 1; i++) begin
      if (i == count + 1) word = {32'd0, crc ^ CRC32_XOR};
      else if (i > 0) word = word_store[first + i - 1];
      if (i <= count) crc = crc32_next64(crc, word);
      link[k] = word[31:0];
      link[k + 1] = word[63:32];
      k += 2;
    end
    for (int f = flips_first; f < flips_first + flips_count; f++)
      link[flip_word[f]][flip_bit[f]] = ~link[flip_word[f]][flip_bit[f]];
    link_length = k;
    link_position = 0;
    frame_words_now = count;
  endfunction

  function automatic bit start_frame();
    int frame;
    logic [7:0] epoch_held;
    logic [7:0] sequence_held;
    pick();
    case (pick_kind)
      PICK_NONE: return 0;
      PICK_RESYNC: begin
        build(RX_RESYNC, 0, 16'd0, 0, 0, 0, 0, 0);
        frame_is_data = 0;
        resyncs_sent++;
      end
      PICK_ACK: begin
        build(RX_RESYNC, 0, 16'd1, 0, 0, 0, 0, 0);
        frame_is_data = 0;
        resyncs_sent++;
        restart_acks_sent++;
      end
      PICK_STALE: begin
        if (stale_numbered) begin
          epoch_held = epoch;
          sequence_held = sequence_number;
          epoch = stale_epoch;
          sequence_number = stale_sequence;
        end
        build(RX_OPEN, pick_tag, 16'd0, stale_first, 3, 1, 0, 0);
        if (stale_numbered) begin
          epoch = epoch_held;
          sequence_number = sequence_held;
        end
        frame_is_data = 0;
        stale_sent++;
        stale_at_once = 0;
      end
      PICK_BURST: begin
        build_frame(pick_header, pick_first, int'(pick_header[43:32]), 0, 0);
        frame_is_data = pick_header[63:60] == RX_DATA;
        if (pick_header[63:60] == RX_RESYNC) begin
          resyncs_sent++;
          waiting = 1;
          epoch_pending = 1;
        end
        if (trace)
          $display("tb: trace %0.3f us asic sends burst frame type %0d tag %04h sequence %0d epoch %0d words %0d",
                   $realtime / 1000.0, pick_header[63:60], pick_header[31:16], pick_header[59:52], pick_header[51:44],
                   frame_words_now);
      end
      default: begin
        frame = pick_frame;
        if (pick_gap) sequence_number = sequence_number + 8'd1;
        if (pick_block >= 0) tb_top.monitor.opened(pick_block, epoch);
        if (frame_open[frame]) open_sent_time[pick_tag] = $realtime;
        if (pick_block >= 0 && block_injection_count[pick_block] != 0) tb_top.note_injection(pick_block);
        build(frame_open[frame] ? RX_OPEN : RX_DATA, pick_tag, {15'd0, frame_last[frame]},
              frame_first[frame], frame_count[frame], 1, frame_flip_first[frame], frame_flip_count[frame]);
        if (corrupt_next) begin
          link[link_length - 2][0] = ~link[link_length - 2][0];
          corrupt_next = 0;
        end
        frame_is_data = !frame_open[frame];
      end
    endcase
    frames_sent++;
    if (pick_kind != PICK_RESYNC && pick_kind != PICK_ACK) begin
      if (extent_frames == 0) first_frame_time = $realtime;
      extent_frames++;
      extent_link_words += link_length;
    end
    if (frame_is_data) payload_bytes += 8 * frame_words_now;
    if (trace && pick_kind != PICK_BURST)
      $display("tb: trace %0.3f us asic sends %s tag %04h sequence %0d epoch %0d words %0d", $realtime / 1000.0,
               pick_kind == PICK_RESYNC ? "RESYNC" : pick_kind == PICK_ACK ? "RESYNC acknowledging the restart" :
               pick_kind == PICK_STALE ? "stale OPEN" :
               frame_open[pick_frame] ? "OPEN" : "DATA", pick_tag[15:0], sequence_number - 8'd1, epoch, frame_words_now);
    return 1;
  endfunction

  // forwarded clock and serializer
  // edges are placed on exact real times, so that the 1 ps rounding of each
  // delay never adds up to a frequency error
  real         rx_ppm = 150.0;
  real         drift_ppm = 40.0;
  real         drift_period = 150000.0;
  real         lane_skew [9] = '{0.00, 0.21, 0.43, 0.12, 0.57, 0.30, 0.65, 0.08, 0.45};
  real         next_edge;
  real         bit_time = 1000.0 / 600.0;
  bit          clock_stopped = 0;
  // the frame lane toggles every bit while this is set, a pattern that is neither level nor a training word
  bit          frame_lane_lost = 0;
  real         stop_until = 0.0;

  logic [8:0]  slot_bits = '0;
  logic [31:0] current_word = RX_IDLE_WORD;
  bit          current_frame = 0;
  bit          current_training = 0;
  int          idle_words = 0;
  int          idle_target = MIN_IDLE_WORDS;
  logic        clock = 1'b0;
  logic [8:0]  lanes_out = '0;

  // stopping mid-frame drops the rest of the frame
  task automatic stop_clock(input real duration);
    clock_stopped = 1;
    stop_until = $realtime + duration;
    wait (!clock_stopped);
  endtask

  function automatic void next_word();
    if (clock_stopped) begin
      in_frame = 0;
      current_word = RX_IDLE_WORD;
      current_frame = 0;
      idle_words = 0;
      return;
    end
    if (in_frame) begin
      current_word = link[link_position];
      current_frame = 1;
      link_position++;
      if (link_position == link_length) begin
        in_frame = 0;
        last_frame_end = $realtime + 4.0 * bit_time;
        idle_words = 0;
        idle_target = MIN_IDLE_WORDS
                      + (extra_idle_max > 0 && burst_tag.size() == 0 ? $urandom_range(extra_idle_max, 0) : 0);
      end
      return;
    end
    if ((idle_words >= idle_target || (stale_at_once && stale_pending)) && start_frame()) begin
      in_frame = 1;
      current_word = link[0];
      current_frame = 1;
      link_position = 1;
      return;
    end
    current_word = RX_IDLE_WORD;
    current_frame = 0;
    idle_words++;
  endfunction

  initial begin
    void'($value$plusargs("rx_ppm=%f", rx_ppm));
    void'($value$plusargs("drift_ppm=%f", drift_ppm));
    void'($value$plusargs("idle_extra=%d", extra_idle_max));
    trace = $test$plusargs("trace");
    next_edge = 20.0;
    #(next_edge);
    forever begin
      next_word();
      // until a LINK_STATUS reports lock, idle words are training words with 1, 1, 0, 0 on the frame
      // lane, and only idle words with the frame lane low count towards the gap before a frame
      current_training = !current_frame && !link_locked;
      if (current_training) idle_words = 0;
      for (int slot = 0; slot < 4; slot++) begin
        for (int lane = 0; lane < 8; lane++) slot_bits[lane] = current_word[4 * lane + slot];
        slot_bits[8] = frame_lane_lost ? slot[0] : current_frame || (current_training && slot < 2);
        bit_time = 1000.0 / 600.0 / (1.0 + 1.0e-6 * (rx_ppm + drift_ppm * $sin(6.283185307 * $realtime / drift_period)));
        next_edge = next_edge + bit_time / 2.0;
        #(next_edge - $realtime);
        if (!clock_stopped) clock = ~clock;
        next_edge = next_edge + bit_time / 2.0;
        #(next_edge - $realtime);
      end
      if (clock_stopped && $realtime >= stop_until) clock_stopped = 0;
    end
  end

  // each lane lags by its own skew, which the receive deskew must absorb
  for (genvar lane = 0; lane < 9; lane++) begin : g_skew
    always @(slot_bits[lane]) lanes_out[lane] <= #(lane_skew[lane]) slot_bits[lane];
  end

  assign rx_clk = clock;
  assign rx_data = lanes_out[7:0];
  assign rx_frame = lanes_out[8];

endmodule
