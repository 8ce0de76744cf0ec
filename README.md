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

It runs `scripts/ci.py`, which lints the RTL with Verilator, runs the Python tests (reference model, pin plan, documents), the crossing-library bench, the engine and realigner unit benches, the receive-link edge bench, the register-block bench, the self-checking top-level testbench on every short case and scenario under Verilator and the four-state run under Icarus, synthesizes the whole design with `synth_ecp5` and packs it with nextpnr for the device, checks the synthesis log and the cell models of the netlist, and runs the planted-fault check. The steps form one dependency graph, scheduled over every core of the machine (`scripts/ci.py --jobs` sets another count). Each task holds a number of cores and tasks start in order of priority as cores free up: the Verilator build of the top-level testbench first, then synthesis, the register-block bench and its planted-fault copies, which are the longest serial runs, then the other planted-fault copies, the four-state run and the short benches. The top-level cases run one task each, after the build and behind everything else, so that they fill the cores that the other steps leave. They start longest first by the times of the last run in the same build folder (`build/ci/schedule.txt`), or scenarios first in a new build folder. The control copy of a planted-fault check that runs the top-level testbench uses the binary of the main checkout when every file that Verilator read for it and the makefiles that set its options are byte-identical in the copy and older than the binary, and the check itself still runs in the copy. Every faulty copy builds its own. The make that Verilator runs for the top-level testbench also reads tb/top/compile.mk, which compiles the files that hold only code run once at time zero, among them the case loader, without optimization, because gcc spends eight minutes at -O2 on that single function. Each step reports its wall-clock and CPU time, `build/ci/schedule.txt` lists every task with its start, end and CPU time, and the run ends with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it.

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
| `make sim-long` | full-length rate runs in Verilator |
| `make coverage`, `make sim-netlist`, `make sim-4state` | line coverage, netlist smoke test (about 30 minutes), four-state run |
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

## Status

Status at the commit that carries this README. The figures name the run they come from, and the run records are in runs/. "Release run" is the release 1.1 run above. "CI" (CI 15) means the run of `.ci/run` on a clean checkout of commit ae55587 with an empty HOME, which printed `210 passed, 1 failed` in 32.6 minutes, the one failure being the listed miss F11, and exited 0; the commits after ae55587 change this README and run records only.

