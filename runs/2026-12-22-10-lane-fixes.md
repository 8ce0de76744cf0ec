# Full-size run with the lane and crossing FIFO fixes

Run on 2026-12-22 with `scripts/pnr.py` on seeds 1 to 4, on the synthesized netlist of commit 7d2f5c5: the lane's command gate, injection hits and crossing FIFO of fef2e91 on top of the dispatcher and write arbiter of run 08. Floorplan of c571013, nextpnr-ecp5 0.11.1, `--placer static`, router1, no allow-fail option. Synthesis: 46,507 LUT4, 44,518 flip-flops, 125 DP16KD.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 08 (seeds 1, 2, 4) |
|---|---|---|---|---|---|---|
| core_clk | 150 MHz | 147.1 | 145.7 | 138.5 | 138.4 | 125.3, 125.1, 138.6 |
| engine_clk | 90 MHz | 108.9 | 105.3 | 107.5 | 110.5 | 108.0 to 111.1 |
| rx_word_clk | 150 MHz | 211.6 | 211.5 | 208.2 | 213.8 | 201.0 to 224.2 |
| reg_clk | 50 MHz | 96.4 | 98.4 | 100.7 | 104.6 | 93.0 to 95.4 |

Hold is met and every crossing is within its bound on every seed. The tightest crossing is the synchronized core reset into `rx_word_clk` on seed 3 (5.88 ns against 6.17 ns). Routing took 7, 11, 38 and 34 minutes.

`scripts/timing_paths.py` on each seed:

```
seed 1: 40355 endpoints timed, 3 with negative slack against 6.667 ns; worst arrival with setup 6.799 ns (147.1 MHz)
seed 2: 40355 endpoints timed, 2 with negative slack against 6.667 ns; worst arrival with setup 6.864 ns (145.7 MHz)
seed 3: 40355 endpoints timed, 11 with negative slack against 6.667 ns; worst arrival with setup 7.220 ns (138.5 MHz)
seed 4: 40355 endpoints timed, 8 with negative slack against 6.667 ns; worst arrival with setup 7.226 ns (138.4 MHz)
```

No lane path fails on any seed. Every failing endpoint is in one of two groups that this run did not change: the dispatcher's b stage into its frame state (`rtl/dispatcher.sv` 488 and 505 to 623, four to five LUT levels, up to 0.56 ns over) and the write arbiter's pop logic (`rtl/buffer_arbiter.sv` 222 to 222 and 328, five to six levels, up to 0.55 ns over). Both are reworked in the next run.
