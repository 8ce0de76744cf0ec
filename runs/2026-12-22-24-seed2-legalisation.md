# Seed 2 and the static placer's strict legalisation

Seed 2 never left the static placer's final strict legalisation in runs 18 and 19 and in a clean-checkout repeat of run 18. The log stops at `Strict legalising 72470 cells...` with the overlap at COMB 9.9% and FF 6.1%, where seed 1 goes on to `HPWL after legalise` within seconds. nextpnr's legaliser takes one cell or cluster at a time and searches with a growing radius until it finds a legal site, and it never rips up a cell of a cluster, so a cluster with no legal site keeps it searching without end. `--debug-placer` prints nothing from this loop in nextpnr 0.11.

Every experiment below ran seed 2 on the netlist of run 18 with `--no-route` and a changed copy of flow/floorplan.py, and was judged by whether the second `HPWL after legalise` line appeared.

| Floorplan | Strict legalisation of seed 2 |
|---|---|
| as in run 18 | did not end (stopped after 20 minutes) |
| without the fixed core reset flop | did not end (stopped after 10 minutes) |
| without the dispatcher region | ended |
| dispatcher region without its 21 distributed-RAM clusters | did not end (stopped after 6 minutes) |
| dispatcher region with its flip-flops only | ended |
| dispatcher region with its LUTs only | ended |
| dispatcher region without its 28 carry-chain cells | ended |
| dispatcher region with every cell of each of its carry chains | ended |

The dispatcher's carry chains were the cause. They are packed as clusters, and nextpnr adds a head cell (`$nextpnr_CCU2C_1192` and the like) and a tail cell to each chain when it packs it. Those cells have no source in the dispatcher and carried no region, so each of the six dispatcher chains had cells inside the region and cells outside. The floorplan now gives every cell of a chain the region of its other cells, which adds 12 cells to the dispatcher region (6,785 in all). Seed 2 then legalises in about a minute. The timing of the new floorplan on all four seeds is the release run that follows this record.