| Item | State | Figure | Run |
|---|---|---|---|
| Specification, interface, clock and reset plan, floorplan, review table | written | review findings R1 to R12, S1 to S28 and L1 to L6 | |
| Pin and bank plan | frozen, checked against the Trellis database; the frozen check was seen to fail on a changed copy | 39 pins, banks 1, 2, 3 and 6 | runs/pins-frozen-check.md |
| Reference model, cases, pin and document checks | 48 short and 6 long cases; the Python tests pass | 342 tests | release run |
| Murphi models | `make model` passed in 345 s; each of 16 removed rules is seen to fail with its own counterexample | 21,851,648 states in the largest run | release run; doc/protocol_models.rst |
| Engine rate alone, out_ready high | met | 5.91 B a cycle on 2:1, 3.03 on 6-byte matches, 2.72 on the token mix, 7.98 on stored data, against 1.85 | engine unit bench in CI 8 and CI 9 |
| Unit benches | engine: every group passes; realigner: 13 of 13 groups; crossing library, register block and receive edge bench (4 checks) pass in CI; the dispatcher bench (eight runs, with the cases `batch_ends` and `reset_header` and the assertion on the early tag compare) and the buffer bench (Verilator seeds 1 to 4, Icarus, 16 of 16 planted mutants caught) pass outside CI | | CI; dispatcher bench on 0c39e33, buffer bench on the RTL of b4a5e66 |
| Top-level testbench, Verilator | 97 of 97 short cases and scenarios pass | drifting forwarded clock 150 ppm fast with 40 ppm wander, PLL B 100 ppm off PLL A | release run and CI |
| Four-state run under Icarus | passes | | release run and CI |
| Whole-design synthesis and pack | fits | 59,351 of 83,640 LUT sites (71%; 46,769 LUT4 and 3,567 CCU2C), 48,109 flip-flops, 125 of 208 EBR, no multipliers | release run |
| Full-size place and route, four seeds | **met** on the committed seed 1 and on seeds 2 and 4; seed 3 misses core_clk by 0.151 ns; `make pnr` prints `PASS pnr` | core_clk 171.56, 159.49, 146.67 and 152.09 MHz against 150; tightest crossing 5.31 ns against 6.17 ns (engine reset into lane 3's core reset synchronizer, seed 2) | release run |
| Units out of context | see known issues for the misses | realigner 157.46 to 165.43 MHz (120); dispatcher 205.85 to 225.78 (220); register unit core_clk 196.04 to 217.82 (200), reg_clk 99.85 to 109.35 (67); engine 138.2 to 146.3 (120 aimed); lane with engine and realigner: engine_clk 125.4 to 134.5 (120), core_clk 189.1 to 195.9 (200); buffer 226.7 to 243.5 (222); transmit link 254.8 to 268.7 (200); receive link core side 227 to 236, word side 199.2 to 215.3 (200) | realigner, dispatcher and register unit: runs/2026-12-23-29-ooc-after-change.md; engine and lane: runs/2026-12-22-18-final-commit.md; buffer and transmit link on the RTL of b4a5e66; receive link from runs/2026-12-21-rx-link-ooc.md |
| Planted faults | F1 (constraints), F2 and F4 (receive alignment), F3 (write arbiter), F5 and F6 (application-tag compare), F7 and F10 (lookup port) caught; F11 a listed miss; F8 and F9 retired | 8 of 9 live rows caught | CI |
| Full-length rate runs in Verilator, every volume configured | pass | 1,125.6 MB/s on 2:1, 1,143.6 on the 6-byte match stream, 1,132.4 on the token mix, 1,172.0 on 3:1, 1,170.4 on 4:1; stored extents 590.2 MB/s with the receive link 100% busy, also with the core clock 200 ppm slow; engines 2.04 to 2.12 B a cycle each on the compressed streams | release run, 7 of 7 long cases pass |
| Line coverage of rtl/ | 98.3% (3,839 of 3,907 lines), target 90%; every one of the 97 cases passed in the coverage build; lowest sector_checker 88.2%, tx_link 89.2%, lookup_port 100% | | release run |
| Netlist smoke test | ratio_2to1 passed on the synthesized netlist | 87 s run | release run |
| Bitstream of a timing-clean image | `ecppack --compress` of seed 1 gives a 1,553,236-byte bitstream, not committed and not loaded into a device | | release run |

## Known issues

Each item names its reason. Figures come from the runs named in the status table.

1. Timing margins are small. In the release 1.1 run core_clk reaches 171.56, 159.49, 146.67 and 152.09 MHz against 150 on seeds 1 to 4, so seed 3 misses (item 21) and seed 4 meets with 0.09 ns of slack. The tightest crossing is the engine_clk to core_clk reset into lane 3's core reset synchronizer, 5.31 ns against 6.17 ns on seed 2. The longest core_clk net across a lane boundary is 6.00 ns (lane 0's stash write enable into the dispatcher, seed 4), above the 5.9 ns that a flop-to-flop wire has. In release 1.0, seed 4 had 0.12 ns of slack on lane 3's staging read pointer, whose Gray decode (six LUTs and a carry chain) was placed in the middle column, away from the lane's region; the same path missed at 140.8 MHz when the lanes' reset synchronizers were held in their regions (run 19), which was not adopted. A change that forms the staging and stash arming a cycle earlier was placed on one seed in run 13 and not landed.
2. Out of context, the lane's core side reaches 189.1 to 195.9 MHz against the aim of 200 MHz. Its only failing path is the lane FIFO block RAM's clock-to-output (4.26 ns) into the read register, which has more than 1 ns of slack at 150 MHz in the full device; the block RAM's own output register is not used, because the read side would need another stage. The dispatcher reached 184.1 to 219.5 MHz against the 220 MHz that it was given in release 1.0, every seed below, through the descriptor load into the open decision, five LUT levels with 3.7 to 4.1 ns of routing. In release 1.1 it reaches 205.85 to 225.78 MHz (run record 29), and the path that holds seed 4 below 220 MHz was not examined. Some of its paths map to more LUT levels than their logic needs, because abc9's LUT model gives input A 141 ps and inputs C and D 379 ps and so trades a level for a fast pin, while nextpnr gives every input 0.18 ns and permutes them. Raising abc9's wire delay to 750 ps was tried and did not change the full-size result (run record 11), and the flow keeps the default.
3. The units are larger than the estimates of the requirements: the whole design places 59,351 LUT sites (46,769 LUT4 and 3,567 CCU2C, release 1.1 run) against the 48,000 estimated, the register block as the requirements' table counts it 5,653 LUT sites out of context in release 1.0 and 5,760 in release 1.1 (run records 22 and 29; 62 counters of 32 bits and their read multiplexer), the engine 5,557 against 4,200, the dispatcher about 3,100 against 2,000, the buffer 5,087. The boundary registers and the timing rework added about 8,000 flip-flops (48,109 in all with release 1.1). The estimates are not targets, so nothing was trimmed.
4. A reset of the source side alone of a four-phase handshake loses a transfer that the destination has not yet captured (two or three destination cycles after acceptance). In this design that happens only at a loss of PLL B lock for the crossings from reg_clk to core_clk; a reset of the destination alone neither loses nor repeats a transfer.
5. Weaknesses of the write arbiter and merger: an EXTENT_END record whose queue copy is also bad still gets no EXTENT_END; a ready-queue entry's slot number is used before its parity is checked; the arbiter's new extent table and the per-lane slot flops have no protection; the PI word of a slot-table entry cannot be aimed at by injection.
6. Until an extent's BOUNDARY command arrives after an early end, the engine's reader still limits itself by the compressed length, so the queued extent's words would be lost if they were staged before that BOUNDARY. The credit round trip prevents it, and the `boundary_race` assertion checks the order at the top level (about 2 us of margin was seen), but it is not held by construction.
7. The receive link resolves word alignment only within one bit, so every lane, the frame lane included, must be within one UI of lane 0; a single idle word between training words can show false frame-lane errors at one sampling phase. The link budgets rest on assumed figures, marked in the interface document, and the REGMODE of each half of the frame FIFO's 36-bit EBRs follows nextpnr's timing model and the netlist model, not a measurement.
8. A QSPI read at 12.5 MHz leaves 2 ns of margin on assumed pad and board delays.
9. The window corrected and uncorrectable counts step once per read, so one stored error read twice counts twice.
10. Testbench reach and coverage: five of the six every-case protocol assertions and the cases `ecc_lane_status_double`, `stale_after_core_reset`, `rx_reset_first_access` and `boundary_race` read or force RTL names and cannot run on the netlist; forced disturbances run only under Verilator. `end_before_report` does not hold the dispatcher busy as the counterexample describes, and after the engine reset the reopen follows the release of the ASIC's hold rather than the EXTENT_END itself. The frame FIFO port force would hide a real word present in the same cycles; this is not checked. The dispatcher bench models two lane cycles each way, the lane takes one. The realigner unit benches no longer inject lane FIFO faults, which the top-level `ecc_lane_*` cases cover. `engine_reset_first_access` makes its first lane command about 990 core_clk cycles after the engine reset ends, not in the first engine cycle, and the old-epoch frame that `rx_reset_first_access` sends on the pins in the first cycle after the receive reset is lost in training, so only the frame forced at the frame FIFO port is checked as stale there.
11. Only ratio_2to1 runs on the netlist, and the DP16KD model leaves two ports on one word in one cycle to the simulation order. The engine unit bench takes 43 minutes under Icarus and runs only under Verilator in CI; the Icarus run of a whole top case (41 minutes) is outside CI.
12. The Murphi extent model runs three tags without frame loss and leaves SECTOR frames, CREDIT batching, control-frame priority, grant discarding, the lock flag and malformed frames out; the loss runs use one or two tags.
13. Repeated code: the three address-armed injection blocks of rtl/lane.sv (staging, stash, lane FIFO) repeat one pattern, and the receive edge bench repeats the clock and lane set-up of the receive link bench.
14. A counter copy or clear cut off by a reset of its set's domain is carried out once or not at all, so software repeats it. An ECC injection request to a busy crossing is refused (ECC_INJECT.REFUSED) and not queued.
15. The dispatcher bench cases of review rows S25 and S26 are narrow. `batch_ends` fails on the dispatcher before the fix in only 3 of its 12 position pairs, those in which the second tag sits after the first and is not the last entry. It covers only a full batch of four, early ends from the lane side, notices exactly one cycle apart and no CREDIT taken during the removals. `reset_header` fails before the fix only when the reset is first seen in the header cycle, its credit check does not tell the two versions apart, and it resets only lane 0 with the next frame to lane 1; no case sends a DATA header to a lane that is itself in reset. Both cases read internal dispatcher signals. With four lane cycles each way, outside the two that the specification allows, `basic`, `batch_ends` and `reset_header` fail. The dispatcher bench takes 718 s, 643 s of it under Icarus, and runs outside CI.
16. The timing rework moved decisions a cycle later in several places, each derived in the specification: the credit loop gains seven cycles in all (still 34 us of margin at 543 MB/s a lane), the dispatcher takes an end three cycles after its notice, the transmit output FIFO holds 32 entries, the end notice after a lane reset comes at most eight cycles after the reset starts (five before), and an ECC injection request for a staging FIFO or a PI stash that arrives in the cycle before the armed write replaces the armed one without changing that write. The full-length rate runs and every top-level case pass after them.
17. Fixed in release 1.1. Each lane now joins its core and engine resets from a flop of its own, and the synthesized netlist has six LUTs driving the six lanes' `u_core_reset.rst_in`, where release 1.0 had one for all six (runs/2026-12-23-30-apptag-closure.md). The engine reset into a lane's core reset synchronizer is still the tightest crossing, 5.31 ns against 6.17 ns on seed 2 of run 30.
18. The static placer's strict legalisation never ended on seed 2 in runs 18 and 19 and in a clean-checkout repeat of run 18. The cause was in the floorplan: nextpnr adds a head and a tail cell to each carry chain when it packs it, those cells had no region, and the dispatcher's six chains were split across the edge of its region, which left the legaliser without a site for them (run record 24). Every cell of a chain now takes its chain's region, and all four seeds finished in the release run. `scripts/pnr.py` still stops a seed after 3,000 s and reports it as not met, because nothing else bounds the legaliser; this was seen with a 60 s limit, where both seeds were stopped and the run printed `FAIL pnr`. A stopped seed was at first reported with the crossings of an earlier run's report left in its folder (seen with a copied report and a 5 s limit), so each seed's outputs are now removed before it starts. With the region around the core reset flop of run 13, every seed stalled in the same way, and that was not investigated further.
19. Fixed in release 1.1. Each lane keeps its own copy of the ECC injection request fields and of the window injection address (`keep`), and the synthesized netlist names six copies of each.
20. Fixed in release 1.1. Every counter event is registered at its counter set, and a copy or clear is delayed with it in the same cycle, so the interface document's rule for a count against a clear in the same cycle is unchanged.
21. Release 1.1 timing: in run 30 the committed seed 1 and seeds 2 and 4 meet every clock, hold and crossing bound (core_clk 171.56, 159.49 and 152.09 MHz), and seed 3 misses core_clk by 0.151 ns at 146.67 MHz through lane 4's command hold, from the command crossing's reset synchronizer through the lane reset state, the acknowledge synchronizer and the answer slot compare into a clock enable, placed across 20 columns. Seed 4 has 0.09 ns of slack, and its longest lane boundary net, lane 0's stash write enable into the dispatcher, is 6.00 ns. The dispatcher still has logic of 7 LUT levels (`rtl/dispatcher.sv` near line 515, and the sequence and epoch compares near line 609 at 5 to 7 levels depending on synthesis), which does not fail but is where the next margin problem is likely to show. A first version of the credit batch change never finished strict legalisation on seed 1, so a small netlist change can still stall the committed seed, and only the 3,000 s limit of `scripts/pnr.py` bounds it.
22. Release 1.1 tests: the 29 application-tag top-level cases pass, among the 97 short cases and scenarios. `apptag_engine_reset_first_access` found a fault of release 1.0: an OPEN that the dispatcher took while every lane was in engine reset, and ended from its table after the lane had left the reset, was never taken by the write arbiter, which took end requests only for a lane in reset, so its EXTENT_END was never sent. The arbiter now also takes an end request for a lane that it has seen out of reset for two cycles (specification, section Extent end). No check fails early when an end request waits untaken; that hang was found only by the 5,000 µs watchdog. A core soft reset loses the extents in flight, which the ASIC abandons at the announce, and `apptag_reset_burst` and `apptag_core_reset_lookup` accept that. The forced soft resets of four application-tag scenarios are built under Verilator only, because Icarus does not force a variable that a port drives. In `apptag_reg_reset_phases`, three of the five phases were met by exactly one lookup each, so its margin is thin, and `apptag_engine_reset_first_access` makes its first command 25 cycles after the engine reset ends, not in the first cycle. The testbench's lookup check matches a request cleared by a lane reset only while the lane is still in reset; it was not seen to fail on a broken lookup port after that change.
23. Known weaknesses of the change's lookup port, from its review and its protocol model: a reset lane's waiting requests leave the port's queue one every two cycles, where the model removes them at once; nothing in the port stops a 16th waiting request from overwriting the oldest, which only the 12 extent credits prevent; TABLE_ERRORS and UNCHECKED_OPENS count only answers that reach a lane, so the immediate table errors of a loss of PLL B lock are neither counted nor logged. The model has no time and leaves out table contents and writes, parity, BOUNDARY, the hard reset and PLL A. An UNCHECKED answer carries whatever the table read register last held in its tag and mask, which the realigner does not use.
24. The out-of-context flows accept an SDC port name that matches nothing, and nextpnr then times that clock at its 12 MHz default without an error. `flow/ooc/baseline.sh` checks each clock's constraint and fails on it, while `flow/ooc/reg_block.sh` and the lane part of `flow/ooc/dispatcher.sh` do not. The register unit's wrapper takes the frame parity event as an input, so the unit may count one LUT less than it takes in the image.
25. The register unit is within its tenth by 66 flip-flops, its closest figure (run record 29). Three of its crossings have no destination register (link status, counter commands, lookup request), because each destination uses the data only while the synchronized valid is high and the source holds it until the acknowledge; they are timed as crossings at full size. The QSPI slave's write data now changes during later commands, and every user gates it with its write valid. Out of context the unit's core_clk side reaches 196.04 MHz on seed 2, below the third above core_clk that the flow aims at. The counter stop now comes from the carry of the upper 31 bits' increment; the register bench's saturation check covers it but was not seen to fail on a broken stop.
26. Planted faults F8 and F9 were drawn in lines of the lookup port that its registered decisions later removed. They stay in tests/faults.tsv and are retired in tests/faults_retired.tsv with their reason, and the check fails if a retired row's line is still in its file (seen with F7 retired, and with an id that is not in the table). F10 and F11 were drawn in the present lookup port in their place. F10 is caught by the register bench. F11 is not, and is listed in tests/known_failures.txt: it sets the reset value of `send_behind`, which after a hard reset of the request numbers only moves `send` to `oldest` while both are zero, so it changes nothing that a check can see (CI 14 on 2ff9866: `bench-regs passed on the faulty copy`).
