# Full-size run with the dispatcher fixes alone

Run on 2026-12-22 with `scripts/pnr.py` on seeds 1 to 4. The RTL was that of c9a061e with the two dispatcher fixes of review rows S25 and S26 (a second end notice matched against the batch positions after the first removal, and a lane reset that clears only its own lane's write flag outside a header cycle). Floorplan of c9a061e. nextpnr-ecp5 0.11.1, `--placer static`, router1.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 150 MHz | 155.9 | 132.5 | 157.6 | 158.2 |
| pin reset into `u_core_rst` (bound 6.17 ns) | | 6.19 ns, over | 6.25 ns, over | 6.75 ns, over | within |

Out of context at 220 MHz, the dispatcher went from 223.1/204.0/216.5/222.0 MHz to 206.9/210.7/214.5/211.2 MHz with the fixes, so its own logic did not limit the full-size run.

Two causes, neither in the dispatcher:

* The ref_clk to core_clk crossing into the core reset synchronizer went over its bound on three seeds. The synchronizer's last flop is fixed at the centre of the die, and the first two stages and the OR of the reset sources follow it there, away from the pin reset logic, so any change of placement moves this crossing by a few tenths of a nanosecond. Run 13d had 0.01 ns of margin on it.
* Seed 2 failed through lane 5: `core_side_rst` at X104/Y28 into `in_reset` and the stash injection hit, five LUT levels, 0.883 ns over. The lane's core-side reset flop sat 3 to 4 ns of wire away from the lane's write gates, as in run 13a.

Fixes put into run 16: the core reset synchronizer gets a fourth stage, and only that stage is fixed at the centre, so the three stages that take the pin reset are placed near their sources. In the lane, `in_reset` is `engine_reset_at_core` alone, because every flop that it feeds is held by `core_side_rst` already and `engine_reset_at_core` is set by it, so the lane's reset flop leaves the write gate paths.

The logs of this run were lost when the machine was replaced; the figures above were noted when it ended.
