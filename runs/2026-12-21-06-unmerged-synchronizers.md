# Full-size run with separate synchronizers in every lane

Run on 2026-12-21 with `scripts/pnr.py` on seeds 1 to 4, on the RTL of commit ea5b35b (the RTL did not change after it was synthesized for this run), with flow/floorplan.py anchoring only the block RAMs of each lane and of the buffer. Synthesis with `synth_ecp5 -nowidelut` (yosys 0.69), nextpnr-ecp5 0.11.1 with `--placer static`, no allow-fail option. The design used 56,364 LUT4 of 83,640 (67%), 43,454 flip-flops, 125 EBRs, 9 DELAYF, 9 IDDRX2F, 18 ODDRX2F, 2 EHXPLLL.

Changes since run 05: `reset_sync` and `cdc_sync` keep their flops, so the six lanes no longer share one merged synchronizer, and the crossing FIFO's read side makes its empty compare a cycle ahead.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 05, best |
|---|---|---|---|---|---|---|
| core_clk | 150 MHz | 129.7 | 123.5 | 121.8 | 128.0 | 89.9 |
| engine_clk | 90 MHz | 113.1 | 112.1 | 106.4 | 112.1 | 92.5 |
| rx_word_clk | 150 MHz | 208.6 | 204.8 | 220.1 | 216.9 | 225.9 |
| reg_clk | 50 MHz | 99.8 | 101.3 | 101.7 | 99.9 | 108.5 |
| ref_clk | 100 MHz | 306.8 | 360.4 | 333.6 | 335.7 | 329.8 |

Hold is met on every seed (no hold violation reported) and every crossing is within its bound of the clock and reset plan, for example on seed 1:

```
crossing core_clk -> engine_clk, synchronized: worst 3.95 ns, bound 6.17 ns, ok (g_lane[4].u_lane.core_side_rst)
crossing engine_clk -> core_clk, synchronized: worst 4.79 ns, bound 6.17 ns, ok (g_lane[0].u_lane.combined_rst)
crossing core_clk -> rx_word_clk, synchronized: worst 4.58 ns, bound 6.17 ns, ok (core_rst)
crossing reg_clk -> core_clk, handshake data: worst 1.26 ns, bound 12.83 ns, ok (u_inject_core.u_handshake.held[3])
crossing engine_clk -> reg_clk, handshake data: worst 9.20 ns, bound 39.50 ns, ok (u_reg_block.read_value[19])
```

Every clock but `core_clk` now meets its target on every seed. The lanes sit in their six regions around the buffer, much as in the picture of run 07.

## Cause

The worst `core_clk` path is the same on all four seeds and lies inside the dispatcher, in its frame header decode:

```
clk-to-q  0.40  u_dispatcher.a_header_TRELLIS_FF_DI.Q
logic     0.18  u_dispatcher.a_parity_TRELLIS_FF_DI_Q_LUT4_Z.F            (47,65)
routing   3.35  u_dispatcher.a_parity_TRELLIS_FF_DI_Q[2] (47,65) -> (83,32)
logic     0.18  u_dispatcher.a_last_TRELLIS_FF_DI_Q_LUT4_C_3_Z_LUT4_Z.F   (83,32)
routing   2.52  u_dispatcher.a_last_TRELLIS_FF_DI_Q_LUT4_C_3_Z[2] (83,32) -> (62,63)
...
setup     0.00  u_dispatcher.present_q_..._TRELLIS_FF_Q_3.DI              8.21 ns
```

Five LUT levels take 1.3 ns, and two hops across the middle of the die take 5.9 ns. The dispatcher has no block RAM to anchor it, and the placer spreads its logic between the buffer and the lanes. Out of context the same logic reaches 196.8 to 202.3 MHz.

## Fix

The next run holds the dispatcher's logic in a region of the middle column (columns 47 to 79, rows 30 to 64), with the slices that it shares with a lane left free.
