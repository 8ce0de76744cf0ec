`timescale 1ns/1ps
module tx_monitor
  import pi_pkg::*;
(
  input logic        tx_clk,
  input logic        tx_frame,
  input logic [15:0] tx_data
);

  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_SECTORS_LISTED = 65536;
  localparam int MAX_FRAME_WORDS = 1024;
  localparam int MAX_WINDOWS = 8;
  localparam int MAX_ANNOUNCES = 1024;

  localparam int MODE_EXACT = 0;
  localparam int MODE_PREFIX = 1;
  localparam int MODE_ABSENT = 2;

  // expected records
  int          block_tag [MAX_BLOCKS];
  int          block_mode [MAX_BLOCKS];
  int          block_sector_first [MAX_BLOCKS];
  int          block_sector_count [MAX_BLOCKS];
  logic [7:0]  block_status [MAX_BLOCKS];
  logic [7:0]  block_detail [MAX_BLOCKS];
  int          block_delivered [MAX_BLOCKS];
  // sectors that a scenario expects to be lost at read-out, one bit an index
  logic [15:0] block_lost [MAX_BLOCKS];
  int          blocks_used = 0;

  logic [7:0]  sector_status [MAX_SECTORS_LISTED];
  logic [63:0] sector_field [MAX_SECTORS_LISTED];
  logic [15:0] sector_guard [MAX_SECTORS_LISTED];
  logic [31:0] sector_crc [MAX_SECTORS_LISTED];
  int          sectors_used = 0;

  // counts that the reference model gives for a case with a volume table, summed over the files loaded
  bit          counts_given = 0;
  int          counts_missing = 0;
  int          expected_mismatches = 0;
  int          expected_unchecked = 0;
  int          expected_table_errors = 0;

  `include "reader.svh"

  function automatic bit shape(input int kind);
    case (kind)
      K_CASE:       return tokens == 2 && is_name(token[1]);
      K_EXTENT:     return tokens == 3 && is_hex(token[1], 4) && (token[2] == "exact" || token[2] == "prefix" || token[2] == "absent");
      K_SECTOR:     return tokens == 6 && is_decimal(token[1]) && is_hex(token[2], 2) && is_hex(token[3], 16)
                           && is_hex(token[4], 4) && is_hex(token[5], 8);
      K_EXTENT_END: return tokens == 4 && is_hex(token[1], 2) && is_hex(token[2], 2) && is_decimal(token[3]);
      K_COUNTERS:   return tokens == 4 && is_decimal(token[1]) && is_decimal(token[2]) && is_decimal(token[3]);
      K_FINISH:     return tokens == 1;
      default:      return 0;
    endcase
  endfunction

  task automatic load(input string path, input string name);
    int kind;
    int block;

    open_case_file(path);
    if (!load_failed) begin
      expect_line(kind);
      if (!load_failed && kind != K_CASE) reader_fail("file does not start with a case line");
    end
    if (!load_failed && token[1] != name) reader_fail($sformatf("case line names %s", token[1]));
    if (!load_failed) expect_line(kind);

    while (!load_failed && kind != K_FINISH && kind != K_COUNTERS) begin
      if (kind != K_EXTENT) begin
        reader_fail($sformatf("%s outside an extent block", token[0]));
        break;
      end
      if (blocks_used == MAX_BLOCKS) begin
        reader_fail("too many extent blocks for the testbench store");
        break;
      end
      block = blocks_used;
      blocks_used++;
      block_tag[block] = int'(hex_value(token[1]));
      block_mode[block] = token[2] == "exact" ? MODE_EXACT : token[2] == "prefix" ? MODE_PREFIX : MODE_ABSENT;
      block_sector_first[block] = sectors_used;
      block_sector_count[block] = 0;
      block_status[block] = '0;
      block_detail[block] = '0;
      block_delivered[block] = 0;
      block_lost[block] = '0;
      expect_line(kind);
      if (load_failed || block_mode[block] == MODE_ABSENT) continue;

      while (!load_failed && kind == K_SECTOR) begin
        if (decimal_value(token[1]) != block_sector_count[block]) begin
          reader_fail("sector records out of index order");
          break;
        end
        if (sectors_used == MAX_SECTORS_LISTED) begin
          reader_fail("too many sector records for the testbench store");
          break;
        end
        sector_status[sectors_used] = 8'(hex_value(token[2]));
        sector_field[sectors_used] = 64'(hex_value(token[3]));
        sector_guard[sectors_used] = 16'(hex_value(token[4]));
        sector_crc[sectors_used] = 32'(hex_value(token[5]));
        sectors_used++;
        block_sector_count[block]++;
        expect_line(kind);
      end
      if (load_failed) break;
      if (kind != K_EXTENT_END) begin
        reader_fail("extent block without its extent_end line");
        break;
      end
      block_status[block] = 8'(hex_value(token[1]));
      block_detail[block] = 8'(hex_value(token[2]));
      block_delivered[block] = decimal_value(token[3]);
      if (block_delivered[block] != block_sector_count[block]) begin
        reader_fail("delivered count differs from the number of sector records");
        break;
      end
      expect_line(kind);
    end
    if (!load_failed && kind == K_COUNTERS) begin
      counts_given = 1;
      expected_mismatches += decimal_value(token[1]);
      expected_unchecked += decimal_value(token[2]);
      expected_table_errors += decimal_value(token[3]);
      expect_line(kind);
      if (!load_failed && kind != K_FINISH) reader_fail("counters must be the last line before finish");
    end else if (!load_failed) begin
      counts_missing++;
    end
    close_case_file();
  endtask

  // checker state, one entry for every opening of a block
  bit          block_used [MAX_BLOCKS];
  bit          block_opened [MAX_BLOCKS];
  bit          block_ended [MAX_BLOCKS];
  bit          block_abandoned [MAX_BLOCKS];
  logic [7:0]  block_epoch [MAX_BLOCKS];
  realtime     block_open_time [MAX_BLOCKS];
  realtime     block_end_time [MAX_BLOCKS];
  logic [7:0]  block_end_status [MAX_BLOCKS];
  logic [7:0]  block_end_detail [MAX_BLOCKS];
  int          block_received [MAX_BLOCKS];
  logic [15:0] block_sent [MAX_BLOCKS];

  function automatic void error(input string message);
    tb_top.error(message);
  endfunction

  function automatic void opened(input int block, input logic [7:0] epoch);
    if (block >= blocks_used) begin
      error($sformatf("stimulus block %0d has no expected block", block));
      return;
    end
    block_opened[block] = 1;
    block_epoch[block] = epoch;
    block_open_time[block] = $realtime;
    block_received[block] = 0;
    block_sent[block] = '0;
  endfunction

  // index of the next SECTOR record, passing over the sectors expected to be lost
  function automatic int due_index(input int block);
    int seen;
    seen = 0;
    for (int index = 0; index < 16; index++)
      if (!block_lost[block][index]) begin
        if (seen == block_received[block]) return index;
        seen++;
      end
    return 16;
  endfunction

  function automatic int pending_block(input int tag);
    for (int b = 0; b < blocks_used; b++)
      if (block_opened[b] && !block_ended[b] && !block_abandoned[b] && block_tag[b] == tag) return b;
    return -1;
  endfunction

  // relaxed outcomes around a disruption: from its start until the announce after it
  realtime     window_start [MAX_WINDOWS];
  realtime     window_end [MAX_WINDOWS];
  bit          window_until_announce [MAX_WINDOWS];
  bit          window_abandon_all [MAX_WINDOWS];
  bit          window_link_errors [MAX_WINDOWS];
  bit          window_detail_epoch [MAX_WINDOWS];
  bit          window_detail_lane [MAX_WINDOWS];
  // a sector may carry status bit 3 that the model does not give, never the reverse
  bit          window_apptag_fail [MAX_WINDOWS];
  int          windows = 0;

  function automatic int open_window(input bit abandon_all, input bit link_errors,
                                     input bit detail_epoch, input bit detail_lane);
    int w;
    w = windows;
    windows++;
    window_start[w] = $realtime;
    window_end[w] = 1.0e30;
    window_until_announce[w] = 0;
    window_abandon_all[w] = abandon_all;
    window_link_errors[w] = link_errors;
    window_detail_epoch[w] = detail_epoch;
    window_detail_lane[w] = detail_lane;
    window_apptag_fail[w] = 0;
    return w;
  endfunction

  function automatic bit apptag_fail_allowed(input int block);
    for (int w = 0; w < windows; w++)
      if (window_apptag_fail[w] && in_window(block, w)) return 1;
    return 0;
  endfunction

  // the disruption is over; the window closes at the next announce, or now
  function automatic void end_window(input int w, input bit at_announce);
    if (at_announce) window_until_announce[w] = 1;
    else window_end[w] = $realtime;
  endfunction

  function automatic bit in_window(input int block, input int w);
    return block_open_time[block] < window_end[w] && $realtime >= window_start[w];
  endfunction

  function automatic bit abort_allowed(input int block, input logic [7:0] detail);
    for (int w = 0; w < windows; w++)
      if (in_window(block, w) && ((detail == DET_EPOCH && window_detail_epoch[w]) || (detail == DET_LANE_RESET && window_detail_lane[w])))
        return 1;
    return 0;
  endfunction

  // an OPEN sent after the disruption began may have been lost with the link
  function automatic bit abandon_allowed(input int block);
    for (int w = 0; w < windows; w++)
      if (in_window(block, w) && (window_abandon_all[w] || block_open_time[block] >= window_start[w])) return 1;
    return 0;
  endfunction

  function automatic bit link_errors_allowed();
    for (int w = 0; w < windows; w++)
      if (window_link_errors[w] && $realtime >= window_start[w] && $realtime <= window_end[w] + 2000.0) return 1;
    return 0;
  endfunction

  // link statistics
  int          frames = 0;
  int          sector_frames = 0;
  int          failed_sectors = 0;
  int          apptag_sectors = 0;
  int          apptag_extra_failures = 0;
  int          extent_end_frames = 0;
  int          error_ends = 0;
  int          credit_frames = 0;
  int          credit_grants = 0;
  int          status_frames = 0;
  int          crc_errors = 0;
  int          sequence_gaps = 0;
  int          alignment_losses = 0;
  int          dropped_on_purpose = 0;
  int          drop_credit = 0;
  realtime     first_sector_start = 0;
  realtime     last_sector_end = 0;
  longint      sector_bytes = 0;

  // transmit link use from the first SECTOR frame, each frame with its two idle words, kept as they
  // stood at the last SECTOR so that they cover the span of the output rate
  longint      link_words = 0;
  int          link_frames [5] = '{0, 0, 0, 0, 0};
  longint      rate_link_words = 0;
  int          rate_link_frames [5] = '{0, 0, 0, 0, 0};

  int          announce_count = 0;
  bit          announce_restart [MAX_ANNOUNCES];
  bit          announced_since_reset = 0;
  logic [7:0]  last_announced = '0;

  // after a lost frame the monitor cannot know which announce the merger sent last
  bit          epoch_unknown = 0;

  function automatic void hard_reset_seen();
    announced_since_reset = 0;
  endfunction

  // records
  logic [63:0] frame_word [MAX_FRAME_WORDS];
  int          frame_length = 0;
  realtime     frame_start = 0;

  function automatic string mode_text(input int mode);
    if (mode == MODE_EXACT) return "exact";
    if (mode == MODE_PREFIX) return "prefix";
    return "absent";
  endfunction

  function automatic string tag_text(input int tag);
    return $sformatf("%04h", tag[15:0]);
  endfunction

  function automatic void sector_record(input logic [63:0] header);
    int tag;
    int block;
    int index;
    int listed;
    logic [31:0] crc;
    logic [63:0] status_word;

    tag = int'(header[31:16]);
    index = int'(header[3:0]);
    block = pending_block(tag);
    if (header[43:32] != 12'd514 || frame_length != 516) begin
      error($sformatf("SECTOR of %s with %0d words and count %0d", tag_text(tag), frame_length, header[43:32]));
      return;
    end
    if (sector_frames == 0) first_sector_start = frame_start;
    last_sector_end = $realtime;
    rate_link_words = link_words;
    for (int kind = 0; kind < 5; kind++) rate_link_frames[kind] = link_frames[kind];
    sector_bytes += SECTOR_BYTES;
    sector_frames++;
    if (frame_word[SECTOR_WORDS + 2][7:0] != 0) failed_sectors++;
    if (frame_word[SECTOR_WORDS + 2][3]) apptag_sectors++;
    if (header[15:4] != 0) error($sformatf("SECTOR of %s with type field %h", tag_text(tag), header[15:0]));
    if (block < 0) begin
      error($sformatf("SECTOR %0d of %s, which has no open extent", index, tag_text(tag)));
      return;
    end
    if (block_mode[block] == MODE_ABSENT) begin
      error($sformatf("SECTOR %0d of %s, whose OPEN was lost", index, tag_text(tag)));
      return;
    end
    if (header[51:44] != block_epoch[block])
      error($sformatf("SECTOR %0d of %s in epoch %0d, opened in %0d", index, tag_text(tag), header[51:44], block_epoch[block]));
    if (index != due_index(block)) begin
      error($sformatf("SECTOR %0d of %s where sector %0d was due", index, tag_text(tag), due_index(block)));
      return;
    end
    if (index >= block_sector_count[block]) begin
      error($sformatf("SECTOR %0d of %s beyond the %0d listed", index, tag_text(tag), block_sector_count[block]));
      return;
    end

    listed = block_sector_first[block] + index;
    crc = CRC32_INIT;
    for (int w = 1; w <= SECTOR_WORDS; w++) crc = crc32_next64(crc, frame_word[w]);
    crc = crc ^ CRC32_XOR;
    status_word = {32'd0, sector_guard[listed], 8'd0, sector_status[listed]};
    if (crc != sector_crc[listed])
      error($sformatf("SECTOR %0d of %s data crc %h, expected %h", index, tag_text(tag), crc, sector_crc[listed]));
    if (frame_word[SECTOR_WORDS + 1] != sector_field[listed])
      error($sformatf("SECTOR %0d of %s field %h, expected %h", index, tag_text(tag), frame_word[SECTOR_WORDS + 1], sector_field[listed]));
    if (frame_word[SECTOR_WORDS + 2] != status_word) begin
      if (frame_word[SECTOR_WORDS + 2] == (status_word | 64'h8) && apptag_fail_allowed(block)) begin
        apptag_extra_failures++;
        $display("tb: SECTOR %0d of %s failed with status bit 3 in a disruption window", index, tag_text(tag));
      end else begin
        error($sformatf("SECTOR %0d of %s status word %h, expected %h", index, tag_text(tag), frame_word[SECTOR_WORDS + 2], status_word));
      end
    end
    block_received[block]++;
    block_sent[block][index] = 1'b1;
  endfunction

  function automatic void extent_end_record(input logic [63:0] header);
    int tag;
    int block;
    logic [7:0] status;
    logic [7:0] detail;
    int delivered;
    bit good;

    tag = int'(header[31:16]);
    block = pending_block(tag);
    status = frame_word[1][7:0];
    detail = frame_word[1][15:8];
    delivered = int'(frame_word[1][20:16]);
    extent_end_frames++;
    if (status != END_OK) error_ends++;
    if (header[43:32] != 12'd1 || frame_length != 3 || header[15:0] != 0) begin
      error($sformatf("EXTENT_END of %s with %0d words, count %0d, type field %h", tag_text(tag), frame_length, header[43:32], header[15:0]));
      return;
    end
    if (block < 0) begin
      error($sformatf("EXTENT_END of %s, which has no open extent", tag_text(tag)));
      tb_top.u_asic.extent_end(tag, status, detail);
      return;
    end
    block_ended[block] = 1;
    block_end_time[block] = $realtime;
    block_end_status[block] = status;
    block_end_detail[block] = detail;
    if (header[51:44] != block_epoch[block])
      error($sformatf("EXTENT_END of %s in epoch %0d, opened in %0d", tag_text(tag), header[51:44], block_epoch[block]));
    if (delivered != block_received[block])
      error($sformatf("EXTENT_END of %s says %0d delivered, %0d were sent", tag_text(tag), delivered, block_received[block]));

    // the lost flag and the mask of sectors sent are zero unless a sector was lost at read-out
    if (frame_word[1][21] != (block_lost[block] != 0))
      error($sformatf("EXTENT_END of %s has the sectors lost flag %0d, expected %0d", tag_text(tag), frame_word[1][21],
                      block_lost[block] != 0));
    if (frame_word[1][47:32] != (block_lost[block] != 0 ? block_sent[block] : 16'h0000))
      error($sformatf("EXTENT_END of %s has the sent mask %h, expected %h", tag_text(tag), frame_word[1][47:32],
                      block_lost[block] != 0 ? block_sent[block] : 16'h0000));

    case (block_mode[block])
      MODE_EXACT: good = status == block_status[block] && detail == block_detail[block]
                         && delivered == block_delivered[block];
      MODE_PREFIX: good = status == block_status[block] && detail == block_detail[block];
      default: good = 0;
    endcase
    if (!good && status == END_ABORT && abort_allowed(block, detail)) good = 1;
    if (!good)
      error($sformatf("EXTENT_END of %s status %0d detail %0d delivered %0d, expected %s %0d %0d %0d",
                      tag_text(tag), status, detail, delivered, mode_text(block_mode[block]),
                      block_status[block], block_detail[block], block_delivered[block]));
    tb_top.u_asic.extent_end(tag, status, detail);
  endfunction

  function automatic void abandon_pending();
    for (int b = 0; b < blocks_used; b++)
      if (block_opened[b] && !block_ended[b] && !block_abandoned[b]) begin
        block_abandoned[b] = 1;
        if (block_mode[b] != MODE_ABSENT && !abandon_allowed(b))
          error($sformatf("extent %s abandoned at an announce without its EXTENT_END", tag_text(block_tag[b])));
      end
  endfunction

  function automatic void link_status_record(input logic [63:0] header);
    logic [63:0] word;
    bit announce;
    bit restart;
    bit lock;
    word = frame_word[1];
    lock = word[8];
    announce = word[9];
    restart = word[10];
    status_frames++;
    if (header[43:32] != 12'd1 || frame_length != 3 || header[31:0] != 0) begin
      error($sformatf("LINK_STATUS with %0d words, count %0d, tag and type field %h", frame_length, header[43:32], header[31:0]));
      return;
    end
    if (header[51:44] != word[7:0]) error($sformatf("LINK_STATUS header epoch %0d, payload epoch %0d", header[51:44], word[7:0]));
    // a restart status follows a hard reset, which clears the epoch register
    if (restart && !announce) begin
      announced_since_reset = 0;
      epoch_unknown = 0;
    end
    if (!announce && announced_since_reset && !epoch_unknown && word[7:0] != last_announced)
      error($sformatf("periodic LINK_STATUS carries epoch %0d, last announced %0d", word[7:0], last_announced));
    if (announce) begin
      if (announce_count < MAX_ANNOUNCES) begin
        announce_restart[announce_count] = restart;
      end
      announce_count++;
      $display("tb: announce of epoch %0d, restart %0d, lock %0d at %0.3f us", word[7:0], restart, lock, $realtime / 1000.0);
      announced_since_reset = 1;
      epoch_unknown = 0;
      last_announced = word[7:0];
      abandon_pending();
      for (int w = 0; w < windows; w++)
        if (window_until_announce[w] && window_end[w] > 1.0e29) window_end[w] = $realtime;
    end
    tb_top.u_asic.link_status(word[7:0], lock, announce, restart);
  endfunction

  function automatic void credit_record(input logic [63:0] header);
    int count;
    count = int'(header[43:32]);
    credit_frames++;
    if (count < 1 || count > 4 || frame_length != count + 2 || header[31:0] != 0) begin
      error($sformatf("CREDIT with %0d words, count %0d, tag and type field %h", frame_length, count, header[31:0]));
      return;
    end
    for (int i = 1; i <= count; i++) begin
      credit_grants += int'(frame_word[i][7:0]);
      tb_top.u_asic.credit(int'(frame_word[i][31:16]), int'(frame_word[i][7:0]));
    end
  endfunction

  logic [7:0]  expected_sequence = '0;
  bit          sequence_known = 0;

  function automatic bit restart_status(input logic [63:0] header);
    return header[63:60] == TX_LINK_STATUS && frame_length == 3 && frame_word[1][10] && !frame_word[1][9];
  endfunction

  function automatic void frame_done();
    logic [31:0] crc;
    logic [63:0] header;
    frames++;
    if (frame_length < 2) begin
      error($sformatf("transmit frame of %0d words", frame_length));
      return;
    end
    header = frame_word[0];
    crc = CRC32_INIT;
    for (int w = 0; w < frame_length - 1; w++) crc = crc32_next64(crc, frame_word[w]);
    if (frame_word[frame_length - 1] != {32'd0, crc ^ CRC32_XOR}) begin
      crc_errors++;
      sequence_known = 0;
      epoch_unknown = 1;
      if (!link_errors_allowed()) error($sformatf("transmit frame of %0d words with a bad CRC", frame_length));
      tb_top.u_asic.transmit_error();
      return;
    end

    // a CREDIT discarded here looks to the ASIC like one with a bit error
    if (header[63:60] == TX_CREDIT && drop_credit != 0 && credit_frames + 1 == drop_credit) begin
      drop_credit = 0;
      credit_frames++;
      dropped_on_purpose++;
      sequence_known = 0;
      epoch_unknown = 1;
      $display("tb: CREDIT frame %0d discarded at %0.3f us", credit_frames, $realtime / 1000.0);
      tb_top.u_asic.transmit_error();
      return;
    end

    // the sequence restarts only with a hard reset, which the restart status tells
    if (restart_status(header)) sequence_known = 0;
    if (sequence_known && header[59:52] != expected_sequence) begin
      sequence_gaps++;
      epoch_unknown = 1;
      if (!link_errors_allowed())
        error($sformatf("transmit sequence %0d where %0d was due", header[59:52], expected_sequence));
      tb_top.u_asic.transmit_error();
    end
    expected_sequence = header[59:52] + 8'd1;
    sequence_known = 1;
    if (tb_top.u_asic.trace)
      $display("tb: trace %0.3f us monitor type %0d tag %04h sequence %0d epoch %0d words %0d first payload %h", $realtime / 1000.0,
               header[63:60], header[31:16], header[59:52], header[51:44], frame_length, frame_word[1]);

    if (sector_frames != 0 || header[63:60] == TX_SECTOR) begin
      link_words += frame_length + MIN_IDLE_WORDS;
      if (header[63:60] <= TX_LINK_STATUS) link_frames[header[63:60]]++;
    end

    case (header[63:60])
      TX_SECTOR: sector_record(header);
      TX_EXTENT_END: extent_end_record(header);
      TX_CREDIT: credit_record(header);
      TX_LINK_STATUS: link_status_record(header);
      default: error($sformatf("transmit frame of type %0d", header[63:60]));
    endcase
  endfunction

  // deserializer
  // the data lanes change with the forwarded clock, so each bit is sampled
  // halfway into its slot, and a word starts where every lane shows the idle
  // pattern 1, 1, 0, 0
  real         sample_delay = 0.8;
  logic [16:0] samples [4];
  bit          aligned = 0;
  int          slot = 0;
  int          idle_words = 0;
  bit          frame_ever = 0;
  bit          in_frame = 0;

  function automatic bit idle_samples();
    for (int lane = 0; lane < 16; lane++)
      if ({samples[3][lane], samples[2][lane], samples[1][lane], samples[0][lane]} != 4'b0011) return 0;
    return samples[0][16] == 0 && samples[1][16] == 0 && samples[2][16] == 0 && samples[3][16] == 0;
  endfunction

  function automatic void lose_alignment(input string why);
    alignment_losses++;
    if (!link_errors_allowed()) error($sformatf("transmit link %s", why));
    aligned = 0;
    if (in_frame) begin
      in_frame = 0;
      crc_errors++;
      sequence_known = 0;
      epoch_unknown = 1;
      tb_top.u_asic.transmit_error();
    end
  endfunction

  function automatic void word_done();
    logic [63:0] word;
    logic [3:0] frame_bits;
    for (int lane = 0; lane < 16; lane++)
      for (int t = 0; t < 4; t++) word[4 * lane + t] = samples[t][lane];
    for (int t = 0; t < 4; t++) frame_bits[t] = samples[t][16];

    if (frame_bits != 4'b0000 && frame_bits != 4'b1111) begin
      lose_alignment($sformatf("frame lane %b inside one word", frame_bits));
      return;
    end
    if (frame_bits == 4'b1111) begin
      if (!in_frame) begin
        if (frame_ever && idle_words < MIN_IDLE_WORDS && !link_errors_allowed())
          error($sformatf("%0d idle words between transmit frames", idle_words));
        in_frame = 1;
        frame_ever = 1;
        frame_length = 0;
        frame_start = $realtime;
      end
      if (frame_length < MAX_FRAME_WORDS) frame_word[frame_length] = word;
      frame_length++;
      if (frame_length == MAX_FRAME_WORDS) lose_alignment("frame longer than any transmit frame");
      return;
    end
    if (word != TX_IDLE_WORD) begin
      lose_alignment($sformatf("idle word %h", word));
      return;
    end
    if (in_frame) begin
      in_frame = 0;
      idle_words = 0;
      frame_done();
    end
    idle_words++;
  endfunction

  always @(tx_clk) begin
    #(sample_delay);
    samples[0] = samples[1];
    samples[1] = samples[2];
    samples[2] = samples[3];
    samples[3] = {tx_frame, tx_data};
    if (!aligned) begin
      if (idle_samples()) begin
        aligned = 1;
        slot = 0;
        idle_words = MIN_IDLE_WORDS;
      end
    end else begin
      slot++;
      if (slot == 4) begin
        slot = 0;
        word_done();
      end
    end
  end

  // end of case
  function automatic void final_check();
    int later;
    for (int w = 0; w < windows; w++) begin
      later = 0;
      for (int b = 0; b < blocks_used; b++)
        if (block_used[b] && block_opened[b] && block_open_time[b] >= window_end[w]) later++;
      if (later == 0) error($sformatf("no extent was opened after disruption %0d ended", w));
      else $display("tb: %0d extents opened after disruption %0d ended at %0.3f us", later, w, window_end[w] / 1000.0);
    end
    for (int b = 0; b < blocks_used; b++) begin
      if (!block_used[b]) continue;
      if (!block_opened[b]) error($sformatf("extent %s was never opened", tag_text(block_tag[b])));
      else if (!block_ended[b] && !block_abandoned[b])
        error($sformatf("extent %s has no EXTENT_END", tag_text(block_tag[b])));
    end
  endfunction

  function automatic void describe_unsettled();
    for (int b = 0; b < blocks_used; b++)
      if (block_used[b] && (!block_opened[b] || (!block_ended[b] && !block_abandoned[b])))
        $display("tb: extent %s (block %0d) opened %0d, no EXTENT_END", tag_text(block_tag[b]), b, block_opened[b]);
  endfunction

  function automatic bit all_settled();
    for (int b = 0; b < blocks_used; b++)
      if (block_used[b] && (!block_opened[b] || (!block_ended[b] && !block_abandoned[b]))) return 0;
    return 1;
  endfunction

endmodule
