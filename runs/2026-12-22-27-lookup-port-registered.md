# Second full-size run of the application-tag change: lookup port decisions registered

Run 26 failed core_clk on every seed through the lookup port's waiting-request logic. Two changes were made on top of ee118b4, on a branch that is not part of the commit that carries this record (commits 3d672e2 and 4023fbe):

- `rtl/lookup_port.sv`: the port registers, every cycle, a view of its oldest request (whether one waits, its lane and slot, its lane's drop mark, whether an answer has arrived and whether the answer's number is the oldest). The take, the drop and the release of an answer are decided from that view straight into their registers, and no decision is taken in the two cycles after a pop or a release, so a step takes at least three cycles against the twelve or more between OPENs. The request and the error log read the volume list at their own addresses, which costs a second 16 by 16 LUT RAM.
- `rtl/lane.sv`: the six answer registers are kept, and the hold's answered flag is a register, so a command leaves the slice one cycle later, inside the crossing's round trip. A check of the synthesized netlist finds six distinct copies of the answer registers, where the netlist of run 26 had one copy that fed all six lanes.

`make synth`, `make pack` and `make pnr`, release 1.0 floorplan:

| Seed | core_clk (150) | engine_clk (90) | rx_word_clk (150) | reg_clk (50) | Hold | Tightest crossing (6.17 ns) |
|---|---|---|---|---|---|---|
| 1 | **147.30** | 106.30 | 222.57 | 106.19 | met | 4.78 ns |
| 2 | 154.32 | 106.92 | 200.60 | 109.34 | met | 4.88 ns |
| 3 | 155.40 | 105.98 | 223.61 | 100.82 | met | 4.35 ns |
| 4 | 153.28 | 103.35 | 222.02 | 103.32 | met | 4.63 ns |

Synthesis gives 47,322 LUT4, 3,567 CCU2C, 48,244 flip-flops and 125 DP16KD. Every crossing is within its bound, and `make pnr` printed `FAIL pnr` because the committed seed misses. The lookup port, the answer registers and the command slice no longer appear among the failing paths. The only failing group is on seed 1, in the dispatcher's allocation and batch logic, which had 0.37 ns of slack in release 1.0:

```
 -0.122 ns     1 endpoints  8 levels  rtl/dispatcher.sv:120 -> rtl/dispatcher.sv:1309  (u_dispatcher.c_alloc_set ...)
```

The dispatcher's only change in this release is the request register, which adds one load to each of `c_write`, `c_alloc_lost` and `apply_epoch`. Whether that load or the placement alone moved the path has not been shown. On this RTL, `make lint`, `make sim` (the 70 cases of release 1.0), `make bench-regs` and `make bench-checker` passed. The application-tag top-level cases, coverage, the netlist smoke test and `make model` were not run on it.
