# dunmurry-pi

Production image of a protection-information regenerating decompressor for the LFE5U-85F, speed grade 8, CABGA756. Compressed extents arrive from the controller ASIC on an eight-lane LVDS link. Six LZ engines decompress them, six realigners recompute and check the T10 guard and reference tag of every 4 KB sector, and the checked-sector buffer returns the sectors on a sixteen-lane LVDS link.

| Document | Contents |
|---|---|
| doc/specification.rst | frames, LZ format, status codes, lane words, credits and epochs, ECC, resets, derived sizes and margins |
| doc/interface.rst | ports, link timing budgets, output records, requests that meet, QSPI and the register map |
| doc/clocks.rst | clocks, PLL settings, every clock crossing with its bound, resets |
| doc/pins.rst | pin and bank plan, frozen |
| doc/floorplan.rst | regions of the lanes and the middle column, boundary registers |
| doc/design_review.rst | review findings, fixes and the test or run that covers each |
| doc/buffer_control_change.rst | a reviewed change to the checked-sector buffer, not yet built: codes for its control state, read-out checks, outcomes, injection and status |
| doc/protocol_models.rst | the Murphi models of the extent lifecycle and the sector path |
| doc/verification.rst | primitive models and testbenches |

## Building and testing

The test command is

    make ci

It runs `scripts/ci.py`, which lints the RTL with Verilator, runs the Python tests (reference model, pin plan, documents), the crossing-library bench, the engine and realigner unit benches, the receive-link edge bench, the register-block bench, the self-checking top-level testbench on every short case and scenario under Verilator and the four-state run under Icarus, synthesizes the whole design with `synth_ecp5` and packs it with nextpnr for the device, checks the synthesis log and the cell models of the netlist, and runs the planted-fault check. It ends with a line `N passed, N failed`, and `.ci/run` installs what it needs and calls it.

The steps form one dependency graph over every core of the machine (`scripts/ci.py --jobs` sets another count). The Verilator build of the top-level testbench starts first, then synthesis and the register-block bench with its planted-fault copies, the other planted-fault copies and the short benches. Each top-level case is a task of its own, started longest first by the times of the last run in the same build folder (`build/ci/schedule.txt`, which lists every task with its start, end and CPU time). The control copy of a planted-fault check that runs the top-level testbench takes the main checkout's binary only when every file that Verilator read for it is byte-identical in the copy, and the check still runs in the copy. The make that Verilator runs also reads tb/top/compile.mk, which compiles the files that hold only code run once at time zero (the case loader among them) without optimization, because gcc spends eight minutes at -O2 on that one function; it stops the build if it finds no such file.

Tools: yosys with `read_slang`, nextpnr-ecp5, ecppack, the Trellis database, Verilator 5, Icarus Verilog 13, Python 3.11 with pytest, and rumur for `make model`.

| Target | What it does |
|---|---|
| `make ci` | every landing check, as above |
| `make lint`, `make test`, `make sim`, `make sim-icarus` | single steps of the above |
| `make bench-engine`, `make bench-checker`, `make bench-lib`, `make bench-regs`, `make bench-rx-edge` | unit benches |
| `make bench-dispatcher`, `make bench-buffer` | dispatcher and buffer benches, outside CI |
| `make synth`, `make pack` | whole-design synthesis and pack; synthesis is redone only when the content of its inputs changes |
| `make pnr` | full-size place and route on seeds 1 to 4 with the floorplan of flow/floorplan.py, each seed stopped after 3,000 s, clock targets of the specification, clock, hold, crossing and boundary checks, placement picture |
| `make bitstream` | `ecppack` of the committed seed of the last `make pnr`, which must have met every check |
| `make sim-long` | full-length rate runs in Verilator, 28 cases at extents of 1, 2, 4, 8 and 16 sectors and of mixed sizes |
| `make coverage`, `make sim-netlist`, `make sim-4state` | line coverage, six cases on the synthesized netlist (the netlist build takes about 45 minutes), four-state run |
| `make netlist-checks` | synthesis-log check and cell-model check of the netlist |
| `make model` | the Murphi models (outside CI) |
| `make faults` | the planted faults of tests/faults.tsv |
| `make release` | every release target in one command, from a clean checkout into an empty build folder; stops at the first failure and writes `build/release/summary.txt` |
| `make cases` | writes tests/cases again from the reference model |

Build products go to `build/`, which may be a link to a cache folder.

## Release 1.0

Release 1.0 is commit 4280e51. Its RTL and floorplan are those of a9526be, and the commits after a9526be up to it change the Makefile, the out-of-context baseline flow and run records only. `make release` on a clean clone of 4280e51 with an empty build folder passed every target in 45 minutes (runs/2026-12-22-25-release-1.0.md). Every figure in this section comes from that run.

