module lookup_port
  import pi_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             number_rst,

  input  logic             lookup_valid,
  input  logic [15:0]      lookup_volume,
  input  logic [2:0]       lookup_lane,
  input  logic             lookup_slot,
  input  logic [LANES-1:0] lane_in_reset,
  input  logic             pll_b_lock,

  output logic             answer_valid,
  output logic [2:0]       answer_lane,
  output logic             answer_slot,
  output app_check_t       answer_check,
  output logic             ev_unchecked_open,
  output logic             ev_table_error,

  output logic             error_valid,
  input  logic             error_taken,
  output logic [15:0]      error_volume,
  output logic [3:0]       error_place,

  input  logic             reg_clk,
  input  logic             reg_rst,
  output logic             table_read,
  output logic [7:0]       table_index,
  input  logic             table_granted,
  input  logic [31:0]      table_entry,
  input  logic             table_intact
);

  localparam int NUMBERS = 16;

  typedef struct packed {
    logic [3:0] number;
    logic       above;
    logic [7:0] index;
  } request_t;

  typedef struct packed {
    logic [3:0] number;
    app_check_t check;
  } reply_t;

  // request register at the port's end of the dispatcher's wires
  logic        pushed;
  logic [15:0] pushed_volume;
  logic [3:0]  pushed_place;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) pushed <= 1'b0;
    else pushed <= lookup_valid;

  always_ff @(posedge core_clk) begin
    pushed_volume <= lookup_volume;
    pushed_place <= {lookup_lane, lookup_slot};
  end

  // waiting requests, by number
  // entries from oldest up to send have been sent, and those from send up to next wait to be sent.
  // The numbers go on through a core reset, so that an answer still in the crossing matches no
  // later request. A core reset forgets every waiting request by moving oldest and send up to next
  logic        reg_reset_seen;
  logic [3:0]  next;
  logic [3:0]  oldest;
  logic [3:0]  send;
  logic [15:0] volumes [NUMBERS];
  logic [3:0]  places [NUMBERS];
  logic        pop;
  logic        sent;
  logic        send_behind;

  always_ff @(posedge core_clk)
    if (pushed) begin
      volumes[next] <= pushed_volume;
      places[next] <= pushed_place;
    end

  // a request that leaves before it is sent leaves send behind oldest for one cycle, and the cycle
  // after the pop brings send up to oldest
  always_ff @(posedge core_clk or posedge number_rst)
    if (number_rst) begin
      next <= '0;
      oldest <= '0;
      send <= '0;
      send_behind <= 1'b0;
    end else if (core_rst) begin
      oldest <= next;
      send <= next;
      send_behind <= 1'b0;
    end else begin
      if (pushed) next <= next + 4'd1;
      if (pop) oldest <= oldest + 4'd1;
      send_behind <= pop && !sent && send == oldest;
      // a reset of the register side may have cut off any request that has no answer yet
      if (reg_reset_seen) send <= oldest + 4'(pop);
      else if (send_behind) send <= oldest;
      else if (sent) send <= send + 4'd1;
    end

  // lanes in reset
  // a lane reset drops every request of the lane numbered before it ends, and only the oldest
  // request can leave, so the lane's mark is the number below which its requests are dropped
  logic [LANES-1:0] lane_reset;
  logic [3:0]       mark [LANES];
  logic [LANES-1:0] marked;
  logic [LANES-1:0] dropping;

  always_comb
    for (int l = 0; l < LANES; l++) dropping[l] = marked[l] && mark[l] != oldest;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      lane_reset <= '1;
      marked <= '0;
    end else begin
      lane_reset <= lane_in_reset;
      for (int l = 0; l < LANES; l++)
        if (lane_reset[l]) marked[l] <= 1'b1;
        else if (mark[l] == oldest) marked[l] <= 1'b0;
    end

  always_ff @(posedge core_clk)
    for (int l = 0; l < LANES; l++)
      if (lane_reset[l]) mark[l] <= next + 4'(pushed);

  // view of the oldest request and the answer, registered every cycle
  // a decision is taken only from a view that no pop or answer release of the last two cycles has
  // made stale, so every step takes at least three cycles
  logic       waiting;
  logic [3:0] head_place;
  logic       head_dropped;
  logic       reply_seen;
  logic       reply_oldest;
  logic       reply_valid;
  logic       reply_ready;
  reply_t     reply;

  always_ff @(posedge core_clk) begin
    waiting <= oldest != next;
    head_place <= places[oldest];
    head_dropped <= dropping[places[oldest][3:1]];
    reply_oldest <= oldest != next && reply.number == oldest;
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) reply_seen <= 1'b0;
    else reply_seen <= reply_valid && !reply_ready;

  // decisions, one step at a time, each acted on in the cycle after it is taken
  // the table error is answered at once only while PLL B is unlocked
  logic       locked;
  logic       unlocked;
  logic       settled;
  logic       stepped;
  logic       log_free;
  logic       head_live;
  logic       reply_error;
  logic       take_reply;
  logic       take_unlocked;
  logic       drop_head;
  logic       release_reply;
  logic       head_drop;
  logic [1:0] answer_state;

  cdc_sync #(.RESET_VALUE(1'b1)) u_lock_sync (.clk(core_clk), .rst(core_rst), .d(pll_b_lock), .q(locked));

  assign unlocked = !locked;
  assign pop = answer_valid || head_drop;
  assign settled = !pop && !reply_ready && !stepped;
  assign log_free = !error_valid || error_taken;
  assign head_live = settled && waiting && !head_dropped;
  assign reply_error = reply.check.state == APP_TABLE_ERROR;
  assign take_reply = head_live && reply_seen && reply_oldest && (!reply_error || log_free);
  assign take_unlocked = head_live && !reply_seen && unlocked && log_free;
  assign drop_head = settled && waiting && head_dropped;
  assign release_reply = settled && reply_seen && (!reply_oldest || head_dropped || !reply_error || log_free);

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      stepped <= 1'b0;
      answer_valid <= 1'b0;
      head_drop <= 1'b0;
      reply_ready <= 1'b0;
      ev_unchecked_open <= 1'b0;
      ev_table_error <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      stepped <= pop || reply_ready;
      answer_valid <= take_reply || take_unlocked;
      head_drop <= drop_head;
      reply_ready <= release_reply;
      ev_unchecked_open <= take_reply && reply.check.state == APP_UNCHECKED;
      ev_table_error <= (take_reply && reply_error) || take_unlocked;
      // the log entry is raised from the counter pulse, a cycle after the decision, which the three
      // cycles of a step leave room for. The entry is loaded in that cycle, before the pop moves oldest
      if (ev_table_error) error_valid <= 1'b1;
      else if (error_taken) error_valid <= 1'b0;
    end

  always_ff @(posedge core_clk)
    answer_state <= take_unlocked ? APP_TABLE_ERROR : reply.check.state;

  // broadcast to the lanes. The lane and slot come from the head registers, which still hold the
  // popped entry in the cycle of the pop, and the tag and mask from the crossing's register, which
  // holds them until the next answer crosses
  assign {answer_lane, answer_slot} = head_place;

  assign answer_check = {answer_state, reply.check.mask, reply.check.tag};

  // table error log entry, held until the core log path takes it
  always_ff @(posedge core_clk)
    if (log_free) begin
      error_volume <= volumes[oldest];
      error_place <= head_place;
    end

  // request crossing
  // send is read again only two cycles after it last moved other than by a send, and the crossing
  // is busy for a whole round trip after a send
  logic     send_valid;
  logic     request_ready;
  logic     send_waiting;
  logic     send_moved;
  logic     send_settling;
  request_t request;

  reset_sync u_reg_reset (.clk(core_clk), .rst_in(reg_rst), .rst_out(reg_reset_seen));

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      send_moved <= 1'b1;
      send_settling <= 1'b1;
    end else begin
      send_moved <= pop || reg_reset_seen;
      send_settling <= send_moved;
    end

  always_ff @(posedge core_clk)
    send_waiting <= send != next;

  assign send_valid = send_waiting && !send_moved && !send_settling && !pop && !reg_reset_seen
                      && !reply_valid && !unlocked;
  assign sent = send_valid && request_ready;
  assign request = {send, volumes[send][15:8] != '0, volumes[send][7:0]};

  logic     taken_valid;
  logic     taken_ready;
  request_t taken;
  logic     answer_sent_ready;
  logic     answer_sent;
  reply_t   answer_sent_data;

  // the register side uses the request only while taken_valid is high, so it reads the crossing's
  // source register
  cdc_handshake #(.WIDTH($bits(request_t)), .DESTINATION_REGISTER(1'b0)) u_request (
    .src_clk(core_clk), .src_rst(core_rst),
    .src_valid(send_valid),
    .src_ready(request_ready), .src_data(request),
    .dst_clk(reg_clk), .dst_rst(reg_rst),
    .dst_valid(taken_valid), .dst_ready(taken_ready), .dst_data(taken)
  );

  // register side, one lookup at a time
  // the entry is read only while the answer crossing is free, so the answer always leaves in the
  // cycle after the read, while the ebr output still holds the entry
  logic read_sent;
  logic read_back;

  assign table_read = taken_valid && !taken.above && !read_sent && answer_sent_ready;
  assign table_index = taken.index;
  assign answer_sent = taken_valid && answer_sent_ready && (taken.above || read_back);
  assign taken_ready = answer_sent;

  always_comb begin
    answer_sent_data.number = taken.number;
    answer_sent_data.check.state = taken.above ? APP_UNCHECKED : table_intact ? APP_CHECKED : APP_TABLE_ERROR;
    answer_sent_data.check.mask = table_entry[31:16];
    answer_sent_data.check.tag = table_entry[15:0];
  end

  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) begin
      read_sent <= 1'b0;
      read_back <= 1'b0;
    end else begin
      read_back <= table_read && table_granted;
      if (taken_ready || (read_back && !answer_sent_ready)) read_sent <= 1'b0;
      else if (table_read && table_granted) read_sent <= 1'b1;
    end

  // answer crossing
  cdc_handshake #(.WIDTH($bits(reply_t))) u_answer (
    .src_clk(reg_clk), .src_rst(reg_rst),
    .src_valid(answer_sent), .src_ready(answer_sent_ready), .src_data(answer_sent_data),
    .dst_clk(core_clk), .dst_rst(core_rst),
    .dst_valid(reply_valid), .dst_ready(reply_ready), .dst_data(reply)
  );

endmodule
