# Full-size run with the fourth core reset stage

Run on 2026-12-22 with `scripts/pnr.py` on seeds 1 to 4. The RTL was that of run 15 with a fourth `core_clk` reset stage fixed at X63/Y47 and the lane write gates taken off `core_side_rst`. nextpnr-ecp5 0.11.1, `--placer static`, router1, no allow-fail option.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 150 MHz | 150.92 | 168.41 | 160.26 | 160.69 |
| engine_clk | 90 MHz | 106.1 | 108.8 | 101.2 | 104.9 |
| rx_word_clk | 150 MHz | 198.9 | 209.6 | 208.6 | 213.4 |
| reg_clk | 50 MHz | 101.1 | 102.8 | 104.6 | 101.0 |

Every seed met every clock with no hold violation and every crossing within its bound, and `scripts/pnr.py` printed `PASS pnr`. The pin reset into the core reset synchronizer fell to 3.31 to 4.27 ns against 6.17 ns. The tightest crossing became engine_clk to core_clk, 5.26 ns (lane 0's combined reset, seed 4). The longest net across a lane boundary was 5.08 ns.

Seed 1 has the least margin. Its worst core_clk path runs from lane 5's `core_side_rst` at X98/Y21 through the command slice's reset OR at X52/Y73 into `owed_sync`, 6.63 ns, of which 4.79 ns is wire: the lane's core-side reset flop is placed by its loads, and the command slice sits by the dispatcher.

Out of context on the same RTL, the lane reached 189.6/189.1/195.9/191.2 MHz on core_clk (200 aimed), still limited by the lane FIFO block RAM's clock-to-output, and 133.5/134.0/134.5/125.4 MHz on engine_clk (120 aimed).

The logs of this run were lost when the machine was replaced; the figures above were noted when it ended. Run 18 repeats it on this machine.
