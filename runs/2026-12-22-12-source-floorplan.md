# Full-size run with the floorplan going by source

Run on 2026-12-22 with `scripts/pnr.py` on seeds 1 to 4, on the synthesized netlist of commit db2fa5a (RTL of b4a5e66, floorplan assigning cells by source file, 6,761 cells held in the dispatcher region). nextpnr-ecp5 0.11.1, `--placer static`, router1, no allow-fail option. Synthesis: 46,282 LUT4, 3,495 CCU2C, 45,744 flip-flops, 125 DP16KD; placed 58,634 of 83,640 LUT sites (70%).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 150 MHz | 152.6 | 154.1 | 139.2 | 154.9 |
| engine_clk | 90 MHz | 102.9 | 106.8 | 109.5 | 107.4 |
| rx_word_clk | 150 MHz | 201.3 | 190.8 | 219.4 | 220.3 |
| reg_clk | 50 MHz | 100.0 | 101.1 | 98.5 | 102.3 |
| worst crossing (core reset into `rx_word_clk`, bound 6.17 ns) | | 5.48 ns | 5.68 ns | 6.63 ns, over | 5.90 ns |

Seeds 1, 2 and 4 meet every clock, hold and every crossing bound, and `scripts/pnr.py` printed `PASS pnr`. Routing took 18, 11, 6 and 20 minutes. This was the first run to meet the requirement, but the commit after it changed the transmit link's source (for Icarus), so run 13 repeats it on the final RTL.

Seed 3 misses through one net. The last flop of the `core_clk` reset synchronizer was placed at X115/Y26, in the top right corner, and its route to the receive link's core-side flops at X21/Y71 took 6.1 to 6.5 ns:

```
 -0.517 ns   3 endpoints  1 levels  rtl/lib/reset_sync.sv:12 -> rtl/lib/reset_sync.sv:12  (core_rst -> u_rx_link.reader_rst)
    0.395  core_rst_TRELLIS_FF_Q/Q                X115/Y26
    6.476  u_rx_link.u_reader_reset.rst_in_LUT4_Z/D  X21/Y71
    6.897  u_rx_link.reader_rst_TRELLIS_FF_Q/LSR      X21/Y71
```

The same net is the crossing over its bound. The flop is now held in a 7 by 7 tile region at the centre of the die (commit 9aa8d4d), where its longest route is about half as long.
