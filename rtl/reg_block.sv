module reg_block
  import pi_pkg::LANES, pi_pkg::inject_t, pi_pkg::app_check_t;
  import reg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // qspi pins
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic [3:0]  qspi_io_oe,

  // soft resets
  output logic        soft_reset_rx,
  output logic        soft_reset_engine,
  output logic        soft_reset_core,

  // ecc injection
  output logic        inject_valid,
  output inject_t     inject_request,
  input  logic        inject_core_ready,
  input  logic        inject_engine_ready,

  // core counters
  output logic        core_request_valid,
  input  logic        core_request_ready,
  output logic        core_request_copy,
  output logic        core_request_clear,
  input  logic [32*CORE_COUNTERS-1:0] core_snapshot,
  input  logic        core_alert,

  // lane counters
  output logic        lane_request_valid [LANES],
  input  logic        lane_request_ready [LANES],
  output logic        lane_request_copy [LANES],
  output logic        lane_request_clear [LANES],
  input  logic [32*LANE_COUNTERS-1:0] lane_snapshot [LANES],
  input  logic        lane_alert [LANES],

  // core_clk side
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        log_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] log_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        log_ready,
  output logic        ev_log_lost,
  input  logic        locked,
  input  logic        clock_present,
  input  logic [7:0]  epoch,
  input  logic [7:0]  announced_epoch,

  // volume lookup, core_clk side
  input  logic        number_rst,
  input  logic        lookup_valid,
  input  logic [15:0] lookup_volume,
  input  logic [2:0]  lookup_lane,
  input  logic        lookup_slot,
  input  logic        lane_in_reset [LANES],
  input  logic        pll_b_lock,
  output logic        answer_valid,
  output logic [2:0]  answer_lane,
  output logic        answer_slot,
  output app_check_t  answer_check,
  output logic        ev_unchecked_open,
  output logic        ev_table_error,

  // status pins
  output logic        irq_n,
  output logic        fault
);

  localparam int SOURCES = LANES + 2;
  localparam int LOCAL = LANES + 1;

  // block reset
  // reset_request is held until the block reset is seen, because a request cleared by its own
  // reset would give the synchronizer a runt pulse
  /* verilator lint_off SYNCASYNCNET */
  logic block_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic reset_request;
  logic control_write;
  logic [31:0] write_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) reset_request <= 1'b0;
    else if (block_rst) reset_request <= 1'b0;
    else if (control_write && write_data[CONTROL_REG_RESET]) reset_request <= 1'b1;

  reset_sync u_block_reset (.clk(clk), .rst_in(rst || reset_request), .rst_out(block_rst));

  // qspi
  logic [15:0] address;
  logic        write_valid;
  logic        read_valid;
  logic [31:0] read_word;
  logic        read_done;
  logic        command_aborted;
  logic        command_unknown;

  qspi_slave #(.DUMMY_CLOCKS(DUMMY_CLOCKS)) u_qspi (
    .clk(clk), .rst(block_rst), .sampler_rst(rst),
    .sck(qspi_sck), .cs_n(qspi_cs_n), .io_in(qspi_io_in), .io_out(qspi_io_out), .io_oe(qspi_io_oe),
    .address(address), .write_valid(write_valid), .write_data(write_data),
    .read_valid(read_valid), .read_data(read_word), .read_done(read_done),
    .aborted(command_aborted), .unknown(command_unknown)
  );

  assign control_write = write_valid && address == ADDR_CONTROL;

  // link status from core_clk
  // the receive side is left out of the block reset, so LINK_STATUS stays valid through it
  logic        link_seen_down;
  logic        link_sample_ready;
  logic        link_valid;
  logic [18:0] link_word;
  logic        link_locked;
  logic        link_clock_present;
  logic [7:0]  link_epoch;
  logic [7:0]  link_announced;
  logic        link_down;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) link_seen_down <= 1'b0;
    else link_seen_down <= !link_sample_ready && (link_seen_down || !locked);

  // the link registers below take the sample straight from the crossing's source register
  cdc_handshake #(.WIDTH(19), .DESTINATION_REGISTER(1'b0)) u_link (
    .src_clk(core_clk), .src_rst(core_rst),
    .src_valid(1'b1), .src_ready(link_sample_ready),
    .src_data({link_seen_down || !locked, locked, clock_present, epoch, announced_epoch}),
    .dst_clk(clk), .dst_rst(rst),
    .dst_valid(link_valid), .dst_ready(1'b1), .dst_data(link_word)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      link_locked <= 1'b0;
      link_clock_present <= 1'b0;
      link_epoch <= '0;
      link_announced <= '0;
    end else if (link_valid) begin
      {link_locked, link_clock_present, link_epoch, link_announced} <= link_word[17:0];
    end

  assign link_down = link_valid && link_word[18];

  // error log crossing
  // parity is added before the crossing so that it covers both memories, and takes the place of
  // type bit 3
  /* verilator lint_off SYNCASYNCNET */
  logic        log_core_rst;
  logic        log_reg_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic        crossing_valid;
  logic [35:0] crossing_entry;
  logic [35:0] log_protected;

  reset_sync u_log_core_reset (.clk(core_clk), .rst_in(core_rst || block_rst), .rst_out(log_core_rst));
  reset_sync u_log_reg_reset (.clk(clk), .rst_in(core_rst || block_rst), .rst_out(log_reg_rst));

  // a table error from the lookup port waits for a cycle without a sector buffer entry
  localparam logic [3:0] LOG_TABLE_ERROR = 4'd5;

  logic        error_valid;
  logic        error_taken;
  logic [15:0] error_volume;
  logic [3:0]  error_place;
  logic        log_write;
  logic [34:0] log_source;

  assign error_taken = error_valid && !log_valid;
  assign log_write = log_valid || error_valid;
  assign log_source = log_valid ? log_entry[34:0] : {LOG_TABLE_ERROR[2:0], 8'h00, error_volume, 4'h0, error_place};
  assign log_protected = {^log_source, log_source};

  // the log fifo below takes or drops every entry, so the crossing is popped in every cycle that
  // has no table write
  logic        log_full;
  logic        log_take;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  crossing_write_ptr;
  logic [5:0]  crossing_used;
  logic [5:0]  crossing_read_ptr;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH(LOG_WIDTH), .ADDR_BITS(5)) u_log_crossing (
    .wr_clk(core_clk), .wr_rst(log_core_rst),
    .wr_en(log_write), .wr_data(log_protected), .wr_full(log_full),
    .wr_ptr(crossing_write_ptr), .wr_used(crossing_used),
    .rd_clk(clk), .rd_rst(log_reg_rst),
    .rd_pop(log_take), .rd_valid(crossing_valid), .rd_data(crossing_entry), .rd_ptr(crossing_read_ptr)
  );

  assign log_ready = !log_full;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) ev_log_lost <= 1'b0;
    else ev_log_lost <= log_write && log_full;

  // log ebr, holding the error log and the volume table
  // the log fills the lower half and the table the upper half, and they share both ports. The read
  // output is registered apart for each half, so a table read never shows in LOG_HEAD or LOG_POP
  localparam logic [7:0] TABLE_PAGE = ADDR_VOLUME_TABLE[15:8];

  logic [35:0] log_memory [LOG_ENTRIES + TABLE_ENTRIES];
  logic        memory_write;
  logic [8:0]  write_address;
  logic [35:0] write_word;
  logic [8:0]  read_address;
  logic [35:0] read_data;
  logic        table_write;
  logic        read_table;

  // the ebr is zero after configuration, which leaves every volume unchecked
  initial
    for (int i = 0; i < LOG_ENTRIES + TABLE_ENTRIES; i++) log_memory[i] = '0;

  always_ff @(posedge clk)
    if (memory_write) log_memory[write_address] <= write_word;

  always_ff @(posedge clk)
    read_data <= log_memory[read_address];

  // error log fifo
  // the head is read in every cycle that no table access takes, and a new entry becomes visible only
  // once the head register has been loaded after its write
  logic [8:0]  log_write_ptr;
  logic [8:0]  log_visible_ptr;
  logic [8:0]  log_seen_ptr;
  logic [8:0]  log_read_ptr;
  logic [8:0]  log_next_read;
  logic        log_was_read;
  logic [35:0] log_head;
  logic [8:0]  log_stored;
  logic [8:0]  log_entries;
  logic        log_accept;
  logic        log_dropped;
  logic        log_pop;
  logic        log_nonempty;

  assign log_take = !table_write;
  assign log_stored = log_write_ptr - log_read_ptr;
  assign log_entries = log_visible_ptr - log_read_ptr;
  assign log_nonempty = log_entries != 0;
  assign log_accept = crossing_valid && log_take && log_stored != 9'(LOG_ENTRIES);
  assign log_dropped = crossing_valid && log_take && log_stored == 9'(LOG_ENTRIES);
  assign log_next_read = log_read_ptr + log_pop;

  always_ff @(posedge clk) begin
    log_was_read <= !read_table;
    log_seen_ptr <= log_write_ptr;
    if (log_was_read) log_head <= read_data;
  end

  always_ff @(posedge clk or posedge block_rst)
    if (block_rst) begin
      log_write_ptr <= '0;
      log_visible_ptr <= '0;
      log_read_ptr <= '0;
    end else begin
      if (log_accept) log_write_ptr <= log_write_ptr + 1'b1;
      if (log_was_read) log_visible_ptr <= log_seen_ptr;
      log_read_ptr <= log_next_read;
    end

  // volume table
  // a QSPI read of an entry takes the read port in the cycle after its command and a lookup any other
  // cycle. The ebr's own output register is the table's read register, and it holds the entry for the
  // one cycle after the read, long before QSPI shifts the data out
  logic        table_read_due;
  logic        table_for_qspi;
  logic        lookup_read;
  logic [7:0]  lookup_index;
  logic        table_parity_ok;
  logic        table_parity_error;
  logic [35:0] table_word;
  logic        table_armed;
  logic        table_double;
  logic [7:0]  table_target;

  function automatic logic [3:0] byte_parity(input logic [31:0] word);
    logic [3:0] parity;
    for (int b = 0; b < 4; b++) parity[b] = ^word[8 * b +: 8];
    return parity;
  endfunction

  assign table_write = write_valid && address[15:8] == TABLE_PAGE;
  assign read_table = table_read_due || lookup_read;
  assign read_address = !read_table ? {1'b0, log_next_read[7:0]}
                        : {1'b1, table_read_due ? address[7:0] : lookup_index};
  assign table_parity_ok = byte_parity(read_data[31:0]) == read_data[35:32];

  // parity is formed on every write, and an armed injection flips bit 0, or bits 0 and 8, after it
  always_comb begin
    table_word = {byte_parity(write_data), write_data};
    if (table_armed && address[7:0] == table_target) table_word ^= {27'd0, table_double, 8'd1};
  end

  assign memory_write = table_write || log_accept;
  assign write_address = table_write ? {1'b1, address[7:0]} : {1'b0, log_write_ptr[7:0]};
  assign write_word = table_write ? table_word : crossing_entry;

  always_ff @(posedge clk or posedge block_rst)
    if (block_rst) begin
      table_read_due <= 1'b0;
      table_for_qspi <= 1'b0;
      table_parity_error <= 1'b0;
    end else begin
      table_read_due <= read_valid && address[15:8] == TABLE_PAGE;
      table_for_qspi <= table_read_due;
      if (table_for_qspi) table_parity_error <= !table_parity_ok;
    end

  // volume lookup
  logic [LANES-1:0] lanes_in_reset;

  always_comb
    for (int l = 0; l < LANES; l++) lanes_in_reset[l] = lane_in_reset[l];

  lookup_port u_lookup (
    .core_clk, .core_rst, .number_rst,
    .lookup_valid, .lookup_volume, .lookup_lane, .lookup_slot,
    .lane_in_reset(lanes_in_reset), .pll_b_lock,
    .answer_valid, .answer_lane, .answer_slot, .answer_check, .ev_unchecked_open, .ev_table_error,
    .error_valid, .error_taken, .error_volume, .error_place,
    .reg_clk(clk), .reg_rst(block_rst),
    .table_read(lookup_read), .table_index(lookup_index), .table_granted(lookup_read && !table_read_due),
    .table_entry(read_data[31:0]), .table_intact(table_parity_ok)
  );

  // local counters
  logic [32*LOCAL_COUNTERS-1:0] local_snapshot;
  logic        request_valid [SOURCES];
  logic        request_ready [SOURCES];
  logic        request_copy [SOURCES];
  logic        request_clear [SOURCES];
  logic [LOCAL_COUNTERS-1:0] local_events;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        local_alert;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    local_events = '0;
    local_events[LOCAL_LOG_DROPPED] = log_dropped;
    local_events[LOCAL_COMMAND_ABORTED] = command_aborted;
    local_events[LOCAL_COMMAND_UNKNOWN] = command_unknown;
  end

  event_counters #(.N(LOCAL_COUNTERS), .SAME_CLOCK(1'b1)) u_local_counters (
    .clk(clk), .rst(block_rst),
    .events(local_events),
    .reg_clk(clk), .reg_rst(block_rst),
    .request_valid(request_valid[LOCAL]), .request_ready(request_ready[LOCAL]),
    .request_copy(request_copy[LOCAL]), .request_clear(request_clear[LOCAL]),
    .snapshot(local_snapshot), .alert(local_alert)
  );

  // counter requests
  // the clear after a block reset is raised in the first cycle out of reset, so it is sent once
  logic [SOURCES-1:0] busy;
  logic [SOURCES-1:0] clear_due;
  logic               counter_write;

  assign counter_write = write_valid && address == ADDR_COUNTER_CONTROL
                         && (write_data[COUNTER_COPY] || write_data[COUNTER_CLEAR]);

  assign request_ready[0] = core_request_ready;
  assign core_request_valid = request_valid[0];
  assign core_request_copy = request_copy[0];
  assign core_request_clear = request_clear[0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_request
    assign request_ready[lane + 1] = lane_request_ready[lane];
    assign lane_request_valid[lane] = request_valid[lane + 1];
    assign lane_request_copy[lane] = request_copy[lane + 1];
    assign lane_request_clear[lane] = request_clear[lane + 1];
  end

  for (genvar source = 0; source < SOURCES; source++) begin : g_request
    assign busy[source] = clear_due[source] || request_valid[source] || !request_ready[source];

    always_ff @(posedge clk or posedge block_rst)
      if (block_rst) begin
        clear_due[source] <= 1'b1;
        request_valid[source] <= 1'b0;
        request_copy[source] <= 1'b0;
        request_clear[source] <= 1'b1;
      end else if (clear_due[source]) begin
        clear_due[source] <= 1'b0;
        request_valid[source] <= 1'b1;
      end else if (request_valid[source]) begin
        if (request_ready[source]) request_valid[source] <= 1'b0;
      end else if (counter_write && request_ready[source]) begin
        request_valid[source] <= 1'b1;
        request_copy[source] <= write_data[COUNTER_COPY];
        request_clear[source] <= write_data[COUNTER_CLEAR];
      end
  end

  // registers
  logic [31:0]        scratch;
  logic [2:0]         int_enable;
  logic               int_ecc;
  logic               int_link;
  logic [2:0]         int_status;
  logic               alert_any;
  logic               ecc_clear;
  logic               link_clear;
  logic [LANES-1:0]   lane_alerts;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_alert
    assign lane_alerts[lane] = lane_alert[lane];
  end

  assign alert_any = core_alert || |lane_alerts;
  assign ecc_clear = write_valid && address == ADDR_INT_STATUS && write_data[INT_ECC];
  assign link_clear = write_valid && address == ADDR_INT_STATUS && write_data[INT_LINK];
  always_comb begin
    int_status[INT_LOG] = log_nonempty;
    int_status[INT_ECC] = int_ecc;
    int_status[INT_LINK] = int_link;
  end

  always_ff @(posedge clk or posedge block_rst)
    if (block_rst) begin
      scratch <= '0;
      soft_reset_rx <= 1'b0;
      soft_reset_engine <= 1'b0;
      soft_reset_core <= 1'b0;
      int_enable <= '0;
      int_ecc <= 1'b0;
      int_link <= 1'b0;
      irq_n <= 1'b1;
      fault <= 1'b0;
    end else begin
      if (write_valid && address == ADDR_SCRATCH) scratch <= write_data;
      if (control_write) begin
        soft_reset_rx <= write_data[CONTROL_RX_RESET];
        soft_reset_engine <= write_data[CONTROL_ENGINE_RESET];
        soft_reset_core <= write_data[CONTROL_CORE_RESET];
      end
      if (write_valid && address == ADDR_INT_ENABLE) int_enable <= write_data[2:0];

      // a cause that arrives with its clear stays set
      int_ecc <= alert_any || (int_ecc && !ecc_clear);
      int_link <= link_down || (int_link && !link_clear);

      irq_n <= !(|(int_status & int_enable));
      fault <= int_ecc || int_link;
    end

  // ecc injection
  // a write is sent only if it names a memory, a lane where the memory has one, an address inside
  // the memory, and its crossing is ready, so a request is never queued behind another
  logic    inject_write;
  inject_t written;
  logic    inject_accepted;
  logic    inject_refused;

  assign inject_write = write_valid && address == ADDR_ECC_INJECT;

  always_comb begin
    written.memory = write_data[INJECT_MEMORY +: 3];
    written.lane = write_data[INJECT_LANE +: 3];
    written.double_bit = write_data[INJECT_DOUBLE];
    written.address = write_data[INJECT_ADDRESS +: 14];

    inject_accepted = (INJECT_CORE_MEMORIES[written.memory] && inject_core_ready)
                      || (INJECT_ENGINE_MEMORIES[written.memory] && inject_engine_ready)
                      || written.memory == pi_pkg::INJ_TABLE;
    if (INJECT_LANE_MEMORIES[written.memory] && written.lane >= 3'(LANES)) inject_accepted = 1'b0;
    if (written.address >> inject_address_bits(written.memory) != 0) inject_accepted = 1'b0;
  end

  always_ff @(posedge clk or posedge block_rst)
    if (block_rst) begin
      inject_valid <= 1'b0;
      inject_request <= '0;
      inject_refused <= 1'b0;
    end else begin
      inject_valid <= inject_write && inject_accepted;
      if (inject_write) begin
        inject_request <= written;
        inject_refused <= !inject_accepted;
      end
    end

  // the table is armed here, and no crossing takes its requests
  always_ff @(posedge clk or posedge block_rst)
    if (block_rst) begin
      table_armed <= 1'b0;
      table_double <= 1'b0;
      table_target <= '0;
    end else if (inject_write && inject_accepted && written.memory == pi_pkg::INJ_TABLE) begin
      table_armed <= 1'b1;
      table_double <= written.double_bit;
      table_target <= written.address[7:0];
    end else if (table_write && address[7:0] == table_target) begin
      table_armed <= 1'b0;
    end

  // read multiplexer
  // snapshots come from other clocks without a synchronizer, so they are sampled only while their
  // source is idle and cannot change
  logic [31:0] read_value;
  logic        pop_selected;
  logic [7:0]  offset;
  logic [3:0]  lane_index;
  logic [3:0]  lane_counter;

  assign offset = address[7:0];
  assign lane_index = address[7:4];
  assign lane_counter = address[3:0];

  always_comb begin
    read_value = '0;
    pop_selected = 1'b0;
    case (address[15:8])
      8'h00:
        case (offset)
          ADDR_ID[7:0]:              read_value = ID_VALUE;
          ADDR_VERSION[7:0]:         read_value = VERSION_VALUE;
          ADDR_SCRATCH[7:0]:         read_value = scratch;
          ADDR_CONTROL[7:0]:         read_value = {29'd0, soft_reset_core, soft_reset_engine, soft_reset_rx};
          ADDR_LINK_STATUS[7:0]:     read_value = {8'd0, link_announced, link_epoch, 6'd0, link_clock_present, link_locked};
          ADDR_INT_STATUS[7:0]:      read_value = {29'd0, int_status};
          ADDR_INT_ENABLE[7:0]:      read_value = {29'd0, int_enable};
          ADDR_ECC_INJECT[7:0]: begin
            read_value[INJECT_ADDRESS +: 14] = inject_request.address;
            read_value[INJECT_DOUBLE] = inject_request.double_bit;
            read_value[INJECT_LANE +: 3] = inject_request.lane;
            read_value[INJECT_MEMORY +: 3] = inject_request.memory;
            read_value[INJECT_CORE_BUSY] = !inject_core_ready;
            read_value[INJECT_ENGINE_BUSY] = !inject_engine_ready;
            read_value[INJECT_REFUSED] = inject_refused;
          end
          ADDR_COUNTER_CONTROL[7:0]: read_value = {24'd0, busy};
          ADDR_LOG_STATUS[7:0]:      read_value = {23'd0, log_entries};
          ADDR_LOG_HEAD[7:0]:
            if (log_nonempty) begin
              read_value[LOG_VALID] = 1'b1;
              read_value[LOG_PARITY] = ^log_head;
              read_value[2:0] = log_head[34:32];
            end
          ADDR_LOG_POP[7:0]: begin
            read_value = log_nonempty ? log_head[31:0] : '0;
            pop_selected = log_nonempty;
          end
          ADDR_TABLE_STATUS[7:0]:    read_value = {31'd0, table_parity_error};
          default: ;
        endcase
      ADDR_CORE_COUNTERS[15:8]:
        if (offset < 8'(CORE_COUNTERS) && !busy[0]) read_value = core_snapshot[32 * offset[4:0] +: 32];
      ADDR_LANE_COUNTERS[15:8]:
        for (int lane = 0; lane < LANES; lane++)
          if (lane_index == 4'(lane) && lane_counter < 4'(LANE_COUNTERS) && !busy[lane + 1])
            read_value = lane_snapshot[lane][32 * lane_counter[2:0] +: 32];
      ADDR_LOCAL_COUNTERS[15:8]:
        if (offset < 8'(LOCAL_COUNTERS) && !busy[LOCAL]) read_value = local_snapshot[32 * offset[1:0] +: 32];
      TABLE_PAGE:
        read_value = read_data[31:0];
      default: ;
    endcase
  end

  // the pop waits for the end of the read, so an aborted read leaves the entry in place. A table read
  // loads the word again once the ebr holds the entry
  logic pop_armed;

  always_ff @(posedge clk or posedge block_rst)
    if (block_rst) begin
      read_word <= '0;
      pop_armed <= 1'b0;
    end else if (read_valid) begin
      read_word <= read_value;
      pop_armed <= pop_selected;
    end else if (table_for_qspi) begin
      read_word <= read_value;
    end else if (read_done) begin
      pop_armed <= 1'b0;
    end

  assign log_pop = read_done && pop_armed;

endmodule
