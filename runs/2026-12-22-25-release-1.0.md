# Release 1.0 run

`make release` on a clean clone of commit 4280e51, with `build/` a link to an empty folder, started 2026-12-22 21:36:39 UTC and ended 22:21:42 UTC (45 minutes) with `PASS release`. `scripts/release.py` ran the Murphi models first and alone, then four chains side by side: the Verilator simulations with coverage, the Icarus runs, synthesis with place and route and the bitstream, and the netlist simulation after synthesis. Each target's figures below are lines of its log, gathered in `build/release/summary.txt`.

| Target | Verdict | Time | Figures |
|---|---|---|---|
| model | passed | 388 s | 5 runs without error (largest 10,630,076 and 10,342,175 states, longest 143 s), 7 removed rules each caught with its own error |
| lint | passed | 20 s | |
| test | passed | 40 s | 267 Python tests |
| sim | passed | 1,074 s | 70 of 70 short cases and scenarios |
| sim-long | passed | 302 s | 7 of 7 long cases, rates below |
| coverage | passed | 811 s | 3,620 of 3,700 lines of rtl/, 97.8%, target 90%; 70 of 70 cases passed in the coverage build |
| sim-icarus | passed | 2,175 s | ratio_2to1 under Icarus |
| sim-4state | passed | 140 s | four_state: no unknown control output after reset |
| synth | passed | 378 s | 46,246 LUT4, 3,492 CCU2C, 494 TRELLIS_DPR16X4, 45,739 flip-flops, 125 DP16KD, no multipliers |
| sim-netlist | passed | 1,317 s | netlist and RAM-shape model checks pass; ratio_2to1 on the synthesized netlist in 89 s |
| pnr | passed | 1,226 s | every seed met, below |
| bitstream | passed | 2 s | `ecppack --compress` of seed 1, 1,531,274 bytes, not committed |

## Place and route

All four seeds finished and met every clock, hold and crossing bound, and every clock was checked at the specification's frequency. 58,588 of 83,640 LUT sites (70%) and 45,739 flip-flops are placed on every seed.

| Seed | core_clk (150) | engine_clk (90) | rx_word_clk (150) | reg_clk (50) | Hold | Tightest crossing (bound 6.17 ns) | Longest lane boundary net |
|---|---|---|---|---|---|---|---|
| 1 | 160.59 | 108.30 | 201.45 | 92.79 | met | 5.47 ns | 5.03 ns |
| 2 | 157.55 | 103.66 | 197.28 | 91.65 | met | 4.70 ns | 4.93 ns |
| 3 | 163.40 | 108.81 | 194.02 | 89.15 | met | 4.38 ns | 5.01 ns |
| 4 | 152.67 | 106.20 | 189.07 | 96.48 | met | 4.88 ns | 5.65 ns |

The tightest crossing on every seed is the engine reset into lane 0's core reset synchronizer (`g_lane[0].u_lane.combined_rst`). `scripts/timing_paths.py` finds no core_clk endpoint with negative slack on any seed. Seed 4 has the least margin, 0.12 ns, on lane 3's staging read pointer: the synchronized Gray pointer is decoded through six LUTs and a carry chain placed in the middle column, away from the lane's region.

```
Info:   clk-to-q  0.40  0.40 Source g_lane[3].u_lane.u_staging.u_rd_gray_sync.q_LUT4_D_C_TRELLIS_FF_Q.Q
Info:    routing  1.37  1.76 Net g_lane[3].u_lane.u_staging.u_rd_gray_sync.q_LUT4_D_C[0] (63,8) -> (68,16)
...
Info: 1.84 ns logic, 4.72 ns routing
```

Against run 18 (the same RTL with the floorplan before the carry chain change), seed 2 now finishes, seed 1 gains 1.7 MHz and seed 3 1.3 MHz, and seed 4 loses 16.3 MHz.

| Seed | core_clk, run 18 | core_clk, this run |
|---|---|---|
| 1 | 158.88 | 160.59 |
| 2 | stopped in legalisation | 157.55 |
| 3 | 162.15 | 163.40 |
| 4 | 168.95 | 152.67 |

## Rates of the full-length runs

| Case | Output | Receive link | Engines, B a cycle each |
|---|---|---|---|
| rate_2to1 | 1,125.0 MB/s | 99.8% busy | 2.047 |
| rate_3to1 | 1,171.9 MB/s | 69.3% busy | 2.119 |
| rate_4to1 | 1,171.7 MB/s | 54.1% busy | 2.116 |
| rate_tokens6 | 1,143.7 MB/s | 99.0% busy | 2.074 |
| rate_tokens_mix | 1,132.4 MB/s | 99.1% busy | 2.056 |
| rate_stored | 590.2 MB/s | 100.0% busy | 1.075 |
| rate_stored_slow_core | 590.2 MB/s | 100.0% busy | 1.075 |

## Earlier attempts

The first attempt, on a9526be at 20:40, stopped after 1 s because rumur was not installed on this machine: `make[2]: rumur: No such file or directory`. Every other target was reported as not run. rumur was installed from Debian's packages.

The second attempt, on a9526be at 20:46, passed every target but the bitstream. `make bitstream` depended on the phony `pnr` target, so it placed and routed all four seeds again and was stopped by its 900 s limit. The figures of its `pnr` step were the same as those above to the last digit. Commit 4280e51 makes `make bitstream` pack the committed seed of the last `make pnr`, and fail unless that seed met every check. Between a9526be and 4280e51 only the out-of-context baseline flow, its record and the Makefile changed, so the RTL and the floorplan of the release are those of a9526be.

## Not run or not checked

The bitstream was not loaded into a device. The unit benches (engine, realigner, crossing library, register block, receive edge) are CI steps and not release targets, so they did not run here. The dispatcher and buffer benches run outside both.
