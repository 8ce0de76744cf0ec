# Closure on every seed

`make pnr` (seeds 1 to 4, each stopped after 3,000 s) on the RTL and floorplan of 31eab27 printed `PASS pnr`. Every seed meets every clock, hold, every crossing bound and the boundary check, each clock checked at the specification's frequency. Release 1.1 (run record 30) missed core_clk on seed 3 by 0.151 ns and met seed 4 with 0.09 ns of slack. Before any change, seeds 3 and 4 of release 1.1 were placed and routed again from the same netlist and gave the same figures to the last digit, so that their routed designs could be read.

## Causes

Seed 3 failed through lane 4's command hold. The answer registers, the command slice and the command crossing's reset synchronizer of lane 4 were placed at rows 25 to 31, in lane 3's band (lane 4 holds rows 33 to 62), while the crossing's source logic was at X114/Y45. The path went out to the crossing's ready and back into the clock enable of `answer_held`:

```
 -0.151 ns     2 endpoints  4 levels  rtl/lib/reset_sync.sv:12 -> rtl/lane.sv:289
            0.395  g_lane[4].u_lane.u_command.u_either_reset.stages_TRELLIS_FF_DI/Q  X94/Y25/SLICED.FF1
            3.685  g_lane[4].u_lane.u_command.u_acknowledge_sync.meta_TRELLIS_FF_DI_Q_LUT4_Z/D  X114/Y45/SLICEC.K0
            5.801  g_lane[4].u_lane.answer_slot_q_LUT4_C_Z_LUT4_Z/D  X97/Y31/SLICEB.K0
            6.818  nd.u_either_reset.stages_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_Z_D_TRELLIS_FF_Q/CE  X95/Y31/SLICEB.FF0
```

Seed 4's worst path was a single wire of the answer broadcast, from the lookup port in the register block, placed at the top right, to lane 2's answer register at the bottom left:

```
Info:   clk-to-q  0.40  0.40 Source u_reg_block.u_lookup.answer_state_TRELLIS_FF_Q_1.Q
Info:    routing  6.18  6.57 Net answer_check[33] (104,18) -> (34,84)
```

The 6.00 ns "lane 0 stash write enable" that the boundary report gave for seed 4 was not a boundary net. The report named a net by its own name, which yosys takes from a flop that the net leads to. That net was the clock enable of lane 0's 69 write data flops inside the dispatcher, driven by one LUT at X51/Y35 and reaching X67/Y64. It had positive slack. Read with the new check below, the longest wire across a boundary was 4.18 ns on seed 3 and 4.12 ns on seed 4, every one from a flop.

In the release 1.1 netlist the dispatcher's deepest cone was the epoch and sequence check of the decision stage (`b_epoch_ok`, `b_seq_ok`, 6 LUT levels), which compared `a_word` and, at a refresh, `b_word` with the epoch state. LUT levels are counted here in the synthesized netlist, as the longest chain of LUT4 cells from any flop to a flop's data or enable input. No other cone of the dispatcher was deeper than 5 levels in that netlist, and the frame word stage near `rtl/dispatcher.sv` line 515 reached 4.

## Fixes

| Change | Files |
|---|---|
| A lane empties an answer register a cycle after its OPEN leaves, from a flop of its own, and the hold check masks the register in that cycle. The crossing's ready no longer reaches the register's enable. | `rtl/lane.sv`, specification section Application-tag check, Lookup |
| Each lane's answers pass a relay of their own in the dispatcher's region, three registers from port to answer register instead of two. | `rtl/top.sv`, `flow/floorplan.py`, specification section Application-tag check, Resets |
| The flops of each lane's own logic (`rtl/lane.sv` and the library modules that it instantiates, 1,489 to 1,502 cells a lane with the block RAMs) are held in the lane's region. | `flow/floorplan.py`, floorplan document |
| The epoch and sequence compares are taken a cycle before the word moves to the decision stage, with the sequence number and the one after it compared, and a word that waited through a hold compared again in the hold's last cycle. | `rtl/dispatcher.sv`, specification section Credits and epochs, dispatcher bench |
| The boundary check gives each flop its unit by source file, each LUT the unit of the flops that it feeds, reads wire delays from the SDF and fails a seed on a wire over 5.9 ns or one driven by logic. | `scripts/pnr.py` |

Synthesis gives 46,794 LUT4, 3,571 CCU2C, 503 TRELLIS_DPR16X4, 48,382 flip-flops and 125 DP16KD (release 1.1: 46,769, 3,567, 503, 48,109, 125), and 59,388 of 83,640 LUT sites are placed. The relays add 234 flip-flops. In the new netlist the dispatcher's epoch and sequence cones are at most 5 levels, the frame word stage at most 5.

## Results

| Seed | core_clk (150) | engine_clk (90) | rx_word_clk (150) | reg_clk (50) | Hold | Tightest crossing (bound 6.17 ns) | Longest boundary wire (5.9 ns) |
|---|---|---|---|---|---|---|---|
| 1 | 177.30 | 106.34 | 207.00 | 108.50 | met | 4.24 ns, engine reset into lane 0 | 3.38 ns, relay to lane 0 |
| 2 | 172.53 | 108.93 | 213.95 | 106.27 | met | 4.47 ns, engine reset into lane 3 | 3.96 ns, relay to lane 0 |
| 3 | 170.79 | 111.38 | 201.09 | 105.36 | met | 4.94 ns, pin reset into the core reset | 4.02 ns, relay to lane 2 |
| 4 | 169.35 | 112.55 | 214.59 | 105.50 | met | 5.05 ns, engine reset into lane 2 | 3.23 ns, relay to lane 2 |