| Target | Result |
|---|---|
| Murphi models | `make model` passed in 388 s; each of seven removed rules is seen to fail with its own counterexample | 10,630,076 states in the largest run | release run, runs/2026-12-22-25-release-1.0.md; doc/protocol_models.rst |
| Lint and Python tests | pass; 267 tests |
| Top-level testbench, Verilator | 70 of 70 short cases and scenarios |
| Full-length rate runs | 7 of 7: 1,125.0 MB/s on 2:1, 1,171.9 on 3:1, 1,171.7 on 4:1, 1,143.7 on 6-byte matches, 1,132.4 on the token mix; stored extents 590.2 MB/s with the receive link 100% busy, also with the core clock 200 ppm slow |
| Line coverage of rtl/ | 97.8% (3,620 of 3,700 lines), target 90%; every one of the 70 cases passed in the coverage build | lowest sector_checker 88.0%, tx_link 89.2% | release run, runs/2026-12-22-25-release-1.0.md |
| Icarus run and four-state run | ratio_2to1 passes under Icarus; no unknown control output after reset |
| Synthesis | 46,246 LUT4, 3,492 CCU2C, 45,739 flip-flops, 125 DP16KD, no multipliers |
| Netlist smoke test | ratio_2to1 passed on the synthesized netlist | 89 s run | release run, runs/2026-12-22-25-release-1.0.md |
| Place and route, four seeds | every seed meets every clock, hold and crossing bound, each clock checked at the specification's frequency; core_clk 160.59, 157.55, 163.40 and 152.67 MHz against 150 on seeds 1 to 4; engine_clk 103.66 to 108.81 (90); rx_word_clk 189.07 to 201.45 (150); reg_clk 89.15 to 96.48 (50); tightest crossing 5.47 ns against 6.17 ns |
| Bitstream | 1,531,274 bytes from seed 1, not committed and not loaded into a device |

Two earlier attempts are in the same record: one stopped because rumur was missing, and one passed everything but the bitstream, whose target placed and routed all four seeds again and ran out of time (fixed in 4280e51).

## Release 1.1, application-tag check

Release 1.1 is commit 165576f. It adds the application-tag check: the volume table in the upper half of the register block's log EBR, the lookup port with numbered requests, the hold at each lane's command slice, the compare in the realigner with sector status bit 3, three core counters, log entry type 5 and the TABLE class of ECC_INJECT, with the specification, interface, clock plan, review rows L1 to L6, a Murphi model of the lookup, the reference model, 29 application-tag top-level cases and the register-bench case `log_pop_lookups`. Each lane has its own reset join and injection registers, and every counter event is registered at its set (known issues 17, 19 and 20). The write arbiter now also takes an end request for a lane that has left its reset, which a new case showed was needed (known issue 22). The image keeps 125 EBRs and every pin of the frozen plan.

`make release` on a clean clone of 165576f with an empty build folder passed every target (runs/2026-12-23-31-release-1.1.md). Every figure in this table comes from that run, except the out-of-context sizes (run record 29, on the same RTL of those units) and the planted faults (CI 15). Two earlier attempts failed, on the netlist build of the testbench and on the busy figure of the stored rate runs, and are in the same record with their fixes.

| Target | Result |
|---|---|
| Out of context against release 1.0 | every realigner and register unit figure within a tenth: realigner 893 LUT4, 945 LUT sites, 585 flip-flops, 0 EBR (ceilings 970, 1,038, 605, 0); register unit 3,102 LUT4, 5,760 LUT sites, 5,628 flip-flops, 1 EBR (ceilings 3,470, 6,218, 5,694, 1) |
| Murphi models | 8 runs pass, largest 21,851,648 states (volume lookup); each of 16 removed rules is caught with its own error |
| Lint and Python tests | pass; 342 tests |
| Top-level testbench, Verilator | 97 of 97 short cases and scenarios, 29 of them application-tag cases |
| Full-length rate runs, every volume configured | 7 of 7, every OPEN answered CHECKED: 1,125.6 MB/s on 2:1, 1,172.0 on 3:1, 1,170.4 on 4:1, 1,143.6 on 6-byte matches, 1,132.4 on the token mix; stored extents 590.2 MB/s with the receive link 100% busy, also with the core clock 200 ppm slow; a lookup waits at most 153.4 ns |
| Line coverage of rtl/ | 98.3% (3,839 of 3,907 lines), target 90%; every one of the 97 cases passed in the coverage build; lowest sector_checker 88.2%, tx_link 89.2%, lookup_port 100% |
| Icarus run and four-state run | ratio_2to1 passes under Icarus; no unknown control output after reset |
| Synthesis | 46,769 LUT4, 3,567 CCU2C, 48,109 flip-flops, 125 DP16KD, no multipliers |
| Netlist smoke test | ratio_2to1 passed on the synthesized netlist in 87 s |
| Place and route, four seeds | committed seed 1 and seeds 2 and 4 meet every clock and hold, each clock checked at the specification's frequency; core_clk 171.56, 159.49, **146.67** and 152.09 MHz against 150 on seeds 1 to 4 (seed 3 misses by 0.151 ns, known issue 21); engine_clk 105.53 to 108.25 (90); rx_word_clk 214.27 to 224.06 (150); reg_clk 94.18 to 99.00 (50); every crossing within its bound on every seed, tightest 5.31 ns against 6.17 ns |
| Planted faults | 8 of 9 live rows caught, among them F5 and F6 in the compare and F7 and F10 in the lookup port; F11 is a listed miss that no check can see, F8 and F9 are retired (known issue 26) |
| Bitstream | 1,553,236 bytes from seed 1, not committed and not loaded into a device |

## Release 1.2

