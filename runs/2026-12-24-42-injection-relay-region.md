# Injection relays in the dispatcher's region

`make pnr` on 4f9f1a0, where each lane's core-side injection request passes a relay register held in the dispatcher's region, like the answer relays. The relays add 132 flip-flops.

| Seed | Result | core_clk (150) | engine_clk (90) | rx_word_clk (150) | reg_clk (50) | Tightest crossing (6.17 ns) | Longest boundary wire (5.9 ns) |
|---|---|---|---|---|---|---|---|
| 1 | met | 176.87 | 111.83 | 197.78 | 100.10 | 4.41 ns, pin reset into the core reset | 3.51 ns |
| 2 | **stopped after 3,000 s** in strict legalisation | | | | | | |
| 3 | met | 164.91 | 110.34 | 207.43 | 106.50 | 4.26 ns, engine reset into a lane | 3.69 ns |
| 4 | met | 161.71 | 112.75 | 213.72 | 101.92 | 4.78 ns, register reset into core_clk | 3.91 ns |

Seed 4 now meets core_clk at 161.71 MHz, 0.48 ns of slack. Seed 2 stopped in the static placer's strict legalisation, after its analytical placement had reached 10% LUT overlap:

```
Info: overlap: COMB=10.0%, FF=7.0%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 75066 cells...
```

On seed 1 the same step ended at once (`HPWL after legalise: 461721.000000`). Earlier stalls of this legaliser came from region constraints (run records 13 and 24), and this run's only floorplan change was the new relays in the dispatcher's region. A relay has one source and one load, so the placer puts it between the crossing and its lane without a region. The relays are now left free, and the flow's pass rule (committed seed and one other) was still met here: `PASS pnr`. The cause inside the legaliser was not bisected.