| Seed | Worst core_clk path of this run | Arrival with setup |
|---|---|---|
| 1 | lane 1 `stash_data_q` through the SECDED encoder into `stash_word` | 5.640 ns (1.48 ns logic) |
| 2 | register block log source into the log crossing's distributed RAM | 5.796 ns |
| 3 | dispatcher `desc_load` into the open offer enables | 5.855 ns |
| 4 | lookup port `ev_table_error` into the log crossing's distributed RAM | 5.905 ns |

## Before and after

| Seed | core_clk, release 1.1 | core_clk, this run | Tightest crossing, before and after | Longest boundary net, old report | Longest boundary wire, new check, before and after |
|---|---|---|---|---|---|
| 1 | 171.56 | 177.30 | 4.60, 4.24 ns | 5.21 ns | not rerun, 3.38 ns |
| 2 | 159.49 | 172.53 | 5.31, 4.47 ns | 4.76 ns | not rerun, 3.96 ns |
| 3 | **146.67** | 170.79 | 5.09, 4.94 ns | 5.28 ns | 4.18, 4.02 ns |
| 4 | 152.09 | 169.35 | 5.15, 5.05 ns | 6.00 ns | 4.12, 3.23 ns |

## Attempts that failed

The write data registers of the dispatcher were first loaded in every cycle, to remove the enable that the old report had named. Yosys then merged the six lanes' copies into one set despite the `keep` attribute on the process, and each lane's staging and stash data registers into one, 876 flip-flops fewer, so one flop would have driven all six lanes. The enable was kept, since that net met timing on every seed.

The first version of the early epoch compare refreshed `a_epoch_ok` in place at the end of a hold. The register then selected between two 8-bit compares, and abc9 mapped it as a chain of 7 LUT levels. Each compare now has a flop of its own, and the decision stage selects between flops.

## Function and out of context

The checks below ran on the RTL of 31eab27 after the full-size run.

| Check | Command | Result |
|---|---|---|
| Lint, Python tests | `make lint`, `make test` | pass, 342 tests |
| Top-level testbench | `make sim TB_JOBS=3 TB_BUILD_JOBS=3` | 97 of 97 short cases and scenarios pass |
| Dispatcher bench | `make bench-dispatcher` | `PASS dispatcher`: six Verilator runs, Icarus and the lane bench, before and after the case `resync_behind` was added |
| Four-state run | `make sim-4state` | `PASS four_state` |
| Dispatcher alone, 220 MHz | `flow/ooc/dispatcher.sh dispatcher` (seed 1, then seeds 2 to 4) | 218.53, 206.70, 218.34, 226.65 MHz, pass on seed 4 (release 1.1: 221.34, 222.27, 225.78, 205.85); 3,151 LUTs, 4,120 flip-flops (3,104 and 4,105) |
| Lane alone, both clocks a third above their own | `flow/ooc/dispatcher.sh lane` | core_clk 183.18, 190.91, 196.46, 191.20 MHz against 200, engine_clk 129.40, 131.82, 130.98, 126.23 against 120; `FAIL: no seed meets both lane clocks` |

The lane's core_clk miss out of context is the lane FIFO block RAM's clock-to-output of 4.26 ns into its read register on every seed, as in release 1.1 (README known issue 2), and none of the changed logic is on it. The dispatcher's worst paths out of context run from `apply_epoch`, `desc_load` and `c_alloc_set` into the table enables, 4 LUT levels each, and none of the new compares is among them.

## Checks seen to fail

The boundary check was seen to fail twice on release 1.1 seed 4 with a changed SDF: with one command wire into lane 0 raised to 6.62 ns (`OVER`, `NOT met`, `FAIL pnr`) and with a dispatcher LUT put in place of that wire's source flop (`1 from logic`, `FAIL pnr`).

The dispatcher bench's new assertion compares every decided word's epoch and sequence checks with compares taken at the move. With the sequence step ignored (`b_seq_ok` taken from the expected number alone), seed 1 failed with 48 errors (`word 0001010100001000 decided with epoch check 0 and sequence check 1, direct compares 0 and 0`). With the epoch compare of a word that waited through a hold left out, the whole bench first passed, because no case held a header in the first stage through an epoch change. The case `resync_behind` was added, which sends two one-word DATA frames right behind a RESYNC, and that copy then failed (`word 2130100100790001 decided with epoch check 1 and sequence check 0, direct compares 0 and 0`), while the design passes it.

## Not done or not checked

The lane selection's `single_entry` priority encoder (`rtl/dispatcher.sv`, the register stage near line 333) maps to 6 LUT levels in the new netlist, where it had at most 5 in release 1.1, although its logic did not change. It is not a compare, it is not on any seed's worst path, and it was left. The masked hold check and the kept answer of the leave cycle only matter when an answer arrives within a cycle of its slot's previous OPEN leaving, which the protocol excludes, so no test can tell them from the simpler form. Seeds 1 and 2 of release 1.1 were not placed again, so their boundary wires under the new check are not known. The units were timed out of context after the full-size run, not before it. The netlist smoke test, the Icarus run of a top case, the rate runs, coverage, `make model` and the planted faults were not run on this RTL.
