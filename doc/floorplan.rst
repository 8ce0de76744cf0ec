Floorplan
=========

The six lanes sit in six regions around a middle column that holds the checked-sector buffer and the dispatcher. Lanes 0 to 2 fill the left half from top to bottom and lanes 3 to 5 the right half, so that each lane's engine, realigner and block RAMs stay together and its core-side boundary faces the middle. The receive link, the transmit link, the register block and the core counters are left to the placer, which puts the receive word side next to the left pads and the transmit gearing next to the right pads.

Regions
-------

``flow/floorplan.py`` runs in nextpnr before placement (``--pre-place``). It places every block RAM of a lane in that lane's region and every block RAM of the buffer in the middle column, and holds the dispatcher's logic in a region of its own in the middle. The flops of each lane's own logic are held in the lane's region: its boundary registers, command and lane slices, answer registers, FIFO pointers, crossings and synchronizers (``rtl/lane.sv`` and the library modules that it instantiates). The answer relay of each lane (``rtl/top.sv``) is held in the dispatcher's region. The engines, the realigners, the LUTs of the lanes and the logic of the buffer are not constrained, and the placer pulls them to their RAMs and flops. Coordinates are nextpnr tile columns (X) and rows (Y), both inclusive. Block RAM rows lie at rows 22, 46, 70 and 82, so every lane band holds at least one.

============  ==========  ==========  =================================================================
Region        Columns     Rows        Block RAMs
============  ==========  ==========  =================================================================
lane0         2 to 45     2 to 32     ``g_lane[0]``: staging FIFO 2, PI stash 2, window 8, lane FIFO 3
lane1         2 to 45     33 to 62    ``g_lane[1]``, the same 15
lane2         2 to 45     63 to 92    ``g_lane[2]``
lane3         81 to 123   2 to 32     ``g_lane[3]``
lane4         81 to 123   33 to 62    ``g_lane[4]``
lane5         81 to 123   63 to 92    ``g_lane[5]``
buffer        46 to 80    2 to 92     ``u_sector_buffer``: 32
dispatcher    47 to 79    30 to 64    none; every flop and LUT of ``rtl/dispatcher.sv`` and the six answer relays
============  ==========  ==========  =================================================================

A lane region of 44 by 31 tiles holds about 20 block RAM sites in its RAM row against the lane's 15, and the middle column about 56 against the buffer's 32. A lane needs about 6,400 LUTs and 4,200 flip-flops, about 60% of the logic of its region, so the placer can keep the lane's logic inside it.

Constraining all the logic of each unit to its region was tried first. The placers then had to be kept from splitting a slice between two regions (a LUT and the flop that it feeds share a slice), and the router could not resolve the demand inside the regions (full-size run records 04 and 05), so only the block RAMs are fixed. The dispatcher has no block RAM to pull its logic together, and left free the placer spread it along the middle column, so its logic is held in its region.

The ``core_clk`` reset reaches flops in every corner of the die, and the routing from its last flop is timed like any ``core_clk`` path. Left free, that flop was once placed in a corner, and its route to the receive link took 6.5 ns (full-size run record 12), so it is fixed to the flop site at X63/Y47, the centre of the die, where no load is more than about half the die away. A region of 7 by 7 tiles was tried first, and the static placer then spent over 13 minutes legalising on every seed (full-size run record 13). With the synchronizer's last stage at the centre, the pin reset into that stage became the tightest crossing, 6.16 ns against its bound of 6.17 ns, and it went over the bound on three seeds once the dispatcher changed (full-size run record 15). The synchronizer now has a fourth stage of its own. Only that flop is fixed at the centre, and the three stages that take the pin reset are placed freely near their sources.

The placement of the committed seed in the release 1.0 run is shown below. Lanes 0 to 5 are red, green, yellow, blue, orange and purple, the sector buffer cyan, the dispatcher magenta, the receive link lime, the transmit link pink and the register block brown, with block RAMs drawn lighter.

.. image:: ../runs/2026-12-22-25-placement-seed1.png
   :alt: placement of seed 1, release 1.0 run

A carry chain is placed as one cluster, and nextpnr adds a head and a tail cell to each chain when it packs it. Those cells come from no source of the dispatcher, so each dispatcher chain once had cells inside the region and cells outside, and on seed 2 the static placer's strict legalisation found no site for such a chain and never ended (full-size run records 18, 19 and 24). Every cell of a chain now takes the region of the chain's other cells, which adds 12 cells to the dispatcher region.

Left free, the command and answer flops of lane 4 were placed in lane 3's band on seed 3 of the release 1.1 run, 20 columns away from the command crossing that they feed, and that seed missed ``core_clk`` through them (full-size run record 34). A flop that yosys maps with an enable keeps only the techmap as its source, so a lane flop goes by its name (``g_lane[n].u_lane.``) unless its source is the engine or the realigner.

The core-side injection crossing is placed freely too, and on seed 4 of full-size run record 41 its request flop drove lane 2's injection register across the die through one wire of 6.5 ns, which missed ``core_clk`` by 0.236 ns. Each lane's request now passes a relay register of its own, which adds a ``core_clk`` cycle between the crossing and the lane. The relays are not held in a region, because the placer puts a register with one source and one load between the two, and with the relays held in the dispatcher's region the static placer's strict legalisation of seed 2 did not end within 3,000 s (full-size run record 42).

A cell belongs to a unit by its source, not by its name, because yosys names a cell after one of the nets that it drives, and the dispatcher's flop that drives a lane's input then carries the lane's name. A flop goes by the source file of its always_ff where that file is a unit's own. A LUT goes with the flops that it feeds in its slice, and a LUT that feeds cells of only one region, up to four LUT levels back, joins that region. A LUT that feeds flops of two regions is left free with its flops, because a LUT and the flop that it feeds share a slice. When the floorplan went by names, the stash write enable of lane 5 was left free, was placed in the lane's corner and came back across the die to the dispatcher (full-size run record 11).

Boundaries
----------

Every ``core_clk`` signal between a lane and the dispatcher or the buffer leaves a flop in one unit and ends in a flop in the other. The lane registers its staging and stash inputs, passes its command through a register slice (``rtl/lib/register_slice.sv``) and its lane FIFO output through another, and registers ``stage_full``, ``stage_wr_ptr``, ``stage_used`` and ``lane_in_reset``. The dispatcher and the write arbiter register the same signals at their ends. So each wire that crosses from a lane to the middle has a whole ``core_clk`` period less the clock-to-output and setup times, about 5.9 ns. The synchronizers of each lane are kept apart from those of the other lanes, so that no reset or crossing flop is shared across the die.

``scripts/pnr.py`` checks every boundary on every seed. It gives each flop the unit of its source file or name, as the floorplan does, and each LUT the unit of the flops that it feeds, and reads the routed wire delays from the SDF. A wire between a lane and a middle unit must leave a flop and must be at most 5.9 ns long. It may end in a LUT of the other unit, as the ready and enable logic of a register slice does. A seed that breaks either rule is not met. The check prints the longest wire of each pair of units with the number of wires that end in logic.

Until release 1.1 the check named each net by its own name, which yosys takes from a flop that the net leads to. The 6.00 ns "lane 0 stash write enable" of seed 4 in that run was in fact a net inside the dispatcher, the clock enable of lane 0's 69 write data flops, and no wire across a boundary was longer than 4.18 ns on seeds 3 and 4 (full-size run record 34). Loading those registers in every cycle would remove the enable, but yosys then merges the six lanes' copies into one, so the enable stays.
