# Every failing core_clk endpoint of runs 07 and 08

nextpnr prints only the worst path of each clock, so runs 05 to 08 each showed one path a seed and left the rest unseen. `scripts/timing_paths.py` was written to list them all. It reads the SDF that nextpnr-ecp5 writes (interconnect and cell delays and setup checks, maximum corner) and the routed JSON, runs a setup analysis for one clock and groups every endpoint with negative slack by the source lines of its start and end registers. The SDF files of the routed designs of runs 07 and 08 were written by reloading each `routed.json` into nextpnr-ecp5 with `--no-pack --no-place --no-route --sdf`.

The script's worst arrival matched nextpnr's worst path on all seven seeds to the picosecond (for example 7.978 ns on run 08 seed 1). It fails when the two differ by more than 2%, and it was seen to fail when given the SDF of seed 1 with the log of seed 4 (7.978 ns against 7.215 ns), and on an empty SDF.

| Run, seed | Endpoints timed | Negative slack at 6.667 ns | Groups | Worst |
|---|---|---|---|---|
| 07, 1 | 39,125 | 15 | 9 | 6.994 ns |
| 07, 2 | 39,125 | 113 | 8 | 7.335 ns |
| 07, 3 | 39,125 | 23 | 4 | 7.485 ns |
| 07, 4 | 39,125 | 15 | 3 | 7.490 ns |
| 08, 1 | 39,125 | 66 | 7 | 7.978 ns |
| 08, 2 | 39,125 | 36 | 6 | 7.997 ns |
| 08, 4 | 39,125 | 31 | 6 | 7.215 ns |

Fewer than 120 of 39,125 endpoints fail on any seed, and every failing group, and every group within 0.67 ns of failing (the analysis rerun at 6.0 ns and at 5.5 ns), lies in the dispatcher, the write arbiter and merger, or the core side of a lane. No path of the receive link, the transmit link or the register block is among them. The groups, with their logic levels:

```
dispatcher.sv b stage -> frame state (header decode, enter_lost, allocate)   4-5 levels  up to -1.33 ns
dispatcher.sv offer_taken -> desc_load and the command registers             5-6 levels  up to -0.82 ns
dispatcher.sv registered inputs -> credit batch; apply_epoch -> table         5-7 levels  up to -0.61 ns
buffer_arbiter.sv pop_count -> pop, grant, candidate                         6-7 levels  up to -0.41 ns
buffer_arbiter.sv inputs -> commit queue                                     6 levels    up to -0.29 ns
buffer_merger.sv 389 and 585 -> 635                                          5 levels    up to -0.14 ns
lane core_side_rst -> command slice and handshake (mostly lane 3)            2-4 levels  up to -0.67 ns
lane FIFO read side, take -> move -> fetch -> next compare                  7-9 levels  up to -0.60 ns
staging write pointer -> injection compare -> block RAM data                 4-5 levels  up to -0.51 ns
```

In the full device a LUT level costs 0.18 ns of logic and 0.5 to 3 ns of routing, so out-of-context figures near 200 MHz did not predict these paths. Two structural causes recur. Decisions of several LUT levels drive wide clock enables or block RAM inputs, and yosys maps a late select into the front of a compare (the FIFO's fetch selected the compare operands instead of the compare results). The Gray decode of a synchronized pointer was mapped as a chain of up to nine LUTs in the lane, although the same function maps to three levels alone. Yosys also merged `link_up`, the flop at the pin, with the dispatcher's registered `locked`, so one of the dispatcher's frame decisions started at the pin.

## Router trial

The netlist of run 08 was also routed on four seeds with `--router router2 --tmg-ripup`. The overused wires fell to about 1,500 by iteration 20 and then rose on every seed, to 2,200 to 3,000 by iteration 55, with the count of failing nets rising from about 900 to 7,500. The runs were stopped, and the flow keeps router1.

## Fixes that followed

Each group above was given a structural fix in the RTL. The read side of the crossing FIFO compares in Gray code with both outcomes as kept nets and every pointer increment formed a cycle ahead, the lane's command slice is gated by a flop of its own, the staging and stash injection hits are decided a cycle ahead and `link_up` is kept apart (fef2e91, run 10). The dispatcher forms its header, grant and table decisions a cycle earlier (beca210), and the write arbiter and merger take theirs from registers (b4a5e66, run 11).
