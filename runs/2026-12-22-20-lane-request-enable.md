# Full-size run with the lanes' injection registers loaded per lane

Run on 2026-12-22 with `make pnr` on seeds 1 to 4, on commit b52e587 with one change in `rtl/lane.sv`. yosys had merged the six lanes' copies of the ECC injection request registers (`core_request_data`, `engine_request_data` and the window injection address taken from them) into one set, placed in lane 5, which every lane reached; on seed 3 of run 18 this was the worst core_clk path (lane 5 to lane 0, 5.23 ns of routing). Here each lane loads its copy only when the request names it, so the copies differ and stay apart. Synthesis: 46,314 LUT4, 3,511 CCU2C, 45,939 flip-flops.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 150 MHz | 154.5 | 158.1 | **142.5** | 162.2 |
| engine_clk | 90 MHz | 108.8 | 110.7 | 109.0 | 101.6 |
| rx_word_clk | 150 MHz | 201.6 | 203.5 | 215.4 | 204.8 |
| reg_clk | 50 MHz | 109.7 | 101.0 | 105.7 | 103.5 |
| tightest crossing (bound 6.17 ns) | | 5.91 ns | 5.32 ns | 6.10 ns | 6.09 ns |

Every seed finished placement, seed 2 included. Seeds 1, 2 and 4 met every clock, hold and crossing and `scripts/pnr.py` printed `PASS pnr`. Seed 3 missed through the new load enable:

```
 -0.350 ns  2 endpoints  1 levels  rtl/lib/cdc_handshake.sv:77 -> rtl/lane.sv:131
    0.395  u_inject_core.u_handshake.owed/Q            X98/Y16
    5.118  u_inject_core.u_handshake.owed_LUT4_D_3/F   X53/Y64
    7.017  g_lane[2].u_lane.core_request_data/CE       X37/Y77
```

The valid of the injection crossing now reached the enables of every lane's copy through one LUT, from wherever the crossing was placed. The copies do not need an enable, because they are read only with `core_request` and `engine_request`, which are per lane already, so run 21 keeps the copies apart with `keep` and loads them every cycle.
