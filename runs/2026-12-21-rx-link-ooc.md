# Receive link out of context

The receive link was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static` on seeds 1 to 3, with `core_clk` and `rx_word_clk` both constrained to 200 MHz by flow/ooc/rx_link.sdc. The flow was that of flow/ooc/rx_link.sh with two changes to its sources: rtl/rx_frame_ebr.v is read with `read_verilog` ahead of `read_slang`, and rtl/lib/register_slice.sv is added to the SystemVerilog list. The I/O cells are cut out, so the figures cover the fabric only.

The earlier record of the units out of context found the core side limited by the clock-to-output of the inferred frame FIFO EBRs (4.26 ns) into the first register. The frame FIFO now instantiates two DP16KD in 36-bit pseudo dual-port mode with the output register on, its output to the dispatcher is a register slice, and the lock and event outputs leave from flops that drive nothing inside the link.

The first run after that change, which also added the frame lane's own training, still missed on seed 3.

```
ERROR: Max frequency for clock             'core_clk': 197.04 MHz (FAIL at 200.00 MHz)
ERROR: Max frequency for clock 'u_word_divider_CDIVX': 185.53 MHz (FAIL at 200.00 MHz)
```

The word side ran from the quiet flags of the alignment through the word tick into the 9-bit word counter (5.39 ns, 1.93 ns of it logic). The core side ran through the clock rate window of the lock state machine, whose edge count range, window end and training time-out were all compared in the cycle that acted on them (5.07 ns). The word tick is now registered before the counter, and the three compares are registered a cycle ahead. With that change all three seeds passed (word side 230.8, 219.4 and 212.0 MHz, core side 215.7, 234.8 and 225.7 MHz).

The alignment was then corrected so that DELAYF leaves its load state before the taps are moved (see the receive link bench), and the final run below is of that version. Seed 3 misses on the word side by 0.8 MHz.

```
Info: Max frequency for clock             'core_clk': 236.35 MHz (PASS at 200.00 MHz)
ERROR: Max frequency for clock 'u_word_divider_CDIVX': 199.24 MHz (FAIL at 200.00 MHz)
```

| Figure | Before (commit 42c03b5) | After, seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `rx_word_clk` Fmax (MHz) | 225, 211, 221 | 212.1 | 215.3 | 199.2 |
| `core_clk` Fmax (MHz) | 189, 191, 191 | 228.0 | 227.0 | 236.4 |
| LUT4 | 2,179 | 2,334 | | |
| TRELLIS_FF | | 1,655 | | |
| DP16KD | 2 | 2 | | |

The worst word path of seed 3 runs from the framer's `armed` flag through four LUTs into its FIFO write enable (5.02 ns, 3.72 ns of it routing). The worst core paths of the earlier run were the frame FIFO's fetch decision, from the synchronized commit pointer compare to the fetch pointer (4.26 to 4.64 ns), so the EBR output no longer limits the core side.

Not checked here: the I/O cells and the edge clock path, which only the full-size run places, and the REGMODE setting of the lower read half in the 36-bit mode, which follows the timing model of nextpnr and the DP16KD model of flow/netlist and has not been seen in silicon.
