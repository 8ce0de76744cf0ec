# First full-size run of the application-tag change

`make pack` and `make pnr` on the release 1.0 floorplan, with the RTL of the application-tag change as it stood at ee118b4 (lookup port, lane hold, realigner compare, the three new counters, and the clean-ups of the lanes' reset join, injection registers and counter inputs). This was the first place and route of that RTL, run before its tests were complete, to find the paths that closure will have to fix.

| Figure | Release 1.0 | ee118b4 |
|---|---|---|
| LUT4 | 46,246 | 47,350 |
| CCU2C | 3,492 | 3,567 |
| LUT sites | 58,588 | 59,908 |
| Flip-flops | 45,739 | 48,054 |
| DP16KD | 125 | 125 |
| core_clk, seeds 1 to 4 (MHz, target 150) | 160.59, 157.55, 163.40, 152.67 | **115.54, 126.04, 128.19, 121.04** |
| engine_clk (90) | 103.66 to 108.81 | 105.54 to 112.02 |
| rx_word_clk (150) | 189.07 to 201.45 | 183.49 to 205.34 |
| reg_clk (50) | 89.15 to 96.48 | 95.45 to 101.58 |
| tightest crossing (bound 6.17 ns) | 5.47 ns | 5.07 ns |

Hold, every crossing and the clock targets were met on every seed, and core_clk failed on every seed, so `make pnr` printed `FAIL pnr`. The worst path on every seed is inside the new lookup port, from its queue pointers back to its request registers through ten or eleven LUT levels (`rtl/lookup_port.sv`, the waiting-request bookkeeping with the lane drop marks):

```
 -1.988 ns    12 endpoints  11 levels  rtl/lookup_port.sv:85 -> rtl/lookup_port.sv:85  (seed 1)
 -1.267 ns     4 endpoints  10 levels  rtl/lookup_port.sv:85 -> rtl/lookup_port.sv:85  (seed 2)
 -1.134 ns     2 endpoints  11 levels  rtl/lookup_port.sv:85 -> rtl/lookup_port.sv:85  (seed 3)
 -1.595 ns     4 endpoints  11 levels  rtl/lookup_port.sv:85 -> rtl/lookup_port.sv:85  (seed 4)
```

The other failing groups, each under 0.7 ns, are the dispatcher's batch and allocation enables (seeds 1 and 2), the lane command slice behind the new hold and the lane's command reset (seeds 1, 2 and 4), and the answer register of the lanes: yosys merged the six lanes' identical answer registers into one set, so lane 2 took its answer from lane 0's copy (`g_lane[0].u_lane.answer_slot_q -> g_lane[2].u_lane.answer_kept`, seed 2), the same kind of merge as the injection registers of release 1.0.

The fixes that follow from this run are a lookup port whose decisions are registered a cycle apart (an OPEN frame takes several cycles on the link, so requests arrive several cycles apart and the port can take more than one cycle per step), kept answer registers in every lane, and a look at the command slice behind the hold. None of them was made in this run.

## Out of context at ee118b4

`flow/ooc/baseline.sh` on the same RTL, with the register unit's wrapper given the lookup port's ports. These are not the figures of the finished change, which will be measured again after closure, but they show where the limits of a tenth stand.

| Unit | Figure | Release 1.0 | ee118b4 | Ceiling |
|---|---|---|---|---|
| Realigner | LUT4 | 882 | 893 | 970 |
| Realigner | LUT sites | 944 | 945 | 1,038 |
| Realigner | Flip-flops | 550 | 585 | 605 |
| Realigner | clk (120), seeds 1 to 4 | 157.65, 140.47, 152.65, 155.64 | 162.87, 165.43, 157.46, 163.45 | |
| Dispatcher | LUT sites | 3,106 | 3,097 | |
| Dispatcher | Flip-flops | 4,055 | 4,092 | |
| Dispatcher | core_clk (220), seeds 1 to 4 | 202.31, 184.06, 199.40, 219.54 | 220.70, 211.01, 205.34, 220.02 | |
| Register unit | LUT4 | 3,155 | **3,615** | 3,470 |
| Register unit | LUT sites | 5,653 | **6,249** | 6,218 |
| Register unit | Flip-flops | 5,177 | **5,767** | 5,694 |
| Register unit | EBR | 1 | 1 | 1 |
| Register unit | core_clk (200), seeds 1 to 4 | 214.92 to 224.77 | 158.05 to 167.39 | |

The register unit is over its tenth by 145 LUT4, 31 LUT sites and 73 flip-flops. About 195 of its 590 new flip-flops are the three new 32-bit counters with their snapshots, 142 the two handshakes of the lookup port, 81 the registers at the counter inputs that replace the unregistered enables of release 1.0, and the rest the table access and the port. Its core_clk side now ends at 158 to 167 MHz out of context, through the same lookup port logic that fails at full size.
