# Full-size run with the dispatcher and buffer rework

Run on 2026-12-22 on the RTL of commit b4a5e66 (the dispatcher of beca210 and the write arbiter, merger and transmit link of b4a5e66), floorplan of c571013, nextpnr-ecp5 0.11.1, `--placer static`, router1. Two netlists were placed side by side, four seeds each: (a) synthesis as in the committed flow, 46,413 LUT4, and (b) the same with abc9's wire delay raised from 300 ps to 750 ps, 46,593 LUT4. The question for (b) was whether abc9, whose LUT4 model makes input A 238 ps faster than inputs C and D while nextpnr gives every input 0.18 ns and permutes them, trades a LUT level for a fast pin. The mean routed LUT-to-LUT delay on the failing paths of runs 07 to 10 is 0.75 ns (median 0.62 ns, 756 connections).

| Seed | core_clk | Failing endpoints | engine_clk | rx_word_clk | reg_clk |
|---|---|---|---|---|---|
| (a) 1 | 134.6 | 1 | 108.7 | 213.2 | 106.8 |
| (a) 4 | 144.1 | 1 | 106.2 | 212.7 | 99.2 |
| (b) 1 | 146.5 | 1 | 112.1 | 211.4 | 103.8 |

Seeds 2 and 3 of (a) and seeds 2 to 4 of (b) were still routing after 45 minutes (seed 2 of (b) with about 262,000 overused wires) and were stopped once the cause below was found, so this run is not a four-seed report.

On all three seeds the single failing endpoint is the same one, and no other `core_clk` path fails:

```
 -0.763 ns  1 endpoints  2 levels  rtl/dispatcher.sv:732 -> u_dispatcher.stash_address[5][4]
   0.395  g_lane[5].u_lane.stash_wr_en_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_Z_1_C_TRELLIS_FF_Q/Q  X52/Y49
   1.240  g_lane[5].u_lane.stash_wr_en_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_Z_1/F                 X52/Y50
   4.485  g_lane[5].u_lane.stash_wr_en_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_C/F                   X82/Y76
   7.430  u_dispatcher.stash_address[5]_TRELLIS_FF_Q_4/CE                                  X53/Y48
```

## Cause and fix

The LUT at X82/Y76 is the dispatcher's: it enables the stash address and write data registers of lane 5 and feeds the dispatcher's stash write flop of that lane. Yosys named that flop after the net it drives, the lane's `stash_wr_en` port, so the floorplan, which went by names, counted it as a lane flop and left it free. The placer pulled the flop and the LUT toward lane 5, and the enable came back across the die. The floorplan now takes a flop's unit from the source file of its always_ff, a LUT from the flops that it feeds in its slice, and a LUT that feeds only one region from that region (commit db2fa5a). The wire delay of abc9 is not the cause, and the flow keeps the default.

Hold was met and every crossing was within its bound on the three seeds that finished.
