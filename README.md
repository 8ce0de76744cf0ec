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
| doc/protocol_models.rst | the Murphi models of the extent lifecycle and the sector path |
| doc/verification.rst | primitive models and testbenches |

## Building and testing

The test command is

    make ci

It runs `scripts/ci.py`, which lints the RTL with Verilator, runs the Python tests (reference model, pin plan, documents), the crossing-library bench, the engine and realigner unit benches, the receive-link edge bench, the register-block bench, the self-checking top-level testbench on every short case and scenario under Verilator and the four-state run under Icarus, synthesizes the whole design with `synth_ecp5` and packs it with nextpnr for the device, checks the synthesis log and the cell models of the netlist, and runs the planted-fault check. It ends with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it.

Tools: yosys with `read_slang`, nextpnr-ecp5, ecppack, the Trellis database, Verilator 5, Icarus Verilog 13, Python 3.11 with pytest, and rumur for `make model`.

| Target | What it does |
|---|---|
| `make ci` | every landing check, as above |
| `make lint`, `make test`, `make sim`, `make sim-icarus` | single steps of the above |
| `make bench-engine`, `make bench-checker`, `make bench-lib`, `make bench-regs`, `make bench-rx-edge` | unit benches |
| `make bench-dispatcher`, `make bench-buffer` | dispatcher and buffer benches, outside CI |
| `make synth`, `make pack` | whole-design synthesis and pack; synthesis is redone only when the content of its inputs changes |
| `make pnr` | full-size place and route on seeds 1 to 4 with the floorplan of flow/floorplan.py, clock, hold, crossing and boundary checks, placement picture |
| `make bitstream` | `ecppack` of the committed seed |
| `make sim-long` | full-length rate runs in Verilator |
| `make coverage`, `make sim-netlist`, `make sim-4state` | line coverage, netlist smoke test (about 30 minutes), four-state run |
| `make netlist-checks` | synthesis-log check and cell-model check of the netlist |
| `make model` | both Murphi models (outside CI) |
| `make faults` | the planted faults of tests/faults.tsv |
| `make release` | every release target from a clean checkout |
| `make cases` | writes tests/cases again from the reference model |

Build products go to `build/`, which may be a link to a cache folder.

## Status

Status at the commit that carries this README. The figures name the run they come from, and the run records are in runs/. "CI" means the run of `.ci/run` on a clean checkout of commit f21672f, which printed `177 passed, 0 failed` and took 27.6 minutes on this machine while two full-size runs shared it. The commits after it change documents and run records, and f8572e1 passes the restart flag from the transmit monitor to the ASIC model as an argument; after that change `make sim` passed 70 of 70 cases and the four-state run passed, and the full CI was not rerun. Commit f21672f names each lane's descriptor through a wire in rtl/top.sv so that Icarus can build it. That changes no function, but synthesis maps it to 38 more LUT4, so the full-size runs were repeated on it (run 08).