Release 1.2 is commit a7aa868. Against release 1.1 it carries the closure changes of run record 34 (lane answer registers emptied from flops of their own, answer relays, the dispatcher's early epoch and sequence compares, lane flops held in their regions), the rate cases by extent size and the testbench ASIC's grant order (run records 38 and 39), the checks of run record 33, the dispatcher's hold behind a header with no payload word (run record 41), a relay register for each lane's core-side ECC injection request (run records 41 to 43), and corrected and completed documents (specification, interface, and every crossing in the clock and reset plan). The protection of the buffer's control state is specified and reviewed but not built (known issue 5).

`make release` on a clean clone of a7aa868 with an empty build folder passed every target (runs/2026-12-24-44-release-1.2.md). Every figure in this table comes from that run, except the planted faults (CI 18 on bc9b6d6, whose RTL, tests and flow are those of a7aa868) and the dispatcher out of context (run record 41).

| Target | Result |
|---|---|
| Murphi models | 8 runs pass, largest 21,851,648 states (volume lookup); each of 16 removed rules is caught with its own error; 400 s |
| Lint and Python tests | pass; 387 tests |
| Top-level testbench, Verilator | 99 of 99 short cases and scenarios, among them `stale_behind_epoch_start` and `small_extents` |
| Full-length rate runs, every volume configured | 28 of 28, every OPEN answered CHECKED, the same figures as run record 39 (the table under Status); lowest 1,039.4 MB/s (token mix, mixed sizes), one-sector extents 1,053.4 to 1,062.4 MB/s; stored extents keep the receive link 100.0% busy at every size, also with the core clock 200 ppm slow |
| Line coverage of rtl/ | 98.3% (3,880 of 3,948 lines), target 90%; every one of the 99 cases passed in the coverage build; lowest sector_checker 88.2%, tx_link 89.2%, dispatcher 99.8% |
| Icarus run and four-state run | ratio_2to1 passes under Icarus; no unknown control output after reset |
| Synthesis | 46,832 LUT4, 3,565 CCU2C, 48,484 flip-flops, 125 DP16KD, no multipliers; 59,406 of 83,640 LUT sites placed |
| Netlist run | 6 of 6 cases pass on the synthesized netlist (`ratio_2to1`, `ratio_stored`, `decode_1`, `apptag_escape`, `lanes_twelve`, `core_reset_sequence`), 85 to 189 s each |
| Place and route, four seeds | **every seed meets** every clock at the specification's frequency, hold, every crossing bound and the lane boundary check; core_clk 159.49, 164.23, 150.99 and 170.88 MHz against 150 on seeds 1 to 4 (seed 3 with 0.04 ns of slack, known issue 1); engine_clk 102.38 to 112.28 (90); rx_word_clk 201.69 to 212.40 (150); reg_clk 102.84 to 109.49 (50); tightest crossing 5.80 ns against 6.17 ns; longest lane boundary wire 4.14 ns against 5.9 ns, every one from a flop |
| Dispatcher out of context, 220 MHz | 211.69, 222.92, 221.73 and 222.57 MHz on seeds 1 to 4, 3,169 LUTs, 4,120 flip-flops |
| Planted faults | 9 of 10 live rows caught; F11 is a listed miss that no check can see, F8 and F9 are retired (known issue 26) |
| Bitstream | 1,551,109 bytes from seed 1, not committed and not loaded into a device |

## Status

Status at the commit that carries this README. Its RTL, tests and flow are those of release 1.2 (a7aa868), and the commits after it change this README and run records only. The figures name the run they come from, and the run records are in runs/. "Release run" is the release 1.2 run above. "CI" (CI 18) means the run of `.ci/run` on a clean checkout of bc9b6d6 with an empty HOME, which printed `213 passed, 1 failed` in 17.7 minutes, the one failure being the listed miss F11, and exited 0; the commits from bc9b6d6 to a7aa868 add run records only. CI 19 on dee6759, which adds this README's release 1.2 figures, gave the same result in 16.6 minutes on an otherwise idle machine.

| Item | State | Figure | Run |
|---|---|---|---|
| Specification, interface, clock and reset plan, floorplan, review table | written | review findings R1 to R12, S1 to S28, L1 to L6 and B1 to B17 | |
| Buffer control-state change | specified and reviewed, **not built** (known issue 5) | review findings B1 to B17 | doc/buffer_control_change.rst |
| Pin and bank plan | frozen, checked against the Trellis database; the frozen check was seen to fail on a changed copy | 39 pins, banks 1, 2, 3 and 6 | runs/pins-frozen-check.md |
| Reference model, cases, pin and document checks | 49 short and 27 long cases; the Python tests pass | 387 tests | CI, release run |
| Murphi models | `make model` passed in 400 s; each of 16 removed rules is seen to fail with its own counterexample | 21,851,648 states in the largest run | release run; doc/protocol_models.rst |
| Engine rate alone, out_ready high | met | 5.91 B a cycle on 2:1, 3.03 on 6-byte matches, 2.72 on the token mix, 7.98 on stored data, against 1.85 | engine unit bench in CI 8 and CI 9 |
| Unit benches | engine: every group passes; realigner: 13 of 13 groups; crossing library, register block (saturation check seen to fail on two broken counter stops) and receive edge bench (4 checks) pass in CI; the dispatcher bench (with the cases `batch_ends`, `reset_header`, `resync_behind` and `behind`, and the assertions on the early tag compares, on every decided header's epoch and sequence compares against the registers of its cycle and on no header decided during an epoch change) and the buffer bench (Verilator seeds 1 to 4, Icarus) pass outside CI; the buffer bench catches 15 of its 16 planted mutants (known issue 30) | | CI; dispatcher bench on the dispatcher of this commit (runs/2026-12-24-41-frame-behind-trigger.md); register bench (runs/2026-12-23-33-checks-seen-to-fail.md); buffer bench on the RTL of b4a5e66 |
| Top-level testbench, Verilator | 99 of 99 short cases and scenarios pass, among them `small_extents` (one-sector and mixed-size extents, every lane with a queued extent) and `stale_behind_epoch_start` (old-epoch frames right behind a RESYNC and a zero-count DATA frame); the assertion `end_request_wait` checks every case | drifting forwarded clock 150 ppm fast with 40 ppm wander, PLL B 100 ppm off PLL A | CI, release run |
| Four-state run under Icarus | passes | | CI, release run |
| Whole-design synthesis and pack | fits | 59,406 of 83,640 LUT sites (71%; 46,832 LUT4 and 3,565 CCU2C), 48,484 flip-flops, 125 of 208 EBR, no multipliers | release run, and the pack in CI |
| Full-size place and route, four seeds | **met on all four seeds**: every clock at the specification's frequency, hold, every crossing bound and the lane boundary check; `make pnr` prints `PASS pnr` | core_clk 159.49, 164.23, 150.99 and 170.88 MHz against 150 (seed 3 with 0.04 ns of slack); engine_clk 102.38 to 112.28 (90); rx_word_clk 201.69 to 212.40 (150); reg_clk 102.84 to 109.49 (50); tightest crossing 5.80 ns against 6.17 ns; longest lane boundary wire 4.14 ns against 5.9 ns, every one from a flop | release run; runs/2026-12-24-43-free-injection-relays.md gave the same figures |
| Units out of context | see known issue 2 for the misses | realigner 157.46 to 165.43 MHz (120); dispatcher 211.69 to 222.92 (220); register unit core_clk 196.04 to 217.82 (200), reg_clk 99.85 to 109.35 (67); engine 138.2 to 146.3 (120 aimed); lane with engine and realigner: engine_clk 126.23 to 131.82 (120), core_clk 183.18 to 196.46 (200); buffer 226.7 to 243.5 (222); transmit link 254.8 to 268.7 (200); receive link core side 227 to 236, word side 199.2 to 215.3 (200) | dispatcher: runs/2026-12-24-41-frame-behind-trigger.md; lane: runs/2026-12-23-34-every-seed-closure.md; realigner and register unit: runs/2026-12-23-29-ooc-after-change.md; engine: runs/2026-12-22-18-final-commit.md; buffer and transmit link on the RTL of b4a5e66; receive link from runs/2026-12-21-rx-link-ooc.md |
| Planted faults | F1 (constraints), F2 and F4 (receive alignment), F3 (write arbiter), F5 and F6 (application-tag compare), F7, F10 and F12 (lookup port) caught; F11 a listed miss; F8 and F9 retired | 9 of 10 live rows caught | CI (CI 18) |
| Full-length rate runs in Verilator, every volume configured | 28 of 28 pass, at extents of 1, 2, 4, 8 and 16 sectors and of 1 to 16 sectors drawn uniformly; the table below | lowest output 1,039.4 MB/s (token mix, mixed sizes), one-sector extents 1,053.4 to 1,062.4 MB/s; stored extents keep the receive link 100.0% busy at every size, also with the core clock 200 ppm slow | release run, with the figures of runs/2026-12-23-39-rates-on-closure-rtl.md to the last digit; runs/2026-12-23-38-rates-by-extent-size.md for the bounds and causes |
| Line coverage of rtl/ | 98.3% (3,880 of 3,948 lines), target 90% | lowest sector_checker 88.2%, tx_link 89.2% | release run |
| Netlist run | six cases pass on the synthesized netlist: `ratio_2to1`, `ratio_stored`, `decode_1` (malformed token), `apptag_escape` (table over QSPI), `lanes_twelve` (one-sector extents on every lane), `core_reset_sequence` (soft reset over QSPI); the same records as the RTL run | 85 to 189 s a case after the netlist build | release run |
| CI time | within the twenty minutes aimed at | 17.7 minutes on a clean checkout of bc9b6d6 with a place and route on four cores beside it; CI 17 took 17.4 minutes on an otherwise idle machine | CI; runs/2026-12-24-43-free-injection-relays.md, runs/2026-12-23-40-ci-after-integration.md |
| Bitstream of a timing-clean image | `ecppack --compress` of seed 1 gave 1,551,109 bytes, not committed and not loaded into a device | | release run |

Output rate by extent size, MB/s, every OPEN answered CHECKED (release run; `make sim-long` on 379441d gave the same figures, runs/2026-12-23-39-rates-on-closure-rtl.md). Stored extents are judged by the receive link, which must be at least 99% busy from the first OPEN; the other streams by the 1,000 MB/s of output that the requirements ask at 2:1 and above. The compressed ratio of the 2:1 and token-mix streams is 1.91 to 1.94 after framing.

| Stream | 1 sector | 2 sectors | 4 sectors | 8 sectors | 16 sectors | 1 to 16 sectors |
|---|---|---|---|---|---|---|
| 2:1 | 1,061.5 | 1,089.8 | 1,084.6 | 1,103.0 | 1,121.5 | 1,115.4 |
| 4:1 | 1,053.4 | 1,127.7 | 1,158.9 | 1,163.7 | 1,165.3 | 1,162.2 |
| token mix | 1,062.4 | 1,105.5 | 1,091.3 | 1,117.5 | 1,123.6 | 1,039.4 |
| stored (receive link busy) | 582.9 (100.0%) | 585.0 (100.0%) | 587.2 (100.0%) | 586.5 (100.0%) | 586.8 (100.0%) | 586.2 (100.0%) |
| stored, core clock 200 ppm slow | 583.7 (100.0%) | | | | 586.8 (100.0%) | |
| 3:1, 6-byte matches | | | | | 1,163.1, 1,132.3 | |

## Known issues

Each item names its reason. Figures come from the runs named in the status table.

1. Timing margins. In the release 1.2 run every seed meets core_clk, but seed 3 only with 0.04 ns of slack (150.99 MHz). Its worst path runs from the dispatcher's descriptor load through the staging state into the enable of `stage_slot`, 5 LUT levels with 5.33 ns of routing across the dispatcher's region; it was the worst path on seeds 1 and 3 of run 41 too and on seed 3 of run 34, its logic did not change in this release, and it was not reworked (run record 43). The other seeds have 0.40 to 0.81 ns of slack. The tightest crossing is the engine reset into lane 3's core reset synchronizer, 5.80 ns against 6.17 ns on seed 2. Place and route results move widely between seeds and small netlist changes: seed 4 went from 169.35 MHz in run 34 to 144.86 MHz in run 41 with only the dispatcher's hold changed, through one injection wire that is now relayed (item 21). The dispatcher's clock enable for lane 0's 69 write data flops is a long net inside the dispatcher (6.0 ns on seed 4 of release 1.1) with positive slack; loading those flops every cycle removed the enable but let yosys merge the six lanes' copies despite `keep`, and was not adopted.
2. Out of context, the lane's core side reaches 183.18 to 196.46 MHz against the aim of 200 MHz (run 34). Its only failing path is the lane FIFO block RAM's clock-to-output (4.26 ns) into the read register, which has more than 1 ns of slack at 150 MHz in the full device; the block RAM's own output register is not used, because the read side would need another stage. The dispatcher reaches 211.69, 222.92, 221.73 and 222.57 MHz on seeds 1 to 4 against the 220 MHz that it is given (run 41), and its worst paths are not in the logic that the hold change or the closure changed. Its lane-selection encoder (`single_entry`, near line 333) now maps to 6 LUT levels with unchanged logic. Some paths map to more LUT levels than their logic needs, because abc9's LUT model gives input A 141 ps and inputs C and D 379 ps and so trades a level for a fast pin, while nextpnr gives every input 0.18 ns and permutes them. Raising abc9's wire delay to 750 ps was tried and did not change the full-size result (run record 11), and the flow keeps the default.
3. The units are larger than the estimates of the requirements: the whole design places 59,406 LUT sites (46,832 LUT4 and 3,565 CCU2C, release 1.2 run) against the 48,000 estimated, the register block as the requirements' table counts it 5,653 LUT sites out of context in release 1.0 and 5,760 in release 1.1 (run records 22 and 29; 62 counters of 32 bits and their read multiplexer), the engine 5,557 against 4,200, the dispatcher about 3,100 against 2,000, the buffer 5,087. The boundary registers and the timing rework added about 8,000 flip-flops (48,484 in all in the release 1.2 run). The estimates are not targets, so nothing was trimmed.
4. A reset of the source side alone of a four-phase handshake loses a transfer that the destination has not yet captured (two or three destination cycles after acceptance). In this design that happens only at a loss of PLL B lock for the crossings from reg_clk to core_clk; a reset of the destination alone neither loses nor repeats a transfer.
5. Not built: the protection of the checked-sector buffer's control state. Release 1.1 leaves these weaknesses of the write arbiter and merger: an EXTENT_END record whose queue copy is also bad gets no EXTENT_END; a ready-queue entry's slot number is used before its parity is checked; the arbiter's extent table, the per-lane slot flops and the other control state beside the RAMs have no code; the PI word of a slot-table entry and the ready queue cannot be aimed at by injection. The change that closes them (three copies of the state that must survive, read-out checks of sector and record identity, delivered count and guard, output word parity, new ECC_INJECT targets, detail 16) is specified in doc/buffer_control_change.rst and was reviewed, and the findings B1 to B17 are in the design review; none of the top-level cases that its rows name exists in the project yet. A trial build of part of it, which did not land, more than doubled the buffer out of context (9,148 LUT4 and 8,373 flip-flops against 4,067 and 6,132) and reached 170.82 to 196.31 MHz against the 200 MHz aim, and no full-size run was made of it.
6. Until an extent's BOUNDARY command arrives after an early end, the engine's reader still limits itself by the compressed length, so the queued extent's words would be lost if they were staged before that BOUNDARY. The credit round trip prevents it, and the `boundary_race` assertion checks the order at the top level (about 2 us of margin was seen), but it is not held by construction.
7. The receive link resolves word alignment only within one bit, so every lane, the frame lane included, must be within one UI of lane 0; a single idle word between training words can show false frame-lane errors at one sampling phase. The link budgets rest on assumed figures, marked in the interface document, and the REGMODE of each half of the frame FIFO's 36-bit EBRs follows nextpnr's timing model and the netlist model, not a measurement.
8. A QSPI read at 12.5 MHz leaves 2 ns of margin on assumed pad and board delays.
9. The window corrected and uncorrectable counts step once per read, so one stored error read twice counts twice.
10. Testbench reach and coverage: five of the six every-case protocol assertions and the cases `ecc_lane_status_double`, `stale_after_core_reset`, `rx_reset_first_access` and `boundary_race` read or force RTL names and cannot run on the netlist; forced disturbances run only under Verilator. `end_before_report` does not hold the dispatcher busy as the counterexample describes, and after the engine reset the reopen follows the release of the ASIC's hold rather than the EXTENT_END itself. The frame FIFO port force would hide a real word present in the same cycles; this is not checked. The dispatcher bench models two lane cycles each way, the lane takes one. The realigner unit benches no longer inject lane FIFO faults, which the top-level `ecc_lane_*` cases cover. `engine_reset_first_access` makes its first lane command about 990 core_clk cycles after the engine reset ends, not in the first engine cycle, and the old-epoch frame that `rx_reset_first_access` sends on the pins in the first cycle after the receive reset is lost in training, so only the frame forced at the frame FIFO port is checked as stale there.
11. Six cases run on the netlist (release 1.2 run), and the other cases that need no RTL names were not run there; the netlist run skips the testbench assertions that read RTL names. The netlist testbench build takes about 45 minutes, and the synthesis stage is redone when the build folder is named by another path. The DP16KD model leaves two ports on one word in one cycle to the simulation order. The engine unit bench takes 43 minutes under Icarus and runs only under Verilator in CI; the Icarus run of a whole top case (41 minutes) is outside CI.
12. The Murphi extent model runs three tags without frame loss and leaves SECTOR frames, CREDIT batching, control-frame priority, grant discarding, the lock flag and malformed frames out; the loss runs use one or two tags.
13. Repeated code: the three address-armed injection blocks of rtl/lane.sv (staging, stash, lane FIFO) repeat one pattern, and the receive edge bench repeats the clock and lane set-up of the receive link bench.
14. A counter copy or clear cut off by a reset of its set's domain is carried out once or not at all, so software repeats it. An ECC injection request to a busy crossing is refused (ECC_INJECT.REFUSED) and not queued.
15. The dispatcher bench cases of review rows S25 and S26 are narrow. `batch_ends` fails on the dispatcher before the fix in only 3 of its 12 position pairs, those in which the second tag sits after the first and is not the last entry. It covers only a full batch of four, early ends from the lane side, notices exactly one cycle apart and no CREDIT taken during the removals. `reset_header` fails before the fix only when the reset is first seen in the header cycle, its credit check does not tell the two versions apart, and it resets only lane 0 with the next frame to lane 1; no case sends a DATA header to a lane that is itself in reset. Both cases read internal dispatcher signals. With four lane cycles each way, outside the two that the specification allows, `basic`, `batch_ends` and `reset_header` fail. The dispatcher bench takes about 13 minutes, 11 of them under Icarus, and runs outside CI.
16. The timing rework moved decisions a cycle later in several places, each derived in the specification: the credit loop gains seven cycles in all (still 34 us of margin at 543 MB/s a lane), the dispatcher takes an end three cycles after its notice, the transmit output FIFO holds 32 entries, the end notice after a lane reset comes at most eight cycles after the reset starts (five before), and an ECC injection request for a staging FIFO or a PI stash that arrives in the cycle before the armed write replaces the armed one without changing that write. The full-length rate runs and every top-level case pass after them.
17. Fixed in release 1.1. Each lane now joins its core and engine resets from a flop of its own, and the synthesized netlist has six LUTs driving the six lanes' `u_core_reset.rst_in`, where release 1.0 had one for all six (runs/2026-12-23-30-apptag-closure.md). The engine reset into a lane's core reset synchronizer is still the tightest crossing, 5.31 ns against 6.17 ns on seed 2 of run 30.
18. The static placer's strict legalisation never ended on seed 2 in runs 18 and 19 and in a clean-checkout repeat of run 18. The cause was in the floorplan: nextpnr adds a head and a tail cell to each carry chain when it packs it, those cells had no region, and the dispatcher's six chains were split across the edge of its region, which left the legaliser without a site for them (run record 24). Every cell of a chain now takes its chain's region, and all four seeds finished in the release run. `scripts/pnr.py` still stops a seed after 3,000 s and reports it as not met, because nothing else bounds the legaliser; this was seen with a 60 s limit, where both seeds were stopped and the run printed `FAIL pnr`. A stopped seed was at first reported with the crossings of an earlier run's report left in its folder (seen with a copied report and a 5 s limit), so each seed's outputs are now removed before it starts. With the region around the core reset flop of run 13, every seed stalled in the same way, and that was not investigated further.
19. Fixed in release 1.1. Each lane keeps its own copy of the ECC injection request fields and of the window injection address (`keep`), and the synthesized netlist names six copies of each.
20. Fixed in release 1.1. Every counter event is registered at its counter set, and a copy or clear is delayed with it in the same cycle, so the interface document's rule for a count against a clear in the same cycle is unchanged.
21. Fixed in run 34. Seed 3 missed in release 1.1 through lane 4's command hold, whose registers were placed in lane 3's band, and seed 4's worst path was one answer wire of 6.18 ns from the lookup port to lane 2. Each lane now empties an answer register a cycle after its OPEN leaves from flops of its own, its answers pass a relay held in the dispatcher's region, the flops of each lane's own logic are held in its region, and the dispatcher's epoch and sequence compares are taken a cycle early (each cycle derived in the specification). All four seeds meet (169.35 to 177.30 MHz). The 6.00 ns lane boundary net of release 1.1 was not a boundary net: the old check named nets by their yosys names. The boundary check now gives each flop its unit by source file, reads wire delays from the SDF and fails a seed on a wire over 5.9 ns or one driven by logic; it was seen to fail on a copied SDF with one wire raised to 6.62 ns and with a LUT in place of a source flop. Seeds 1 and 2 of release 1.1 were not read with the new check. The lane flop regions and the relay rule of the boundary check depend on yosys cell names. A small netlist change can still stall strict legalisation (a first version of the credit batch change did on seed 1, and the injection relays held in the dispatcher's region did on seed 2 in run 42), and only the 3,000 s limit of `scripts/pnr.py` bounds it. On seed 4 of run 41 one wire of the core-side ECC injection request, from its freely placed crossing to lane 2, took 6.5 ns and missed core_clk by 0.236 ns. Each lane's request now passes a relay register that the placer puts between the crossing and the lane (run records 41 to 43), which adds a core_clk cycle before a lane arms; the relays are not held in a region, so their wires are timed only as core_clk paths and not by the boundary check.
22. Release 1.1 tests: the 29 application-tag top-level cases pass, among the 97 short cases and scenarios. `apptag_engine_reset_first_access` found a fault of release 1.0: an OPEN that the dispatcher took while every lane was in engine reset, and ended from its table after the lane had left the reset, was never taken by the write arbiter, which took end requests only for a lane in reset, so its EXTENT_END was never sent. The arbiter now also takes an end request for a lane that it has seen out of reset for two cycles (specification, section Extent end). No check fails early when an end request waits untaken; that hang was found only by the 5,000 µs watchdog. A core soft reset loses the extents in flight, which the ASIC abandons at the announce, and `apptag_reset_burst` and `apptag_core_reset_lookup` accept that. The forced soft resets of four application-tag scenarios are built under Verilator only, because Icarus does not force a variable that a port drives. In `apptag_reg_reset_phases`, three of the five phases were met by exactly one lookup each, so its margin is thin, and `apptag_engine_reset_first_access` makes its first command 25 cycles after the engine reset ends, not in the first cycle. The testbench's lookup check now accepts an answer to a request cleared by a lane reset only in the first three cycles of the reset (the port's own latency, given in the specification), and it was seen to fail on a port that never drops a reset lane's requests, in 3 of the 9 lane-reset cases (run record 33). The window sits exactly at the port's latency, and no case has a lookup still waiting when a lane leaves its reset. The assertion `end_request_wait` fails a case when the write arbiter leaves an end request untaken for more than the 7 cycles derived in the specification (section Extent end); on the arbiter rule of release 1.0 `apptag_engine_reset_first_access` failed at 481.665 µs instead of at the 5,000 µs watchdog, and the longest wait in the 97 cases is 2 cycles. It reads RTL names, so it does not run on the netlist, and it gives no bound on a wait for a free record.
23. Known weaknesses of the change's lookup port, from its review and its protocol model: a reset lane's waiting requests leave the port's queue one every two cycles, where the model removes them at once; nothing in the port stops a 16th waiting request from overwriting the oldest, which only the 12 extent credits prevent; TABLE_ERRORS and UNCHECKED_OPENS count only answers that reach a lane, so the immediate table errors of a loss of PLL B lock are neither counted nor logged. The model has no time and leaves out table contents and writes, parity, BOUNDARY, the hard reset and PLL A. An UNCHECKED answer carries whatever the table read register last held in its tag and mask, which the realigner does not use.
24. Fixed in run 33. `flow/ooc/reg_block.sh`, which had stopped synthesizing after release 1.1 because it lacked the lookup port's source, and the lane part of `flow/ooc/dispatcher.sh` now check each clock's constraint through `flow/ooc/baseline.py`, and both failed with a port name that matches nothing (`clock core_clk constrained at 12.00 MHz, expected 200.00`). The lane part still exits 1 on the lane's core side (item 2). The register unit's wrapper takes the frame parity event as an input, so the unit may count one LUT less than it takes in the image.
25. The register unit is within its tenth by 66 flip-flops, its closest figure (run record 29). Three of its crossings have no destination register (link status, counter commands, lookup request), because each destination uses the data only while the synchronized valid is high and the source holds it until the acknowledge; they are timed as crossings at full size. The QSPI slave's write data now changes during later commands, and every user gates it with its write valid. Out of context the unit's core_clk side reaches 196.04 MHz on seed 2, below the third above core_clk that the flow aims at. The counter stop now comes from the carry of the upper 31 bits' increment; the register bench's saturation check now drives its events every cycle and then every third cycle, and was seen to fail on a stop held low and on a stop one count early, under Verilator and Icarus (run record 33).
26. Planted faults F8 and F9 were drawn in lines of the lookup port that its registered decisions later removed. They stay in tests/faults.tsv and are retired in tests/faults_retired.tsv with their reason, and the check fails if a retired row's line is still in its file (seen with F7 retired, and with an id that is not in the table). F10 and F11 were drawn in the present lookup port in their place. F10 is caught by the register bench. F11 is not, and is listed in tests/known_failures.txt: it sets the reset value of `send_behind`, which after a hard reset of the request numbers only moves `send` to `oldest` while both are zero, so it changes nothing that a check can see (CI 14 on 2ff9866: `bench-regs passed on the faulty copy`). F12 was drawn in the lookup port in its place by the script (the reset value of `answer_valid`) and is caught by the register bench.
27. Rates by extent size (run records 38 and 39). Every one of the 28 long cases passes, but one-sector extents reach only 1,053.4 to 1,062.4 MB/s, a margin of 5 to 6%. Their limit is the transmit link: an EXTENT_END at the head of the ready queue waits until no CREDIT is on its way (interface document, section Requests that meet), so it waits out the four single-entry grants of the extent that the ASIC has just opened, and a sector takes 584 transmit slots where 543 would do. A change that counts those CREDITs from the record's entry into the ready queue would raise the bound to 1,131 MB/s. It changes a credit rule, so it needs the specification, the Murphi extent model and a review first, and it was not built. The token mix at 1 to 16 sectors reaches 1,039.4 MB/s with the receive link 93% busy. The sized token-mix cases open each extent with 125 literal bytes a sector, so that the stream is 2:1 at every size; with the 2,000-byte lead of the 16-sector case a one- or two-sector extent is 1.34:1 or 1.60:1, below the 2:1 of the requirements, and reached 778.3 and 871.2 MB/s against receive bounds of 772 and 930 MB/s. The testbench ASIC now sends each granted DATA frame in the order of its grants, which raised the token mix at two sectors from 992.9 to 1,105.5 MB/s and lowered the 16-sector figures of release 1.1 by up to 1%. It acts on a transmit record one transmit word after its CRC word, and its turnaround of 7.5 to 14.2 ns is an assumed figure of the interface document. The unit costs per extent in the specification come from one trace (4:1, one sector). The rate stimulus files take 55 MB of tests/cases.
28. CI schedule. The CI time depends on the machine being otherwise idle; CI 17 took 17.4 minutes on an otherwise idle machine, and the first measurement of the new schedule (17.8 minutes) was made while other work kept the machine about 98% busy. tb/top/compile.mk picks the files compiled without optimization from the shape of Verilator's generated C++ and stops the build when it finds none (seen to fail on a pattern that matches nothing); the control copies' reuse of the testbench binary depends on the format of Verilator's `Vtb_top__verFiles.dat` and on a fixed list of makefiles. CI no longer calls `make sim`, so the pass rule of the top-level cases exists in `scripts/ci.py` and in `make sim`. The overall limits of the top testbench and planted-fault steps were replaced by limits per task (1,800 s for the build, 900 s a case, 3,600 s a fault check).
29. Release 1.2 was run on a7aa868 and every figure of its section comes from that run (run record 44), apart from the planted faults (CI 18) and the dispatcher out of context (run record 41). The dispatcher and buffer benches are not release targets; the buffer bench was not run on this release, whose buffer RTL is that of release 1.1.
30. The buffer bench's planted mutant `lane_kill` (the write arbiter never drops a word whose lane it looks up after a reset, `lookup_dead` held low) is not caught: its bench passed on a copy with that line changed, on seed 1 under Verilator, on the RTL of this commit, whose buffer is that of release 1.1. The status table of release 1.1 gave 16 of 16 from an older run. No top-level case was run against that mutant. The buffer bench runs outside CI.
31. The dispatcher holds its parser for a cycle behind every header with a payload count of 0 and every damaged last payload word, also behind a stale zero-count header that starts no epoch, which costs one cycle for such a frame. The dispatcher bench covers each of the six epoch triggers with a DATA frame and an OPEN right behind it, but the top-level scenario `stale_behind_epoch_start` sends only a RESYNC and a zero-count DATA frame as triggers. The bench's compare assertion covers decided headers only, since a payload word's compares are taken before its header's sequence step and never used; checking every word gave 55 errors a seed on the mended RTL (run record 41). The new scenario reads the backdoor, so it does not run on the netlist.
32. Weaknesses found while completing the documents, not changed in the RTL. A CONTROL write that sets REG_RESET with RX_RESET, CORE_RESET or ENGINE_RESET sets that bit and clears it a few nanoseconds later, so its synchronizer sees a pulse far shorter than a cycle that may or may not start the reset; the interface document tells software to set REG_RESET alone, and no check covers it. Two reset-synchronizer outputs are also used as data, `either_at_src` in `cdc_handshake` (into `src_ready`) and `reg_reset_seen` in the lookup port (into `send` and `send_valid`), so their asynchronous rising edge reaches core_clk logic without a synchronizer. The QSPI pins have no launching flop, so the SCK to IO skew that the QSPI timing assumes is not checked in the routed design. If an announce is queued in the same cycle as a sequence step, the step is lost; that needs a frame of the new epoch before its announce, which the ASIC never sends. The crossing rows added to the clock and reset plan are checked in the routed design only by clock pair, as every crossing is, and the edge clock restart nets were not confirmed as timed by nextpnr.
