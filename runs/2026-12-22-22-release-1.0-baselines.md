# Out-of-context baselines of release 1.0

Run on 2026-12-22 with `flow/ooc/baseline.sh` on commit e846b38, whose RTL is that of release 1.0 (unchanged since 28d84dd). Release 1.0 is commit 4280e51, which differs from it only in the floorplan, scripts, Makefile and documents. Each unit is synthesized with yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8 --out-of-context --placer static`) on seeds 1 to 4. The application-tag change is measured later with the same script, so these are the figures that its growth is taken from. Fmax is recorded, not judged, so nextpnr runs with `--timing-allow-fail`. The script still fails when a tool fails, a report or a line of it is missing, or a clock is missing from a report or carries another constraint.

The realigner is `sector_checker` alone, timed at 120 MHz, a third above engine_clk. The dispatcher is `dispatcher` with its register slice, timed at 220 MHz as in its own out-of-context flow. The register unit (`flow/ooc/register_unit.sv`) is the unit of the requirements' table: `u_reg_block` with its QSPI slave, local counter set and error log, the core counter set, the six lane counter sets and the two ECC injection crossings, wired among themselves as in `rtl/top.sv`. Every other signal (events, clocks, resets, lane-side ports, QSPI pins) is a port of the wrapper, and synthesis stops on any instance port left unconnected. Its constraints (`flow/ooc/register_unit.sdc`) give reg_clk 67 MHz, core_clk 200 MHz and engine_clk 120 MHz, each a third above its own clock.

LUT4, CCU2C, flip-flops, EBRs and distributed RAM are yosys `stat` counts. LUT sites are nextpnr's TRELLIS_COMB, which also holds the carry chains and the distributed RAM. The placed flip-flop, EBR and LUT site counts were the same on all four seeds. A second run of the script gave the same figures to the last digit.

```
sector_checker synthesis: LUT4 882, CCU2C 24, TRELLIS_FF 550, DP16KD 0, TRELLIS_DPR16X4 0
dispatcher seed 2: TRELLIS_COMB 3106, TRELLIS_FF 4055, DP16KD 0, TRELLIS_RAMW 28; core_clk 184.06 MHz (constraint 220.00)
register_unit seed 3: TRELLIS_COMB 5653, TRELLIS_FF 5177, DP16KD 1, TRELLIS_RAMW 18; core_clk 224.77 MHz (constraint 200.00), engine_clk 226.24 MHz (constraint 120.00), reg_clk 102.91 MHz (constraint 67.00)
```

## Realigner

| Figure | Release 1.0 |
|---|---|
| LUT4 | 882 |
| CCU2C | 24 |
| Flip-flops | 550 |
| EBR | 0 |
| Distributed RAM | none |
| LUT sites | 944 |
| Fmax clk (engine_clk), constraint 120 MHz, seeds 1 to 4 | 157.65, 140.47, 152.65, 155.64 MHz |

## Dispatcher

| Figure | Release 1.0 |
|---|---|
| LUT4 | 2,896 |
| CCU2C | 14 |
| Flip-flops | 4,055 |
| EBR | 0 |
| Distributed RAM | 28 TRELLIS_DPR16X4 |
| LUT sites | 3,106 |
| Fmax core_clk, constraint 220 MHz, seeds 1 to 4 | 202.31, 184.06, 199.40, 219.54 MHz |

The dispatcher figures are those of the release 1.0 record (184.1 to 219.5 MHz), below 220 MHz on every seed.

## Register unit

| Figure | Release 1.0 |
|---|---|
| LUT4 | 3,155 |
| CCU2C | 1,042 |
| Flip-flops | 5,177 |
| EBR | 1 |
| Distributed RAM | 18 TRELLIS_DPR16X4 |
| LUT sites | 5,653 |
| Fmax reg_clk, constraint 67 MHz, seeds 1 to 4 | 109.31, 119.53, 102.91, 108.20 MHz |
| Fmax core_clk, constraint 200 MHz, seeds 1 to 4 | 214.92, 217.34, 224.77, 219.06 MHz |
| Fmax engine_clk, constraint 120 MHz, seeds 1 to 4 | 217.72, 221.63, 226.24, 226.91 MHz |

`u_reg_block` alone maps to 2,188 LUT4, 98 CCU2C and 871 flip-flops (yosys on the same sources with `--top reg_block`, not placed). The rest of the unit is the seven counter sets outside it, with their snapshots and crossings, and the two injection crossings, so the tenth of the unit is more than twice the tenth of `u_reg_block`.

## Ceilings

The application-tag change may grow each realigner and the register unit by no more than a tenth. The ceilings are a tenth above the figures above, rounded down.

| Unit | Figure | Release 1.0 | Ceiling |
|---|---|---|---|
| Realigner | LUT sites | 944 | 1,038 |
| Realigner | LUT4 | 882 | 970 |
| Realigner | Flip-flops | 550 | 605 |
| Realigner | EBR | 0 | 0 |
| Register unit | LUT sites | 5,653 | 6,218 |
| Register unit | LUT4 | 3,155 | 3,470 |
| Register unit | Flip-flops | 5,177 | 5,694 |
| Register unit | EBR | 1 | 1 |

## Failures and what was not checked

The script was seen to fail on bad input. A misspelled unit (`register_unti`) printed `FAIL register_unti: no such unit`. A 3 s limit on nextpnr (`PNR_TIMEOUT=3`) failed all four seeds with exit 124 and then each missing report. In a copy of the realigner's outputs with one report deleted and the LUT4 line taken out of `stat`, the parser failed on both. A port left out of the wrapper stopped synthesis (`input port 'locked' has no connection`). With `get_ports engine_clock` in the SDC, nextpnr gave no error and timed engine_clk at its 12 MHz default, and the script failed on the constraint of every seed.

Paths into the units from the rest of the image (for example the event inputs of the counter sets) and paths between clocks are not timed out of context. The AND of the frame parity event, which `rtl/top.sv` forms outside the counter set, is a wrapper input, so the unit may count one LUT less than it takes in the image. The wrapper follows `rtl/top.sv`, so ports or instances that the change adds to the register block must be added to it before the second measurement, while the script stays as it is.
