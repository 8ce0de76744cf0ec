# Full-size run of the final commit

Run on 2026-12-21 and 2026-12-22 with `scripts/pnr.py` on seeds 1 to 4, on the synthesized netlist of commit f21672f with flow/floorplan.py of c571013 (the same floorplan as run 07). Commit f21672f differs from the RTL of run 07 only in rtl/top.sv, where each lane's descriptor is named through a wire so that Icarus can build the design. That changes no function, but synthesis maps the design to 46,427 LUT4 and 3,605 CCU2C, against 46,389 and 3,602 for run 07, so the placement differs. nextpnr-ecp5 0.11.1, `--placer static`, no allow-fail option.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 150 MHz | 125.3 | 125.1 | unrouted | 138.6 |
| engine_clk | 90 MHz | 109.5 | 111.1 | unrouted | 108.0 |
| rx_word_clk | 150 MHz | 215.2 | 201.0 | unrouted | 224.2 |
| reg_clk | 50 MHz | 94.7 | 93.0 | unrouted | 95.4 |

Hold is met (no hold violation reported) and every crossing is within its bound on every seed that finished; the tightest are the synchronized core reset into `rx_word_clk` (4.93 ns against 6.17 ns on seed 2) and the lane resets from `engine_clk` into `core_clk` (4.64 ns against 6.17 ns).

Seed 1 converged after about 50 minutes of routing. Seed 3 had not finished routing when this record was written: its router was still at about 46,000 overused wires after 360,000 iterations, 55 minutes into routing, so its figures are not reported and this run is not a complete four-seed report of the final commit. Run 07 is the complete report, on a netlist 38 LUT4 smaller.

The worst `core_clk` path of seeds 1, 2 and 4 is the dispatcher's frame header decode into `present_q` (8.00 ns and 7.22 ns), the same logic as in runs 06 and 07. The spread between seeds (125.1 to 143.0 MHz over runs 07 and 08) shows how much of the margin that decode leaves to placement. The fixes named in the run 07 record were not made, and core_clk stays in the known issues.
