# Release 1.1 run

`make release` on a clean clone of commit 165576f, with `build/` a link to an empty folder, started 2026-12-23 07:45:41 UTC and ended 08:41:40 UTC (56 minutes) with `PASS release`. Every figure below is a line of a target's log, gathered in `build/release/summary.txt`. The netlist, place and route and bitstream are those of the RTL measured in run records 29 and 30, and place and route gave the same figures to the last digit.

| Target | Verdict | Time | Figures |
|---|---|---|---|
| model | passed | 345 s | 8 runs without error (largest 21,851,648 states, the volume lookup), 16 removed rules each caught with its own error |
| lint | passed | 15 s | |
| test | passed | 32 s | 342 Python tests |
| sim | passed | 1,296 s | 97 of 97 short cases and scenarios |
| sim-long | passed | 331 s | 7 of 7 long cases, every volume configured, rates below |
| coverage | passed | 1,340 s | 3,839 of 3,907 lines of rtl/, 98.3%, target 90%; 97 of 97 cases passed in the coverage build; lowest sector_checker 88.2%, tx_link 89.2% |
| sim-icarus | passed | 1,955 s | ratio_2to1 under Icarus |
| sim-4state | passed | 112 s | four_state: no unknown control output after reset |
| synth | passed | 253 s | 46,769 LUT4, 3,567 CCU2C, 503 TRELLIS_DPR16X4, 48,109 flip-flops, 125 DP16KD, no multipliers |
| sim-netlist | passed | 1,226 s | netlist and RAM-shape model checks pass; ratio_2to1 on the synthesized netlist in 87 s |
| pnr | passed | 1,135 s | committed seed 1 and seeds 2 and 4 met, below |
| bitstream | passed | 4 s | `ecppack --compress` of seed 1, 1,553,236 bytes, not committed |

## Rates

Each rate case writes all 256 table entries over QSPI first, and sends every extent to a configured volume whose application tag differs from its entry only in masked-out bits, so each of the 24 OPENs of a case takes a lookup and is answered CHECKED (`24 lookup requests, 24 answers (0 unchecked, 24 checked, 0 table error), longest wait 153.3 ns`).

| Case | Output rate | Receive link busy | Engines, B a cycle each |
|---|---|---|---|
| rate_2to1 | 1,125.6 MB/s | 99.8% | 2.044 |
| rate_3to1 | 1,172.0 MB/s | 69.5% | 2.120 |
| rate_4to1 | 1,170.4 MB/s | 53.9% | 2.118 |
| rate_tokens6 | 1,143.6 MB/s | 99.0% | 2.074 |
| rate_tokens_mix | 1,132.4 MB/s | 99.1% | 2.056 |
| rate_stored | 590.2 MB/s | 100.0% | 1.075 |
| rate_stored_slow_core | 590.2 MB/s | 100.0% | 1.075 |

## Place and route

59,351 of 83,640 LUT sites (71%), 48,109 flip-flops and 125 of 208 EBRs are placed on every seed. Hold and every crossing bound are met on every seed, and every clock is checked at the specification's frequency.

| Seed | core_clk (150) | engine_clk (90) | rx_word_clk (150) | reg_clk (50) | Hold | Tightest crossing (bound 6.17 ns) | Longest lane boundary net |
|---|---|---|---|---|---|---|---|
| 1 | 171.56 | 107.61 | 222.97 | 94.43 | met | 4.60 ns | 5.21 ns |
| 2 | 159.49 | 107.42 | 219.88 | 97.83 | met | 5.31 ns | 4.76 ns |
| 3 | **146.67** | 105.53 | 224.06 | 94.18 | met | 5.09 ns | 5.28 ns |
| 4 | 152.09 | 108.25 | 214.27 | 99.00 | met | 5.15 ns | 6.00 ns |

Seed 3 misses core_clk by 0.151 ns through lane 4's command hold (run record 30). The placement of seed 1 is in runs/2026-12-23-31-placement-seed1.png.

## Earlier attempts

Two attempts failed before this run, each stopped by `scripts/release.py` at its first failure.

| Commit | Failed target | Cause | Fix |
|---|---|---|---|
| 2ff9866 | sim-netlist, after 34 s | the testbench's forced soft resets named `dut.soft_core` and `dut.soft_engine`, which the netlist does not have | 7ca216e builds them only for the RTL under Verilator |
| ea87a9f | sim-long, after 298 s | `rate_stored` and `rate_stored_slow_core` failed their busy check at 63.5%, with the output rate unchanged at 590.2 MB/s, because the busy span began at the RESYNC and took in the 1.5 ms of table writes ahead of the traffic | 165576f counts the OPEN and DATA frames from the first OPEN |

Every other target that finished in those attempts passed with the figures above.

## Not run

The planted faults run in CI, not in the release run. CI 15, `.ci/run` with an empty HOME on a clean clone of ae55587 (165576f and a change to the testbench README), printed `210 passed, 1 failed` in 32.6 minutes and exited 0. The one failure is the listed miss F11, and F5, F6, F7 and F10 were caught. The out-of-context sizes are those of run record 29, made on the same RTL of the three units.
