Floorplan
=========

The six lanes sit in six regions around a middle column that holds the dispatcher and the checked-sector buffer. Lanes 0 to 2 fill the left half from top to bottom and lanes 3 to 5 the right half, so that each lane's engine, realigner and block RAMs stay together and its core-side boundary faces the middle. The receive link, the transmit link, the register block and the core counters are left to the placer, which puts the receive word side next to the left pads and the transmit gearing next to the right pads.

Regions
-------

``flow/floorplan.py`` runs in nextpnr before placement (``--pre-place``) and constrains every cell of a unit to its region. Coordinates are nextpnr tile columns (X) and rows (Y), both inclusive. Block RAM rows lie at rows 22, 46, 70 and 82, so every lane band holds at least one.

============  ==========  ==========  ====================================================================
Region        Columns     Rows        Contents
============  ==========  ==========  ====================================================================
lane0         2 to 45     2 to 32     ``g_lane[0]``: staging FIFO, PI stash, engine and window, realigner, lane FIFO, lane counters
lane1         2 to 45     33 to 62    ``g_lane[1]``
lane2         2 to 45     63 to 92    ``g_lane[2]``
lane3         81 to 123   2 to 32     ``g_lane[3]``
lane4         81 to 123   33 to 62    ``g_lane[4]``
lane5         81 to 123   63 to 92    ``g_lane[5]``
dispatcher    46 to 80    24 to 70    ``u_dispatcher``
buffer        46 to 80    2 to 92     ``u_sector_buffer``: write arbiter, 32 EBRs, slot table, ready queue, merger
============  ==========  ==========  ====================================================================

A lane needs about 6,400 LUTs, 4,200 flip-flops and 15 EBRs. A lane region of 44 by 31 tiles holds about 10,900 LUTs and 18 or more EBRs, so it is filled to about 60%, which leaves the router room. The middle column of 35 by 91 tiles holds about 25,000 LUTs and 56 EBRs against the buffer's 32, so the placer can also put the unconstrained units there.

A LUT and the flop that it feeds are packed into one slice. Where the two belong to different regions, a slice would have no legal place, so the script leaves both cells of such a pair free and the placer puts them between the two regions.

Boundaries
----------

Every ``core_clk`` signal between a lane and the dispatcher or the buffer leaves a flop in one region and ends in a flop in the other. The lane registers its staging and stash inputs, passes its command through a register slice (``rtl/lib/register_slice.sv``) and its lane FIFO output through another, and registers ``stage_full``, ``stage_wr_ptr``, ``stage_used`` and ``lane_in_reset``. The dispatcher and the write arbiter register the same signals at their ends. So the whole of a clock period is left for each wire that crosses a region edge, and the longest such wire must stay below one ``core_clk`` period (6.67 ns) less the setup and clock-to-output times, about 5.9 ns.
