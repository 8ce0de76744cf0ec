`timescale 1ns/1ps
module EHXPLLL (CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC, RST,
                ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3, CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  // unmodelled parameters and inputs stay, so that the ports match the primitive
  /* verilator lint_off UNUSEDPARAM */
  /* verilator lint_off UNUSEDSIGNAL */
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";
  input  CLKI;
  input  CLKFB;
  input  PHASESEL1;
  input  PHASESEL0;
  input  PHASEDIR;
  input  PHASESTEP;
  input  PHASELOADREG;
  input  STDBY;
  input  PLLWAKESYNC;
  input  RST;
  input  ENCLKOP;
  input  ENCLKOS;
  input  ENCLKOS2;
  input  ENCLKOS3;
  output CLKOP;
  output CLKOS;
  output CLKOS2;
  output CLKOS3;
  output LOCK;
  output INTLOCK;
  output REFCLK;
  output CLKINTFB;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDPARAM */

  // feedback output, 0 to 3 for CLKOP, CLKOS, CLKOS2, CLKOS3
  /* verilator lint_off WIDTHEXPAND */
  localparam integer FEEDBACK =
    (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? 0 :
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : -1;
  /* verilator lint_on WIDTHEXPAND */

  // reference edges averaged before LOCK rises
  localparam integer LOCK_EDGES = 64;

  // output frequency offset in ppm, from +EHXPLLL_PPM=<value> or written by the testbench
  real ppm_offset;

  // written by the testbench, which holds the model out of lock while it is set, as a loss of
  // the reference would; the model locks again LOCK_EDGES reference edges after it clears
  reg lock_drop;
  initial lock_drop = 1'b0;

  function integer divider(input integer index);
    case (index)
      0: divider = CLKOP_DIV;
      1: divider = CLKOS_DIV;
      2: divider = CLKOS2_DIV;
      default: divider = CLKOS3_DIV;
    endcase
  endfunction

  function real phase(input integer index);
    case (index)
      0: phase = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
      1: phase = CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
      2: phase = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      default: phase = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  function enabled(input integer index);
    case (index)
      0: enabled = CLKOP_ENABLE == "ENABLED";
      1: enabled = CLKOS_ENABLE == "ENABLED";
      2: enabled = CLKOS2_ENABLE == "ENABLED";
      default: enabled = CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  initial begin
    ppm_offset = 0.0;
    if (FEEDBACK < 0) $fatal(1, "%m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
    if (DPHASE_SOURCE == "ENABLED") $fatal(1, "%m: dynamic phase shift is not modelled");
    if ($value$plusargs("EHXPLLL_PPM=%f", ppm_offset))
      $display("%m: outputs offset by %0.3f ppm", ppm_offset);
  end

  // reference tracking and lock, in model variables written at once
  reg     locked;
  real    first_edge;
  real    last_edge;
  real    reference_period;
  real    vco_period;
  real    origin;
  integer edges;

  initial begin
    locked = 1'b0;
    first_edge = 0.0;
    last_edge = 0.0;
    reference_period = 0.0;
    vco_period = 0.0;
    origin = 0.0;
    edges = 0;
  end

  wire held = (RST === 1'b1) || (STDBY === 1'b1) || (lock_drop === 1'b1);

  /* verilator lint_off BLKSEQ */
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge CLKI or posedge held)
    if (held) begin
      locked = 1'b0;
      edges = 0;
    end else begin
      if (edges > 0 && locked) begin
        if ($realtime - last_edge > 1.01 * reference_period || $realtime - last_edge < 0.99 * reference_period) begin
          locked = 1'b0;
          edges = 0;
        end
      end
      if (!locked) begin
        if (edges == 0) first_edge = $realtime;
        edges = edges + 1;
        if (edges > LOCK_EDGES) begin
          reference_period = ($realtime - first_edge) / LOCK_EDGES;
          vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * divider(FEEDBACK));
          origin = $realtime;
          locked = 1'b1;
        end
      end
      last_edge = $realtime;
    end
  /* verilator lint_on SYNCASYNCNET */

  // a reference that stops for four periods drops the lock
  /* verilator lint_off ZERODLY */
  always @(posedge locked)
    while (locked) begin
      #(reference_period);
      if ($realtime - last_edge > 4.0 * reference_period) locked = 1'b0;
    end

  // outputs, each edge placed on an exact real time so that rounding never accumulates
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : output_clock
      reg  clock;
      real next_edge;
      real half_period;

      initial clock = 1'b0;

      always begin
        clock = 1'b0;
        if (locked !== 1'b1 || !enabled(k)) @(posedge locked);
        if (enabled(k) && vco_period > 0.0) begin
          half_period = divider(k) * vco_period / 2.0 / (1.0 + ppm_offset * 1.0e-6);
          next_edge = origin + (phase(k) - phase(FEEDBACK)) * vco_period;
          while (next_edge <= $realtime) next_edge = next_edge + 2.0 * half_period;
          while (locked) begin
            if (next_edge > $realtime) #(next_edge - $realtime);
            if (locked) clock = ~clock;
            half_period = divider(k) * vco_period / 2.0 / (1.0 + ppm_offset * 1.0e-6);
            next_edge = next_edge + half_period;
          end
        end
      end
    end
  endgenerate
  /* verilator lint_on ZERODLY */
  /* verilator lint_on BLKSEQ */

  assign CLKOP = output_clock[0].clock;
  assign CLKOS = output_clock[1].clock;
  assign CLKOS2 = output_clock[2].clock;
  assign CLKOS3 = output_clock[3].clock;
  assign CLKINTFB = (FEEDBACK == 0) ? CLKOP : (FEEDBACK == 1) ? CLKOS : (FEEDBACK == 2) ? CLKOS2 : CLKOS3;
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;

endmodule
