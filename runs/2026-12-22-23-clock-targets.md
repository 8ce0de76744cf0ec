# Clock targets in the place and route pass

Until this run `scripts/pnr.py` passed a clock on nextpnr's own verdict, which compares the routed design with the constraint that nextpnr derives through the PLLs and dividers. A changed divider changes that constraint too, so the pass did not show that the image runs at the specification's frequencies. `scripts/clock_targets.py` now reads every constraint from the log (the two pin constraints of the constraints file and the derived ones) and the constraint of each final timing check, and fails unless each clock of the specification is present at its frequency within 0.05 MHz. nextpnr prints derived constraints to 0.1 MHz and checks 150 MHz clocks at 150.01 MHz. The pack check of CI and `scripts/pnr.py` both use it.

The check was run once on a copy of e846b38 whose PLL B had CLKOP_DIV 6 instead of 5. PLL B is fed back from CLKOP, so engine_clk stays at 90 MHz and the VCO moves to 540 MHz, which puts reg_clk at 60 MHz. `make pack` stopped with

```
FAIL clock target reg_clk: net reg_clk is constrained to 60.00 MHz, the specification gives 50.00
```

and `make pnr SEEDS="1 3"` on the same copy routed both seeds with every nextpnr verdict PASS, and failed on the targets alone:

| Seed | core_clk | engine_clk | reg_clk (checked at) | nextpnr | pnr.py |
|---|---|---|---|---|---|
| 1 | 158.88 | 110.83 | 100.25 (60.00) | every clock PASS | NOT met, clock target reg_clk |
| 3 | 162.15 | 107.00 | 96.88 (60.00) | every clock PASS | NOT met, clock target reg_clk |

```
seed 1: exit 0, NOT met, hold violations 0
  clock target reg_clk: net reg_clk is constrained to 60.00 MHz, the specification gives 50.00
  clock target reg_clk: net reg_clk is timed at 60.00 MHz, the specification gives 50.00
FAIL pnr: the committed seed and at least one other must meet every clock, hold and crossing bound
```

The routed figures equal those of run 18, because a parameter of the PLL does not change the netlist's logic. Without the new check the run would have printed `PASS pnr`. Python tests of the parser cover a changed divider, a missing clock, a missing timing result and a clock timed at another frequency.
