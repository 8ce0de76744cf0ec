# Full-size run with the lane reset synchronizers in their regions

Run on 2026-12-22 with `scripts/pnr.py` on seeds 1 to 4, on the netlist of run 18, with a floorplan that also held the 36 flops of each lane's `u_core_reset` and `u_engine_reset` synchronizers in that lane's region. The aim was to keep each lane's reset flops next to the write gates and the command slice that they hold, after seed 1 of run 16 had its worst path from lane 5's core-side reset across the die.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 150 MHz | 166.8 | stopped | 163.1 | **140.8** |
| engine_clk | 90 MHz | 110.1 | stopped | 111.0 | 104.3 |
| rx_word_clk | 150 MHz | 200.0 | stopped | 185.8 | 186.3 |
| tightest crossing (bound 6.17 ns) | | 5.15 ns | | 5.94 ns | 5.69 ns |

Seed 2 stayed in the placer's final strict legalisation, as in run 18, and was stopped by hand. Seed 4 missed through lane 3's staging FIFO read pointer, which was placed in the middle column:

```
 -0.436 ns  1 endpoint  8 levels  rtl/lib/cdc_sync.sv:15 -> rtl/lib/async_fifo.sv:62
    0.395  g_lane[3].u_lane.u_staging.u_rd_gray_sync.q ... /Q   X64/Y18
    4.666  ... Gray to binary decode, six LUTs                X69/Y16
    7.103  ... used count carry chain                         X68/Y17
```

Seeds 1 and 3 gained, seed 4 lost 28 MHz, so the constraint is not better on every seed and was not adopted; the committed floorplan is that of run 18. A first attempt at this run, on the machine that was later replaced, was lost before its reports were read.
