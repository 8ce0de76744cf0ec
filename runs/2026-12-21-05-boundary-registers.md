# Full-size run with boundary registers and block RAM anchors

Run on 2026-12-21 with `scripts/pnr.py` on seeds 1 to 4, on the working tree that followed commit 91a8d7e with the boundary registers of the lane, the dispatcher and the write arbiter, the pipelined token parser, the frame lane's own training, the restart handshake and the aimed ECC injection. Seeds 1 to 4 used flow/floorplan.py with only the block RAMs of each lane and of the buffer constrained to their regions; seeds 1 and 2 were also run with no floorplan. nextpnr-ecp5 0.11.1, static placer, no allow-fail option. The design used 56,364 of 83,640 LUT4 (67%), 43,454 flip-flops (51%) and 125 EBRs.

Hard regions for all the logic of each lane (the form of flow/floorplan.py recorded in the floorplan trials) were tried first on this netlist. The router still had 30,000 to 130,000 overused wires after 200,000 to 450,000 iterations on every seed when the run was stopped, against a few thousand for the same netlist without regions, so the regions leave the router more demand than the wires in them can carry. The floorplan now anchors only the block RAMs.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | No floorplan, seed 1 | No floorplan, seed 2 |
|---|---|---|---|---|---|---|---|
| core_clk | 150 MHz | 85.4 | 86.0 | 89.4 | 89.9 | 90.4 | 107.8 |
| engine_clk | 90 MHz | 91.1 | 92.5 | 92.1 | 91.9 | 96.5 | 91.7 |
| rx_word_clk | 150 MHz | 225.2 | 222.6 | 225.9 | 210.0 | 207.3 | 232.1 |
| reg_clk | 50 MHz | 108.5 | 103.4 | 107.0 | 96.5 | 105.0 | 96.2 |

Hold is met and every crossing is within its bound on every seed. The engine clock now meets 90 MHz on every seed, against 81.3 to 84.6 MHz in the earlier full-size run, because the parser's fault checks no longer steer the token path.

## Cause

The worst `core_clk` path is the same on every seed:

```
clk-to-q  0.40  g_lane[0].u_lane.core_side_rst_TRELLIS_FF_Q.Q
routing   3.13  g_lane[0].u_lane.core_side_rst (55,14) -> (53,75)
logic     0.18  g_lane[5].u_lane.in_reset_LUT4_Z.F
routing   1.56  g_lane[0].u_lane.in_reset (53,75) -> (56,57)
...
setup     0.00  u_dispatcher.offer_taken_LUT4_Z_3_C_LUT4_C_D_TRELLIS_FF_Q_1.DI   (11.19 ns)
```

The reset synchronizers of the six lanes have the same inputs (`core_rst` and `engine_rst`), and yosys merged them into one set of flops and one `in_reset` LUT for all six lanes. That shared signal gates the command slice and the command handshake of every lane, so one net ran across the whole die into the enable of 93 slice flops in each lane, with 3 to 3.5 ns of routing on each of two hops. The same merging joins the identical synchronizers of the handshakes inside the lanes.

## Fix

`reset_sync` and `cdc_sync` carry `(* keep *)` on their flops, which keeps yosys from merging identical synchronizers of different instances, so each lane has its own reset state next to its own logic. The read side of the crossing FIFO now makes its empty compare a cycle ahead, so that the enable of its wide read registers starts from a flop, and the gray-to-binary conversion is a tree per bit rather than a chain. These are in the next run.
