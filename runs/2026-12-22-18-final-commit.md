# Full-size run of the final commit

Run on 2026-12-22 with `make pnr` (`scripts/pnr.py`, seeds 1 to 4) on the synthesized netlist of commit 28d84dd, whose RTL and constraints are those of the final commit (46,246 LUT4, 3,492 CCU2C, 45,739 flip-flops, 125 DP16KD; placed 58,588 of 83,640 LUT sites, 70%). Floorplan of 28d84dd: lane block RAMs in their regions, the dispatcher in its region, the fourth `core_clk` reset stage fixed at X63/Y47. nextpnr-ecp5 0.11.1, `--placer static`, router1, no allow-fail option, a limit of 3,000 s a seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 150 MHz | 158.9 | stopped | 162.2 | 169.0 |
| engine_clk | 90 MHz | 110.8 | stopped | 107.0 | 104.0 |
| rx_word_clk | 150 MHz | 211.4 | stopped | 193.8 | 200.7 |
| reg_clk | 50 MHz | 100.3 | stopped | 96.9 | 92.0 |
| ref_clk | 100 MHz | 323.0 | stopped | 331.9 | 335.7 |
| tightest crossing (bound 6.17 ns) | | 6.00 ns | | 4.23 ns | 4.87 ns |
| longest core_clk net across a lane boundary | | 5.57 ns | | 5.41 ns | 4.81 ns |

Seeds 1, 3 and 4 meet every clock with no hold violation and every crossing within its bound, and `scripts/pnr.py` printed `PASS pnr`. `scripts/timing_paths.py` found no core_clk endpoint with negative slack on them. Routing took 7.3 to 9.1 minutes a seed. Seed 2 entered the placer's final strict legalisation four minutes after it started and had not left it when the limit stopped it after 3,000 s. A first run of the same netlist without the limit was stopped by hand after 32 minutes in the same state, and gave the same figures on seeds 1, 3 and 4, so the results repeat. `ecppack --compress` of seed 1 gave a 1,531,686-byte bitstream, which is not committed and was not loaded into a device.

Worst core_clk paths:

```
seed 1  6.294 ns  6 levels  rtl/dispatcher.sv:115 -> rtl/dispatcher.sv:1287  1.48 ns logic, 4.82 ns routing
seed 3  6.167 ns            g_lane[5].u_lane.core_request_data -> g_lane[0].u_lane.stage_request  0.94 ns logic, 5.23 ns routing
seed 4  5.919 ns  7 levels  rtl/dispatcher.sv:115 -> rtl/dispatcher.sv:1287
```

On seeds 1 and 4 the worst path is the one that the S25 fix added: the registered end notice tag, compared with the batch entries and selected by the removal of the cycle before, into `remove_match`.

The seed 3 path starts in lane 5 and ends in lane 0, because yosys merged the identical injection request registers of the lanes into one. It meets its clock with 0.5 ns to spare.

The pin reset into the core reset synchronizer, 6.16 ns against 6.17 ns in run 13d, is now at 3.95, 3.25 and 4.87 ns. Its figure was checked against nextpnr's critical path report for `<async>` to core_clk on seed 1 (arrival 4.24 ns less 0.29 ns setup), so a crossing through a LUT is measured from its source, not from the LUT. The tightest crossing on seed 1 is the engine reset into lane 0's core reset synchronizer, 6.00 ns: yosys maps the reset OR of every lane to one LUT, whose net reaches all six lanes.

Out of context on the same commit, with `flow/ooc/dispatcher.sh all` and `flow/ooc/ooc.sh lz_engine 120`:

| Unit | Clock | Aimed | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| engine | engine_clk | 120 | 138.9 | 139.1 | 146.3 | 138.2 |
| lane | engine_clk | 120 | 133.5 | 134.0 | 134.5 | 125.4 |
| lane | core_clk | 200 | 189.6 | 189.1 | 195.9 | 191.2 |
| dispatcher | core_clk | 220 | 202.3 | 184.1 | 199.4 | 219.5 |

The lane is still limited by its lane FIFO block RAM's clock-to-output and the dispatcher by the descriptor load into the open decision (five LUT levels, 3.7 to 4.1 ns of routing). The engine and lane figures equal those of run 16's RTL exactly.

Placement of seed 1 (lanes 0 to 5 red, green, yellow, blue, orange and purple; sector buffer cyan; dispatcher magenta; receive link lime; transmit link pink; register block brown; block RAMs lighter): 2026-12-22-18-placement-seed1.png.
