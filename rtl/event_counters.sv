module event_counters #(
  parameter int N = 1,
  parameter logic [N-1:0] ALERT_MASK = '0,
  parameter bit SAME_CLOCK = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] events,

  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_copy,
  input  logic         request_clear,
  output logic [32*N-1:0] snapshot,
  output logic         alert
);

  // request from reg_clk
  logic       command_valid;
  logic [1:0] command;
  logic       copy_now;
  logic       clear_now;

  if (SAME_CLOCK) begin : g_local_request
    // clk is reg_clk, so the request is registered once and the set stays busy until the
    // snapshot is loaded
    /* verilator lint_off SYNCASYNCNET */
    logic request_rst;
    /* verilator lint_on SYNCASYNCNET */

    assign request_rst = reg_rst || rst;

    always_ff @(posedge reg_clk or posedge request_rst)
      if (request_rst) command_valid <= 1'b0;
      else command_valid <= request_valid && request_ready;

    always_ff @(posedge reg_clk)
      if (request_valid && request_ready) command <= {request_clear, request_copy};

    assign request_ready = !command_valid && !copy_now && !clear_now;
  end else begin : g_request_crossing
    // the command is used only with command_valid, so it is read from the crossing's source register
    cdc_handshake #(.WIDTH(2), .DESTINATION_REGISTER(1'b0)) u_request (
      .src_clk(reg_clk), .src_rst(reg_rst),
      .src_valid(request_valid), .src_ready(request_ready), .src_data({request_clear, request_copy}),
      .dst_clk(clk), .dst_rst(rst),
      .dst_valid(command_valid), .dst_ready(1'b1), .dst_data(command)
    );
  end

  logic copy;
  logic clear;

  assign copy = command_valid && command[0];
  assign clear = command_valid && command[1];

  // events come from anywhere on the die, so they are registered here before they reach the
  // counter enables. Copy and clear are delayed by the same cycle, so an event that arrives with
  // them still goes to the new period
  logic [N-1:0] counted;

  always_ff @(posedge clk) begin
    counted <= events;
    copy_now <= copy;
    clear_now <= clear;
  end

  // counters and snapshot, without reset so that counts survive a reset of clk
  // snapshot is read in reg_clk without a synchronizer, and changes only while request_ready is low
  logic [31:0] count [N];
  logic [31:0] upper_next [N];
  logic [N-1:0] near_full;
  logic [N-1:0] stop;

  // bits 31:1 step when bit 0 is set, and the carry out of their increment is the compare for the
  // stop. near_full is a cycle late, but a count cannot pass 0xffff_fffe within that cycle
  always_comb
    for (int i = 0; i < N; i++) begin
      upper_next[i] = {1'b0, count[i][31:1]} + 32'd1;
      stop[i] = near_full[i] && count[i][0];
    end

  always_ff @(posedge clk)
    for (int i = 0; i < N; i++) begin
      near_full[i] <= !clear_now && upper_next[i][31];

      if (clear_now) count[i][0] <= counted[i];
      else if (counted[i] && !stop[i]) count[i][0] <= !count[i][0];

      if (clear_now) count[i][31:1] <= '0;
      else if (counted[i] && count[i][0] && !stop[i]) count[i][31:1] <= upper_next[i][30:0];

      if (copy_now) snapshot[32 * i +: 32] <= count[i];
      else if (clear_now) snapshot[32 * i +: 32] <= '0;
    end

  // alert to reg_clk
  if (ALERT_MASK != '0) begin : g_alert
    logic alert_pending;
    logic alert_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    logic alert_data;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk or posedge rst)
      if (rst) alert_pending <= 1'b0;
      else alert_pending <= (alert_pending && !alert_ready) || |(counted & ALERT_MASK);

    cdc_handshake #(.WIDTH(1)) u_alert (
      .src_clk(clk), .src_rst(rst),
      .src_valid(alert_pending), .src_ready(alert_ready), .src_data(1'b1),
      .dst_clk(reg_clk), .dst_rst(reg_rst),
      .dst_valid(alert), .dst_ready(1'b1), .dst_data(alert_data)
    );
  end else begin : g_no_alert
    assign alert = 1'b0;
  end

endmodule