| Item | State | Figure | Run |
|---|---|---|---|
| Specification, interface, clock and reset plan, floorplan, review table | written | review findings R1 to R12 and S1 to S21 | |
| Pin and bank plan | frozen, checked against the Trellis database; the frozen check was seen to fail on a changed copy | 39 pins, banks 1, 2, 3 and 6 | runs/pins-frozen-check.md |
| Reference model, cases, pin and document checks | 31 short and 7 long cases; the Python tests pass | 261 tests | CI |
| Murphi models | `make model` passes in 5 min 8 s; each of seven removed rules is seen to fail with its own counterexample; not rerun this session, the models did not change | 10,630,076 states in the largest run | doc/protocol_models.rst |
| Engine rate alone, out_ready high | met | 5.91 B a cycle on 2:1, 3.03 on 6-byte matches, 2.72 on the token mix, 7.98 on stored data, against 1.85 | engine unit bench on the engine RTL of commit 915b085, unchanged since; CI |
| Unit benches | engine: every group passes, including the valid/ready check on abort; realigner: 13 of 13 groups; crossing library, register block, receive edge bench (4 checks), dispatcher and buffer benches pass | | CI; dispatcher and buffer benches outside CI on the RTL of 66a381b and 91e5a49 |
| Top-level testbench, Verilator | 70 of 70 short cases and scenarios pass | drifting forwarded clock 150 ppm fast with 40 ppm wander, PLL B 100 ppm off PLL A | coverage run of ea5b35b; CI |
| Four-state run under Icarus | passes | | CI |
| Whole-design synthesis and pack | fits | 56,364 of 83,640 LUT4 (67%), 43,454 flip-flops, 125 EBR, no multipliers | runs/2026-12-21-06-unmerged-synchronizers.md |
| Full-size place and route, four seeds | **not met**: core_clk misses on every seed reported; engine_clk, rx_word_clk, reg_clk and ref_clk are met; hold and every crossing bound are met | final commit's RTL: core_clk 125.3, 125.1 and 138.6 MHz on seeds 1, 2 and 4 against 150 (seed 3 did not finish routing in the session); on the RTL of ea5b35b: 143.0, 136.3, 133.6 and 133.5 MHz, engine_clk 106.8 to 113.8 (90), rx_word_clk 193.1 to 211.0 (150), reg_clk 96.3 to 101.7 (50) | runs/2026-12-21-08-final-commit.md (RTL of f21672f), runs/2026-12-21-07-dispatcher-region.md (RTL of ea5b35b), flow of c571013 |
| Units out of context | see known issues for the misses | engine 130.0 to 139.1 MHz (120 aimed); lane with engine and realigner: engine_clk 120.9 to 131.7, core_clk 162.3 to 187.1 (200 aimed); dispatcher 196.8 to 202.3 (200); receive link core side 227 to 236, word side 199.2 to 215.3 (200); buffer 197.2 to 204.6 (200); transmit link 251 to 256 (200); register block 115.5 to 115.7 (67) | dispatcher and lane: flow/ooc/dispatcher.sh on ea5b35b; the others from their units' final RTL, runs/2026-12-21-rx-link-ooc.md |
| Planted faults | F1 (constraints), F2 and F4 (receive alignment, caught by the receive edge bench) and F3 (write arbiter) | 4 of 4 caught | CI |
| Full-length rate runs in Verilator | pass | 1,124.6 MB/s on 2:1, 1,143.6 on the 6-byte match stream, 1,132.5 on the token mix, 1,172.0 on 3:1, 1,171.7 on 4:1; stored extents 590.2 MB/s with the receive link 100% busy, also with the core clock 200 ppm slow | `make sim-long` on the RTL of ea5b35b, testbench as of 22:43 (before the last five test fixes, which do not touch the long cases) |
| Line coverage of rtl/ | 97.8% (3,265 of 3,337 lines), target 90% | lowest tx_link 85.7%, sector_checker 88.0% | coverage run of ea5b35b |
| Netlist smoke test | ratio_2to1 passes on the synthesized netlist | 72 s run after a build of about 25 minutes | `make sim-netlist` on the RTL of f21672f; cause and fix in runs/2026-12-21-netlist-smoke.md |
| Bitstream of a timing-clean image | none, timing is not met | | |

## Known issues

Each item names its reason. Figures come from the runs named in the status table.

1. Timing is not closed. On the final commit's RTL core_clk reaches 125.3, 125.1 and 138.6 MHz against 150 MHz on seeds 1, 2 and 4 (run 08, where seed 3 did not finish routing and is not reported), and 143.0, 136.3, 133.6 and 133.5 MHz on the RTL of ea5b35b, whose netlist differs by 38 LUT4 (run 07); every other clock, hold and every crossing bound are met on every seed reported. Three full-size attempts missed it: boundary registers at both ends of every lane-to-middle wire with the block RAMs anchored (85.4 to 89.9 MHz, run 05), separate synchronizers in every lane and the FIFO empty compare made a cycle ahead (121.8 to 129.7 MHz, run 06), and the dispatcher's logic held in its own region (133.5 to 143.0 MHz, run 07). Hard regions for all the logic of each unit were tried before and congested the router (runs 04 and 05). The worst paths left are the read side of the lane FIFO (take, move, fetch and the next empty compare in one cycle, seed 1), a lane's command handshake pulled out of its region toward the dispatcher (seed 2) and the dispatcher's offer and header decode logic (seeds 3 and 4). The floorplan assigns cells to units by name, and some LUTs that serve a lane carry a dispatcher name and are held in the middle. The next steps, not taken, are to register the select of the FIFO's empty compare, to register a lane's reset state before it gates the command slice, and to split the dispatcher's header decode and offer logic over two cycles.
2. Out of context, the lane's core side reaches 162.3 to 187.1 MHz against the aim of 200 MHz, limited by the read side of the lane FIFO (take, move, fetch and the next empty compare in one cycle). The dispatcher misses 200 MHz on seed 1 (196.8), the receive word side on seed 3 (199.2) and the buffer on seed 1 (197.2, measured before its last change).
3. The units are larger than the estimates of the requirements: the whole design uses 56,364 LUT4 against the 48,000 estimated, the register block about 5,700 (59 counters of 32 bits and their read multiplexer), the engine 5,460 against 4,200, a whole lane 5,722 with its realigner, the dispatcher 3,171 against 2,000. The boundary registers added about 6,000 flip-flops. The estimates are not targets, so nothing was trimmed.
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
