# Free injection relays, every seed

`make pnr` on bc9b6d6, where the six injection relays of run record 42 are left to the placer. Synthesis gives 46,832 LUT4, 3,565 CCU2C, 503 TRELLIS_DPR16X4, 48,484 flip-flops and 125 DP16KD, and 59,406 of 83,640 LUT sites are placed. `PASS pnr`, every seed met:

| Seed | core_clk (150) | engine_clk (90) | rx_word_clk (150) | reg_clk (50) | Hold | Tightest crossing (6.17 ns) | Longest boundary wire (5.9 ns) |
|---|---|---|---|---|---|---|---|
| 1 | 159.49 | 112.25 | 212.40 | 102.84 | met | 4.52 ns, pin reset into the epoch reset | 3.80 ns |
| 2 | 164.23 | 105.52 | 202.96 | 109.49 | met | 5.80 ns, engine reset into lane 3 | 3.39 ns |
| 3 | 150.99 | 102.38 | 201.69 | 105.95 | met | 4.51 ns, engine reset into lane 2 | 3.62 ns |
| 4 | 170.88 | 112.28 | 202.18 | 108.57 | met | 4.56 ns, pin reset into the core reset | 4.14 ns |

The release run (run record 44) placed and routed the same netlist and gave the same figures to the last digit.

Seed 3 meets core_clk with 0.04 ns of slack. Its worst path is the one that was worst on seed 3 in run record 34, from the dispatcher's descriptor load through the staging state into the enable of `stage_slot`, 5 LUT levels with 5.33 ns of routing across the dispatcher's region:

```
routing 1.01 1.41 u_dispatcher.desc_load_..._Q[1] (52,62) ->
routing 1.49 3.07 u_dispatcher.desc_load_... 
routing 0.57 3.82 u_dispatcher.desc_load_..._Z[3] (64,45) ->
routing 0.33 4.33 u_dispatcher.stage_loaded_..._D[1] (64,35) ->
routing 0.97 5.48 u_dispatcher.stage_loaded_..._Z[2] (64,35) ->
routing 0.96 6.62 u_dispatcher.stage_slot_TRELLIS_FF_Q_CE_LUT4_C_Z (61,38) ->
```

That logic did not change in this release, and on seeds 1 and 3 of run record 41 the same path was the worst at 6.01 and 6.30 ns. It was not reworked. The worst paths of seeds 2 and 4 are single wires of 2.95 to 2.99 ns, the core reset from the centre flop to lane 3 and lane 3's pop to the buffer.

## CI 18

`.ci/run` on a clean clone of bc9b6d6 with an empty HOME, 08:24:33 to 08:42:15 UTC (17.7 minutes), with this place and route running beside it on four cores: `213 passed, 1 failed`, the one failure the listed miss F11, exit 0.

```
top testbench built in 114 s, 261 s CPU
PASS synthesis and pack (360 s, 380 s CPU)
PASS register block bench (415 s, 448 s CPU)
PASS top testbench, icarus four-state run (137 s, 137 s CPU)
PASS top testbench (971 s, 4817 s CPU)
PASS planted faults (1061 s, 5327 s CPU) only listed misses failed: F11
ci: 1061 s on 15 cores
```

The 99 short cases and scenarios pass, among them `stale_behind_epoch_start`.

## CI 19

`.ci/run` on a clean clone of dee6759 (the release commit with this README and the run records) with an empty HOME on an otherwise idle machine, 10:32:40 to 10:49:17 UTC (16.6 minutes, `ci: 994 s on 15 cores`): `213 passed, 1 failed`, the listed miss F11, exit 0.
