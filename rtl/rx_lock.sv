module rx_lock (
  input  logic clk,
  input  logic rst,
  input  logic activity,
  input  logic rx_reset_request,
  input  logic framing_fault,
  input  logic parity_fault,
  input  logic train_done,
  input  logic train_ok,
  output logic edge_stop,
  output logic edge_reset,
  output logic reader_reset,
  output logic word_reset,
  output logic train_request,
  output logic run,
  output logic locked,
  output logic clock_present,
  output logic ev_framing_lost,
  output logic ev_relocked
);

  localparam logic [6:0]  SILENCE_CYCLES = 7'd64;
  localparam logic [12:0] WINDOW_LAST = 13'd8191;
  localparam logic [9:0]  EDGES_LOW = 10'd507;
  localparam logic [9:0]  EDGES_HIGH = 10'd517;
  localparam logic [17:0] TRAIN_TIMEOUT = '1;

  // clock activity
  logic       activity_last;
  logic [6:0] silence;
  logic       missing;
  logic       activity_edge;
  logic       activity_rise;

  assign activity_edge = activity != activity_last;
  assign activity_rise = activity && !activity_last;
  assign missing = silence == SILENCE_CYCLES;

  typedef enum logic [3:0] {
    HOLD_READER, HOLD_WORD, MEASURE, STOP, EDGE_RESET, EDGE_RELEASE, START, TRAIN, LOCKED
  } state_t;

  state_t      state;
  logic [17:0] timer;
  logic [9:0]  rises;
  logic        rate_good;
  logic        window_end;
  logic        train_expired;
  logic        ever_locked;
  logic        done_seen;
  logic        window_silent;
  logic        edge_sequence;

  assign edge_sequence = state == STOP || state == EDGE_RESET || state == EDGE_RELEASE || state == START;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      activity_last <= 1'b0;
      silence <= '0;
    end else begin
      activity_last <= activity;
      if (activity_edge || edge_sequence) silence <= '0;
      else if (!missing) silence <= silence + 7'd1;
    end

  // edge clock restart steps
  logic step_over;
  assign step_over = timer[2:0] == 3'd7;

  // compares taken a cycle ahead; the timer is only cleared far from either value
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rate_good <= 1'b0;
      window_end <= 1'b0;
      train_expired <= 1'b0;
    end else begin
      rate_good <= rises >= EDGES_LOW && rises <= EDGES_HIGH;
      window_end <= timer[12:0] == WINDOW_LAST - 13'd1;
      train_expired <= timer == TRAIN_TIMEOUT - 18'd1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= HOLD_READER;
      timer <= '0;
      rises <= '0;
      ever_locked <= 1'b0;
      done_seen <= 1'b0;
      window_silent <= 1'b0;
      clock_present <= 1'b0;
      ev_framing_lost <= 1'b0;
      ev_relocked <= 1'b0;
    end else begin
      ev_framing_lost <= 1'b0;
      ev_relocked <= 1'b0;
      timer <= timer + 18'd1;

      case (state)
        HOLD_READER: begin
          timer <= '0;
          state <= HOLD_WORD;
        end

        HOLD_WORD: if (timer[2:0] == 3'd3 && !rx_reset_request) begin
          timer <= '0;
          rises <= '0;
          window_silent <= 1'b0;
          state <= MEASURE;
        end

        // 512 rising edges in 8,192 cycles, within 1%, and no gap in the window
        MEASURE: begin
          if (activity_rise) rises <= rises + 10'd1;
          if (missing) begin
            clock_present <= 1'b0;
            window_silent <= 1'b1;
          end
          if (window_end) begin
            timer <= '0;
            rises <= '0;
            window_silent <= 1'b0;
            if (!window_silent && !missing && rate_good) begin
              clock_present <= 1'b1;
              state <= STOP;
            end else begin
              clock_present <= 1'b0;
            end
          end
        end

        STOP: if (step_over) state <= EDGE_RESET;
        EDGE_RESET: if (step_over) state <= EDGE_RELEASE;
        EDGE_RELEASE: if (step_over) state <= START;

        START: if (step_over) begin
          timer <= '0;
          done_seen <= 1'b0;
          state <= TRAIN;
        end

        TRAIN: begin
          done_seen <= train_done;
          if (done_seen && train_ok) begin
            ev_relocked <= ever_locked;
            ever_locked <= 1'b1;
            state <= LOCKED;
          end else if ((done_seen && !train_ok) || train_expired) begin
            state <= HOLD_READER;
          end
        end

        LOCKED: if (framing_fault || parity_fault) begin
          ev_framing_lost <= 1'b1;
          state <= HOLD_READER;
        end

        default: state <= HOLD_READER;
      endcase

      // restart requests
      if (rx_reset_request && (state == MEASURE || state == TRAIN || state == LOCKED)) begin
        ev_framing_lost <= state == LOCKED;
        state <= HOLD_READER;
      end else if (missing && (state == TRAIN || state == LOCKED)) begin
        clock_present <= 1'b0;
        state <= HOLD_READER;
      end
    end

  // the reader is held a cycle before the writer, so it never sees the writer clear
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reader_reset <= 1'b1;
      word_reset <= 1'b1;
      edge_stop <= 1'b0;
      edge_reset <= 1'b0;
      train_request <= 1'b0;
      run <= 1'b0;
      locked <= 1'b0;
    end else begin
      reader_reset <= state == HOLD_READER || state == HOLD_WORD || state == MEASURE || edge_sequence;
      word_reset <= state == HOLD_WORD || state == MEASURE || edge_sequence;
      edge_stop <= state == STOP || state == EDGE_RESET || state == EDGE_RELEASE;
      edge_reset <= state == EDGE_RESET;
      train_request <= state == TRAIN || state == LOCKED;
      run <= state == LOCKED;
      locked <= state == LOCKED;
    end

endmodule
