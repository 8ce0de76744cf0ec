# Full-size run of the final commit

Run on 2026-12-22 with `scripts/pnr.py` on seeds 1 to 4, on the synthesized netlist of commit 9aa8d4d, whose RTL is that of the final commit (46,331 LUT4, 3,486 CCU2C, 45,744 flip-flops, 125 DP16KD; placed 58,653 of 83,640 LUT sites, 70%). nextpnr-ecp5 0.11.1, `--placer static`, router1, no allow-fail option. The floorplan differed between four attempts on the same netlist.

| Attempt | Floorplan | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 13 | core reset flop in a 7 by 7 tile region at the centre | stopped | stopped | stopped | stopped |
| 13a | no constraint on the core reset flop (as run 12) | 152.7 | 149.1 | stopped | 140.8 |
| 13b | core reset flop in a 23 by 19 tile region | stopped | stopped | 147.4 | stopped |
| 13d | core reset flop fixed to the site X63/Y47 (committed in fe7ed72) | **166.7** | **151.0** | **162.4** | **161.1** |

Figures are `core_clk` in MHz against 150. Attempt 13 spent over 13 minutes in the placer's final legalisation on every seed and was stopped, and so were three seeds of 13b. Attempt 13a missed on seed 2 through the same core reset route as run 12 (0.04 ns over) and on seed 4 through lane 5's reset state into its stash injection hit (0.44 ns over). A fourth netlist, with the stash and staging arming formed a cycle earlier, met on seed 1 (152.6) and was not pursued.

## Attempt 13d, the committed floorplan

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 150 MHz | 166.7 | 151.0 | 162.4 | 161.1 |
| engine_clk | 90 MHz | 104.0 | 105.8 | 110.5 | 107.4 |
| rx_word_clk | 150 MHz | 209.2 | 220.7 | 207.3 | 214.9 |
| reg_clk | 50 MHz | 94.2 | 90.1 | 86.3 | 97.1 |
| ref_clk | 100 MHz | 315.3 | 333.3 | 322.5 | 336.4 |

Every seed meets every clock with no hold violation, every crossing is within its bound, and `scripts/pnr.py` printed `PASS pnr`. `scripts/timing_paths.py` found no `core_clk` endpoint with negative slack on any seed (worst arrivals 5.999, 6.622, 6.156 and 6.209 ns). Routing took 4.4 to 5.7 minutes a seed.

The tightest crossing is now the pin reset into the core reset synchronizer (`u_core_rst.rst_in`, ref_clk to core_clk): 5.84, 6.00, 6.16 and 5.97 ns against 6.17 ns. Fixing that flop at the centre moved it away from the reset logic by the pins, so this bound has almost no margin on seed 3. The longest core_clk net across a lane boundary is 4.90 ns (lane 0 to the dispatcher, seed 1), against the 5.9 ns that a flop-to-flop wire has.

`ecppack --compress` of seed 1 gave a 1,532,599-byte bitstream. It is not committed and was not loaded into a device.

Placement of seed 1 (lanes 0 to 5 red, green, yellow, blue, orange and purple; sector buffer cyan; dispatcher magenta; receive link lime; transmit link pink; register block brown; block RAMs lighter): 2026-12-22-13-placement-seed1.png.
