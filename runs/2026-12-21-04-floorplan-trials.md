# Region floorplan trials on the landed netlist

Run on 2026-12-21 with `scripts/pnr.py` on the synthesized netlist of commit 91a8d7e (the landed RTL, before the boundary registers), one seed each, to learn whether region constraints alone shorten the lane-to-dispatcher paths of the earlier full-size run. Each lane's cells were constrained to a 44 by 31 tile region, three on each side, and the dispatcher and sector buffer to the middle column (flow/floorplan.py as it then stood). nextpnr-ecp5 0.11.1, no allow-fail option.

## What happened

The first attempt hung. The static placer stayed in strict legalisation for more than 20 minutes on every seed, and the heap placer stopped with

```
ERROR: Unable to find legal placement for cell 'u_sector_buffer.u_arbiter.pick_LUT4_Z_5' of type 'TRELLIS_COMB' after 17824265 attempts
```

A LUT and the flop that it feeds are packed into one slice, and in the landed RTL the write arbiter's pop logic drove flops inside the lanes, so such a slice belonged to two regions and had no legal place. The floorplan script now leaves both cells of such a pair unconstrained. With that change both placers finished.

| Clock | Target | No regions (run 02, seed 1) | Regions, static placer | Regions, heap placer |
|---|---|---|---|---|
| core_clk | 150 MHz | 132.4 | 97.1 | 90.3 |
| engine_clk | 90 MHz | 82.9 | 85.4 | 83.0 |
| rx_word_clk | 150 MHz | 217.9 | 197.3 | 210.0 |
| reg_clk | 50 MHz | 103.9 | 98.3 | 94.1 |

## Cause

Regions do not help the landed RTL. Its worst `core_clk` path still ran from a lane's reset state through the unregistered `lane_in_reset` into the dispatcher's offer logic (10.3 ns, 8.8 ns of it routing), because the LUT that formed `lane_in_reset` was one of the cells left free between the regions and was placed in the middle of the die. The wires between the units must start and end at flops before a floorplan can pay off.

## What followed

Every `core_clk` signal between a lane and the dispatcher or the buffer is now registered at both ends (the lane, the dispatcher and the write arbiter each gained boundary registers or register slices). The next full-size run uses that RTL.
