# Full-size closure of the application-tag change

`make pnr` (seeds 1 to 4, release 1.0 floorplan) on the RTL of da87709, which adds to the state of run 27 a shorter credit batch removal in the dispatcher, the trimmed register unit of run record 29 and the write arbiter's abort end for a lane that has left its reset. `make pnr` printed `PASS pnr`: the committed seed 1 and seeds 2 and 4 meet every clock, hold and crossing bound, and seed 3 misses core_clk by 0.151 ns.

## Seed 1 path of run 27

Run 27 named its only failing path after the net `u_dispatcher.c_alloc_set`, which is a name that yosys gave to an unnamed net. Traced through the netlist, the path starts at the end notice tag register (`notice_tag_q`) and ends at `remove_match`, by which the credit batch drops a tag whose extent has ended. The two 16-bit compares between them (`same_hit`, `next_hit`) and the choice of `remove_shift` became one cone of 8 LUT levels in the whole design, while synthesis of the dispatcher alone maps it in 5, so the out-of-context runs did not show it. The lookup request register was not on the path.

Each batch position now compares its tag a cycle early with the tag that the notice register will load (`end_notice_tag`), and the result follows its tag through the same shift or load as the batch. The cone to `remove_match` drops to 4 LUT levels, at a cost of 5 flip-flops, and the removal happens in the same cycle as before. The dispatcher bench asserts every cycle that each position's early compare equals the compare of its tag with the notice register. With the shift branch wired to its own position instead of the next, the bench failed with 33 errors (`batch position 0 tag compare 1, tag 13, notice tag 33`).

A first version that compared each tag in two halves never finished strict legalisation on seed 1 (stopped after 16 minutes), the same kind of stall as run record 24; the version of whole tags did.

## Results

| Seed | core_clk (150) | engine_clk (90) | rx_word_clk (150) | reg_clk (50) | Hold | Tightest crossing (bound 6.17 ns) | Longest lane boundary net |
|---|---|---|---|---|---|---|---|
| 1 | 171.56 | 107.61 | 222.97 | 94.43 | met | 4.60 ns | 5.21 ns |
| 2 | 159.49 | 107.42 | 219.88 | 97.83 | met | 5.31 ns | 4.76 ns |
| 3 | **146.67** | 105.53 | 224.06 | 94.18 | met | 5.09 ns | 5.28 ns |
| 4 | 152.09 | 108.25 | 214.27 | 99.00 | met | 5.15 ns | 6.00 ns |

Synthesis gives 46,769 LUT4, 3,567 CCU2C, 503 TRELLIS_DPR16X4, 48,109 flip-flops and 125 DP16KD; 59,351 LUT sites are placed. The tightest crossing on every seed is the engine reset into a lane's core reset synchronizer (`g_lane[3].u_lane.combined_rst` on seeds 2 to 4). Each lane now forms that join from a flop of its own, and the netlist has six LUTs driving the six lanes' `u_core_reset.rst_in`, where release 1.0 had one LUT for all six.

Seed 3 fails through lane 4's command hold, from the command crossing's reset synchronizer through the lane reset state, the acknowledge synchronizer and the answer slot compare into a clock enable, placed across 20 columns:

```
 -0.151 ns     2 endpoints  4 levels  rtl/lib/reset_sync.sv:12 -> rtl/lane.sv:289
            1.779  g_lane[4].u_lane.lane_in_reset_LUT4_B/D  X98/Y33/SLICEA.K1
            3.685  g_lane[4].u_lane.u_command.u_acknowledge_sync.meta_TRELLIS_FF_DI_Q_LUT4_Z/D  X114/Y45/SLICEC.K0
            5.801  g_lane[4].u_lane.answer_slot_q_LUT4_C_Z_LUT4_Z/D  X97/Y31/SLICEB.K0
            6.818  nd.u_either_reset.stages_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_Z_D_TRELLIS_FF_Q/CE  X95/Y31/SLICEB.FF0
```

Seed 4's longest lane boundary net, lane 0's stash write enable into the dispatcher, is 6.00 ns, above the 5.9 ns that a flop-to-flop wire has at 150 MHz with its setup, and seed 4 still meets with 0.09 ns of slack.

## Before and after

| Seed | core_clk, run 27 | core_clk, this run |
|---|---|---|
| 1 | 147.30 | 171.56 |
| 2 | 154.32 | 159.49 |
| 3 | 155.40 | 146.67 |
| 4 | 153.28 | 152.09 |

On seed 3 of a second run of the dispatcher change alone (0c39e33, without the trimmed register unit and the arbiter change) core_clk reached 167.11 MHz, so the seed 3 miss here comes with the placement of the merged netlist, not with the dispatcher.
