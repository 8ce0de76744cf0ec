# Release 1.2

`make release` on a clean clone of a7aa868 into an empty build folder, 09:22:23 to 10:19:25 UTC (57 minutes), printed `PASS release`. The chains ran side by side after the models, as `scripts/release.py` orders them.

| Target | Time | Result |
|---|---|---|
| model | 400 s | 8 runs pass, largest 21,851,648 states (`lookup`); 16 removed rules caught, each with its own error |
| lint | 22 s | pass |
| test | 111 s | `387 passed` |
| sim | 1,016 s | `99 of 99 cases passed` |
| sim-long | 1,011 s | `28 of 28 cases passed`, every rate figure equal to run record 39 |
| coverage | 861 s | `rtl line coverage 3880 of 3948 lines, 98.3% against a target of 90%`, 99 cases passed in the coverage build |
| sim-icarus | 2,217 s | `PASS ratio_2to1` |
| sim-4state | 135 s | `PASS four_state` |
| synth | 355 s | 46,832 LUT4, 3,565 CCU2C, 48,484 flip-flops, 125 DP16KD |
| sim-netlist | 1,505 s | netlist checks pass, `6 of 6 cases passed`, 85 to 189 s a case |
| pnr | 1,265 s | `PASS pnr`, all four seeds met, the figures of run record 43 |
| bitstream | 2 s | 1,551,109 bytes |

```
seed 1: exit 0, met, hold violations 0
  core_clk       159.49 MHz against  150.01 MHz PASS
  engine_clk     112.25 MHz against   90.00 MHz PASS
  reg_clk        102.84 MHz against   50.00 MHz PASS
  rx_word_clk    212.40 MHz against  150.01 MHz PASS
```

Lowest line coverage by file: sector_checker 88.2%, tx_link 89.2%, buffer_secded_decode 92.0%. The dispatcher is at 99.8% (944 of 946 lines).

The placement of seed 1 is in runs/2026-12-24-44-placement-seed1.png.

Not run in the release: the unit benches outside CI (dispatcher bench, buffer bench) and the out-of-context flows. The dispatcher bench passed on this dispatcher (run record 41); the buffer bench was last run on the buffer of release 1.1, which is unchanged. The planted faults ran in CI 18 (run record 43).
