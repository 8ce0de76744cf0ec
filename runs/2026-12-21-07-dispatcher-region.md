# Full-size run with the dispatcher held in the middle column

Run on 2026-12-21 with `scripts/pnr.py` on seeds 1 to 4, on the same netlist as run 06 (RTL of commit ea5b35b), with flow/floorplan.py of commit c571013: the block RAMs of each lane and of the buffer anchored in their regions, and the logic of the dispatcher constrained to columns 47 to 79, rows 30 to 64 (4,920 cells; 6,086 cells of slices shared between two units left free). nextpnr-ecp5 0.11.1, `--placer static`, no allow-fail option. This is the final run of the RTL and constraints that landed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 06, best |
|---|---|---|---|---|---|---|
| core_clk | 150 MHz | 143.0 | 136.3 | 133.6 | 133.5 | 129.7 |
| engine_clk | 90 MHz | 110.2 | 106.8 | 113.8 | 112.7 | 113.1 |
| rx_word_clk | 150 MHz | 193.1 | 208.1 | 211.0 | 209.4 | 220.1 |
| reg_clk | 50 MHz | 98.5 | 98.2 | 96.3 | 101.7 | 101.7 |
| ref_clk | 100 MHz | 337.0 | 369.3 | 335.7 | 342.9 | 360.4 |

No seed meets every clock, so `make pnr` fails. Hold is met on every seed (no hold violation reported). Every crossing is within its bound of the clock and reset plan on every seed; the tightest are the synchronized resets into `rx_word_clk` (5.01 ns against 6.17 ns on seed 1) and from `engine_clk` into `core_clk` (4.79 ns against 6.17 ns on seed 3).

The longest routed `core_clk` net across each lane boundary on seed 1, from `scripts/pnr.py`:

```
boundary lane4 -> u_dispatcher: longest core_clk net 4.38 ns
boundary lane5 -> u_dispatcher: longest core_clk net 4.90 ns
boundary lane0 -> u_sector_buffer: longest core_clk net 3.61 ns
boundary u_dispatcher -> lane3: longest core_clk net 6.22 ns
boundary u_dispatcher -> lane5: longest core_clk net 6.44 ns
boundary u_sector_buffer -> lane0: longest core_clk net 3.84 ns
```

The nets from the dispatcher to lanes 3 to 5 come from LUTs that yosys named after the dispatcher's descriptor-load and offer logic, and the one to lane 3 enables the 93 flops of that lane's command slice. The floorplan counts such a LUT as the dispatcher's and holds it in the middle, so these nets are the only boundary nets above the 5.9 ns that a flop-to-flop wire has. The floorplan script assigns a cell to a unit by its name, and yosys names a LUT after one of the nets it drives, which this case shows to be unreliable.

## Cause

The region pulled most of the dispatcher together and raised every seed by 4 to 13 MHz, but `core_clk` still misses by 5% to 11%. The worst paths differ by seed:

```
seed 1, 6.99 ns: g_lane[3].u_lane.u_lane_fifo, take -> move -> fetch -> next empty compare (six LUT levels, all inside lane 3)
seed 2, 7.34 ns: g_lane[3].u_lane.core_side_rst (114,41) -> in_reset (62,20) -> u_command request enable (59,18)
seed 3, 7.49 ns: u_dispatcher offer_taken -> desc_load (five LUT levels inside the region)
seed 4, 7.49 ns: u_dispatcher a_header -> a_parity -> a_last (81,30) -> present_q (56,45)
```

The read side of the lane FIFO makes its empty compare a cycle ahead, but the select of that compare (fetch) still comes through take and move in the same cycle, so the chain is as long as before. A lane's command handshake, whose only other partner is the dispatcher, is pulled out of the lane's region, away from the lane's reset flops. The dispatcher's header decode keeps five LUT levels, and its middle LUT drives a flop outside the dispatcher, so the floorplan leaves it free.

## What was not done

Each of these needs an RTL change and a new full-size run, and none was made: register the empty compare's select (or keep a count of available words) on the read side of the crossing FIFO; register the lane's reset state before it gates the command slice; split the dispatcher's header decode and offer logic over two cycles. The target of the requirements is not eased, and core_clk stays in the known issues with these figures.

Placement of seed 1 (lanes 0 to 5 red, green, yellow, blue, orange and purple; sector buffer cyan; dispatcher magenta; receive link lime; transmit link pink; register block brown; block RAMs lighter): 2026-12-21-07-placement-seed1.png.
