# Full-size run of the final commit on a replaced machine

Run on 2026-12-22 with `make pnr` on a fresh checkout of commit c9a061e, after the build machine was replaced and its cache started empty. Synthesis was redone from the committed sources. nextpnr-ecp5 0.11.1, `--placer static`, router1, no allow-fail option.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 150 MHz | 166.69 | 151.01 | 162.44 | 161.06 |

Every figure of run 13d was reproduced exactly, including the tightest crossing, the pin reset into the core reset synchronizer at 6.16 ns against 6.17 ns on seed 3, and `scripts/pnr.py` printed `PASS pnr`. So synthesis and placement are repeatable from the committed files, and a later run's change of figures comes from its change of input.

The logs of this run were lost when the machine was replaced again; the figures above were noted when it ended.
