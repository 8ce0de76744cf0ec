# Out-of-context sizes after the application-tag change

Run on 2026-12-23 with `flow/ooc/baseline.sh` on the RTL of da87709, with the same tools, options, wrapper and seeds as the baselines of release 1.0 (run record 22). The register unit's wrapper now also carries the lookup port's request and answer ports. These are the figures that the tenth of growth is judged on.

```
sector_checker synthesis: LUT4 893, CCU2C 21, TRELLIS_FF 585, DP16KD 0, TRELLIS_DPR16X4 0
dispatcher seed 4: TRELLIS_COMB 3104, TRELLIS_FF 4105, DP16KD 0, TRELLIS_RAMW 28; core_clk 205.85 MHz (constraint 220.00)
register_unit synthesis: LUT4 3102, CCU2C 1089, TRELLIS_FF 5628, DP16KD 1, TRELLIS_DPR16X4 27
register_unit seed 2: TRELLIS_COMB 5760, TRELLIS_FF 5628, DP16KD 1, TRELLIS_RAMW 27; core_clk 196.04 MHz (constraint 200.00), engine_clk 255.17 MHz (constraint 120.00), reg_clk 103.42 MHz (constraint 67.00)
```

| Unit | Figure | Release 1.0 | After | Growth | Ceiling |
|---|---|---|---|---|---|
| Realigner | LUT4 | 882 | 893 | 1.2% | 970 |
| Realigner | CCU2C | 24 | 21 | | |
| Realigner | LUT sites | 944 | 945 | 0.1% | 1,038 |
| Realigner | Flip-flops | 550 | 585 | 6.4% | 605 |
| Realigner | EBR | 0 | 0 | | 0 |
| Realigner | clk (120), seeds 1 to 4 | 157.65, 140.47, 152.65, 155.64 | 162.87, 165.43, 157.46, 163.45 | | |
| Dispatcher | LUT4 | 2,896 | 2,894 | | |
| Dispatcher | LUT sites | 3,106 | 3,104 | | |
| Dispatcher | Flip-flops | 4,055 | 4,105 | | |
| Dispatcher | core_clk (220), seeds 1 to 4 | 202.31, 184.06, 199.40, 219.54 | 221.34, 222.27, 225.78, 205.85 | | |
| Register unit | LUT4 | 3,155 | 3,102 | -1.7% | 3,470 |
| Register unit | CCU2C | 1,042 | 1,089 | | |
| Register unit | LUT sites | 5,653 | 5,760 | 1.9% | 6,218 |
| Register unit | Flip-flops | 5,177 | 5,628 | 8.7% | 5,694 |
| Register unit | EBR | 1 | 1 | | 1 |
| Register unit | Distributed RAM | 18 | 27 | | |
| Register unit | core_clk (200), seeds 1 to 4 | 214.92, 217.34, 224.77, 219.06 | 202.31, 196.04, 217.82, 217.58 | | |
| Register unit | reg_clk (67), seeds 1 to 4 | 109.31, 119.53, 102.91, 108.20 | 99.85, 103.42, 109.35, 103.97 | | |

Every realigner and register unit figure is within its ceiling. The flip-flops of the register unit are the closest, 66 below.

## Register unit

At ee118b4 the unit was over its tenth (run record 26), and the registered lookup port decisions of run 27 made it larger again: 3,624 LUT4, 6,282 LUT sites and 5,776 flip-flops. The savings come mostly from release 1.0 logic of the counter sets, which the limit counts as well.

| Change | LUT4 | Flip-flops | LUT sites |
|---|---|---|---|
| before | 3,624 | 5,776 | 6,282 |
| counter stop registered from the carry of the upper 31 bits' increment instead of a 31-input AND; local counter set registered in its own clock instead of a handshake; alert crossings only for sets with an alert mask | 3,087 | 5,730 | |
| QSPI slave shift register used as the write data, read nibbles selected from the block's read word | 3,095 | 5,674 | 5,753 |
| handshake option without a destination register, used by the link status crossing | 3,090 | 5,655 | |
| counter commands and lookup request taken from the crossing's source register | 3,105 | 5,628 | 5,763 |
| table error log entry raised from the counter pulse, a cycle after the decision | 3,102 | 5,628 | 5,760 |

A first version took the counter stop straight from the carry out, which saved 670 LUT4, but yosys put two LUT levels between the carry and the clock enables and core_clk fell to 184.6 to 192.7 MHz, so the stop is registered again. The three crossings without a destination register (link status, counter commands, lookup request) are used only while their synchronized valid is high, and the source holds the data from before the request until the acknowledge, so the data is stable for at least two destination cycles when it is read. They are timed as crossings by `scripts/pnr.py` at full size.

## Dispatcher

The dispatcher grows by 50 flip-flops: the lookup request register and the early tag compares of the credit batch (run record 30). Seed 4 stays below its 220 MHz aim, as in release 1.0, through paths other than the changed ones.

## Not checked

The counter saturation check of the register bench exercises the new stop logic, but it was not seen to fail on a broken stop. The register unit's core_clk side is 196.04 MHz on seed 2, below the third above core_clk that the flow aims at; at full size the register block's paths are not among the worst.
