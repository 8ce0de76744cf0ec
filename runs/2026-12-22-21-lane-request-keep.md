# Full-size run with the lanes' injection registers kept apart

Run on 2026-12-22 with `make pnr` on seeds 1 to 4, on commit b52e587 with the lanes' `core_request_data` and `engine_request_data` registers marked `keep` and loaded every cycle, as run 20 proposed. The synthesized netlist has no lane flop that another lane reads, apart from names that yosys takes from a driven net. Synthesis: 46,232 LUT4, 3,514 CCU2C, 45,939 flip-flops.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 150 MHz | 153.6 | stopped | **149.9** | stopped |
| engine_clk | 90 MHz | 109.6 | stopped | 107.7 | stopped |
| rx_word_clk | 150 MHz | 203.3 | stopped | 213.6 | stopped |
| reg_clk | 50 MHz | 107.9 | stopped | 103.0 | stopped |
| tightest crossing (bound 6.17 ns) | | 4.89 ns | | 5.85 ns | |

Seeds 2 and 4 entered the placer's final strict legalisation three minutes after they started and were stopped by hand after 21 minutes, once seeds 1 and 3 had shown that this netlist would not be adopted. Seed 1 met every clock, hold and crossing. Seed 3 missed by 4 ps through an event counter's enable:

```
 -0.004 ns  1 endpoint  2 levels  rtl/lib/register_slice.sv:40 -> u_core_counters
    0.395  ff_parity_error/Q                    X46/Y62
    1.231  ff_parity_error_LUT4_B/F             X48/Y62
    5.971  ff_parity_error_LUT4_B_Z_LUT4_D/F    X101/Y16
    6.671  u_core_counters.count[2]/CE          X97/Y16
```

The same path was second on seed 3 of run 20 (−0.003 ns). The event inputs of the counter sets drive the counters' enables through a LUT without a register at the counter end, so a counter placed in a corner of the die is a long path from the dispatcher. Registering the events there would move every count by one cycle against a clear in the same cycle, which the interface document specifies, so it was not changed in this session.

Neither run 20 nor run 21 beat run 18 on the committed seed (154.5 and 153.6 against 158.9 MHz), so the lanes' injection registers stay merged, as in run 18, and are listed in the known issues.
