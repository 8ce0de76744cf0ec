module rx_align (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  lane_bits [9],
  input  logic        train_request,
  output logic [8:0]  delay_loadn,
  output logic [8:0]  delay_move,
  output logic        train_done,
  output logic        train_ok,
  output logic [31:0] link_word,
  output logic [3:0]  frame_bits
);

  localparam int DATA_LANES = 8;
  localparam int FRAME_LANE = 8;
  localparam int TRAINED_LANES = DATA_LANES + 1;
  localparam logic [6:0] LAST_TAP = 7'd127;
  localparam logic [6:0] TARGET_TAP = 7'd64;
  localparam logic [6:0] MIN_EYE_TAPS = 7'd8;
  localparam logic [3:0] IDLE_NIBBLE = 4'b0011;

  // each count ends when its bit sets, which keeps the compare out of the state logic
  localparam int SWEEP_BIT = 8;
  localparam int SLIP_BIT = 6;
  localparam int VERIFY_BIT = 8;
  localparam int SETTLE_BIT = 4;

  // lane history, oldest bit first
  logic [3:0]  bits_now [TRAINED_LANES];
  logic [3:0]  bits_last [TRAINED_LANES];
  logic [3:0]  bits_before [TRAINED_LANES];
  logic [11:0] history [TRAINED_LANES];

  always_ff @(posedge clk)
    for (int lane = 0; lane < TRAINED_LANES; lane++) begin
      bits_now[lane] <= lane_bits[lane];
      bits_last[lane] <= bits_now[lane];
      bits_before[lane] <= bits_last[lane];
    end

  always_comb
    for (int lane = 0; lane < TRAINED_LANES; lane++)
      history[lane] = {bits_now[lane], bits_last[lane], bits_before[lane]};

  // a training word shows both levels in every frame lane nibble at any sampling phase, while
  // a frame or an idle gap holds the frame lane at one level for at least eight bits
  function automatic logic both_levels(input logic [3:0] value);
    return value != 4'b0000 && value != 4'b1111;
  endfunction

  logic training_word;
  logic quiet;
  logic quiet_last;
  logic quiet_before;

  assign training_word = both_levels(bits_now[FRAME_LANE]) && both_levels(bits_last[FRAME_LANE]);

  always_ff @(posedge clk) begin
    quiet <= training_word;
    quiet_last <= quiet;
    quiet_before <= quiet_last;
  end

  function automatic logic rotation_of_idle(input logic [3:0] value);
    return value == 4'b0011 || value == 4'b0110 || value == 4'b1100 || value == 4'b1001;
  endfunction

  // sweep errors per lane
  logic [TRAINED_LANES-1:0] word_error;
  logic [TRAINED_LANES-1:0] checked_error;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < DATA_LANES; lane++)
      word_error[lane] <= !rotation_of_idle(bits_now[lane]) || bits_now[lane] != bits_last[lane];
    word_error[FRAME_LANE] <= !rotation_of_idle(bits_now[FRAME_LANE]) || bits_now[FRAME_LANE] != bits_last[FRAME_LANE];
    checked_error <= word_error;
  end

  // every result is taken a cycle late, so that the quiet window around it reaches one
  // nibble past it, because a frame that follows a training word is seen up to two bits late
  logic sweep_tick;
  assign sweep_tick = quiet && quiet_before;

  // idle pattern position per lane
  logic [1:0]               slip_found [TRAINED_LANES];
  logic [TRAINED_LANES-1:0] slip_wrong;
  logic                     slip_error;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < TRAINED_LANES; lane++) begin
      logic [2:0] hits;
      logic [1:0] position_found;
      hits = '0;
      position_found = '0;
      for (int position = 0; position < 4; position++)
        if (history[lane][4 + position +: 4] == IDLE_NIBBLE) begin
          position_found = 2'(position);
          hits = hits + 3'd1;
        end
      if (training_word) begin
        slip_wrong[lane] <= hits != 3'd1 || position_found != slip_found[lane];
        slip_found[lane] <= position_found;
      end
    end
    slip_error <= slip_wrong != '0;
  end

  // aligned idle check
  logic verify_tick;
  logic word_wrong;
  logic verify_error;

  always_ff @(posedge clk) begin
    verify_tick <= quiet && quiet_before;
    word_wrong <= link_word != pi_pkg::RX_IDLE_WORD || frame_bits != IDLE_NIBBLE;
    verify_error <= word_wrong;
  end

  typedef enum logic [3:0] {
    WAIT, SETTLE, MEASURE, EVALUATE, STEP, RELOAD, POSITION, SLIP_WAIT, SLIP, VERIFY_WAIT, VERIFY, DONE
  } state_t;

  state_t     state;
  logic [6:0] tap;
  logic       failed;

  logic [TRAINED_LANES-1:0] lane_error;
  logic [TRAINED_LANES-1:0] in_run;
  logic [TRAINED_LANES-1:0] have_best;
  logic [6:0] run_start [TRAINED_LANES];
  logic [6:0] best_tap [TRAINED_LANES];
  logic [6:0] best_distance [TRAINED_LANES];
  logic [3:0] offset [TRAINED_LANES];

  // passing runs of the sweep
  logic [TRAINED_LANES-1:0] run_closes;
  logic [TRAINED_LANES-1:0] run_wide;
  logic [6:0] run_first [TRAINED_LANES];
  logic [6:0] run_last [TRAINED_LANES];
  logic [6:0] run_centre [TRAINED_LANES];
  logic [6:0] run_distance [TRAINED_LANES];

  always_ff @(posedge clk)
    for (int lane = 0; lane < TRAINED_LANES; lane++) begin
      run_first[lane] <= in_run[lane] ? run_start[lane] : tap;
      run_last[lane] <= lane_error[lane] ? tap - 7'd1 : tap;
      run_closes[lane] <= (in_run[lane] && lane_error[lane]) || (!lane_error[lane] && tap == LAST_TAP);
      run_centre[lane] <= 7'((8'(run_first[lane]) + 8'(run_last[lane])) >> 1);
      run_wide[lane] <= run_last[lane] - run_first[lane] >= MIN_EYE_TAPS - 7'd1;
      run_distance[lane] <= run_centre[lane][6] ? {1'b0, run_centre[lane][5:0]} : TARGET_TAP - run_centre[lane];
    end

  // the idle pattern repeats every word, so a lane is placed within one bit of lane 0
  logic [1:0] slip_difference [TRAINED_LANES];

  always_comb
    for (int lane = 0; lane < TRAINED_LANES; lane++)
      slip_difference[lane] = slip_found[lane] - slip_found[0];

  // wait, step and word counters
  logic [4:0] wait_count;
  logic [1:0] step_count;
  logic [8:0] words;
  logic       waiting;
  logic       stepping;
  logic       counting;
  logic       word_tick;
  logic       tick;

  assign waiting = state == SETTLE || state == RELOAD || state == SLIP_WAIT || state == VERIFY_WAIT || state == DONE;
  assign stepping = state == EVALUATE || state == STEP || state == POSITION;
  assign counting = state == MEASURE || state == SLIP || state == VERIFY;
  assign word_tick = (state == MEASURE && sweep_tick) || (state == SLIP && sweep_tick) || (state == VERIFY && verify_tick);

  // the word count steps a cycle after its tick, which keeps the tick decode out of the adder
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wait_count <= '0;
      step_count <= '0;
      words <= '0;
      tick <= 1'b0;
    end else begin
      wait_count <= waiting ? wait_count + 5'(!wait_count[SETTLE_BIT]) : '0;
      step_count <= stepping ? step_count + 2'd1 : '0;
      tick <= word_tick;
      words <= counting ? words + 9'(tick) : '0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= WAIT;
      tap <= '0;
      failed <= 1'b0;
      lane_error <= '0;
      in_run <= '0;
      have_best <= '0;
      delay_loadn <= '0;
      delay_move <= '0;
      train_done <= 1'b0;
      train_ok <= 1'b0;
      for (int lane = 0; lane < TRAINED_LANES; lane++) begin
        run_start[lane] <= '0;
        best_tap[lane] <= '0;
        best_distance[lane] <= '0;
        offset[lane] <= 4'd4;
      end
    end else begin
      case (state)
        WAIT: if (train_request) begin
          delay_loadn <= '1;
          state <= SETTLE;
        end

        SETTLE: if (wait_count[SETTLE_BIT]) begin
          lane_error <= '0;
          state <= MEASURE;
        end

        MEASURE: begin
          if (sweep_tick) lane_error <= lane_error | checked_error;
          if (words[SWEEP_BIT]) state <= EVALUATE;
        end

        EVALUATE: if (step_count == 2'd3) begin
          for (int lane = 0; lane < TRAINED_LANES; lane++) begin
            if (!lane_error[lane] && !in_run[lane]) run_start[lane] <= tap;
            in_run[lane] <= !lane_error[lane];
            if (run_closes[lane] && run_wide[lane] && (!have_best[lane] || run_distance[lane] < best_distance[lane])) begin
              have_best[lane] <= 1'b1;
              best_tap[lane] <= run_centre[lane];
              best_distance[lane] <= run_distance[lane];
            end
          end
          if (tap == LAST_TAP) state <= RELOAD;
          else state <= STEP;
        end

        // one tap up
        STEP: begin
          delay_move <= step_count[1] ? '0 : '1;
          if (step_count == 2'd3) begin
            tap <= tap + 7'd1;
            state <= SETTLE;
          end
        end

        // loadn must be high again before the last cycle, or every move that follows is ignored
        RELOAD: begin
          delay_loadn <= wait_count >= 5'd8 ? '1 : '0;
          if (wait_count[SETTLE_BIT]) begin
            tap <= '0;
            failed <= have_best != '1;
            state <= POSITION;
          end
        end

        POSITION: begin
          for (int lane = 0; lane < TRAINED_LANES; lane++)
            delay_move[lane] <= !step_count[1] && tap < best_tap[lane];
          if (step_count == 2'd3) begin
            tap <= tap + 7'd1;
            if (tap == LAST_TAP) state <= SLIP_WAIT;
          end
        end

        SLIP_WAIT: if (wait_count[SETTLE_BIT]) state <= SLIP;

        SLIP: begin
          if (sweep_tick && slip_error) failed <= 1'b1;
          if (words[SLIP_BIT]) begin
            for (int lane = 0; lane < TRAINED_LANES; lane++) begin
              if (slip_difference[lane] == 2'd2) failed <= 1'b1;
              case (slip_difference[lane])
                2'd1: offset[lane] <= 4'd5 + 4'(slip_found[0]);
                2'd3: offset[lane] <= 4'd3 + 4'(slip_found[0]);
                default: offset[lane] <= 4'd4 + 4'(slip_found[0]);
              endcase
            end
            state <= VERIFY_WAIT;
          end
        end

        VERIFY_WAIT: if (wait_count[SETTLE_BIT]) state <= VERIFY;

        VERIFY: begin
          if (verify_tick && verify_error) failed <= 1'b1;
          if (words[VERIFY_BIT]) state <= DONE;
        end

        // the result is set two cycles before done, so that the two can cross separately
        DONE: begin
          train_ok <= !failed;
          if (wait_count[1]) train_done <= 1'b1;
        end

        default: state <= WAIT;
      endcase
    end

  // aligned word
  always_ff @(posedge clk)
    for (int lane = 0; lane < TRAINED_LANES; lane++)
      if (lane == FRAME_LANE) frame_bits <= history[lane][offset[lane] +: 4];
      else link_word[4 * lane +: 4] <= history[lane][offset[lane] +: 4];

endmodule
