# Netlist smoke test, ratio_2to1

The netlist was synthesized with `make synth` from commit 91a8d7e with the package additions for aimed ECC injection (`inject_t` and the INJ codes in rtl/pi_pkg.sv). The testbench sources were those of the same commit. Both runs below use this one netlist and differ only in the model of DP16KD.

## Cause

The yosys 0.69 installed here ships `ecp5/cells_sim.v` with DP16KD declared as a `(* blackbox *)` module that has ports and parameters but no body. The old `sim-netlist` target read that file, and Verilator held the outputs of all 125 block RAMs at zero. The receive link trains and locks without a block RAM, and LINK_STATUS is built from registers, so the link locked and the first announce left as usual. Every word that the frame FIFO then delivered was zero. A zero word is a header of epoch 0 with a count of zero, and the dispatcher, at epoch 1, counted each one as a stale frame.

A probe on the dispatcher input of the failing build printed, for each of the 11 words popped:

    probe 304.125 us: frame FIFO word 0000000000000000, active_epoch 1

and the counters at the watchdog were:

    tb: counter core frame_accepted       0
    tb: counter core stale_frame          11
    FAIL ratio_2to1 watchdog at 1500 us: 1 announces, 0 sectors, item 2 of 2, 2 open

These match the earlier failure exactly. The RTL, the synthesis script and the testbench were not at fault.

## Fix

`sim-netlist` no longer reads `cells_sim.v`. It reads the two parts of it that hold the logic cells (`common_sim.vh`, `ccu2c_sim.vh`) and the model `flow/netlist/DP16KD.v`, written for the netlist run with the behaviour that the Verification document describes in its section Netlist simulation. Three checks now run first. `scripts/check_netlist_models.py` fails when a cell type of the netlist has no model, more than one, a blackbox or an empty body. `make sim-netlist-rams` compares the netlist of each RAM shape of the design with its RTL. The third requires every `check` pass in the synthesis log to report no problem, because an undriven net reads 0 in Verilator but may take any value in synthesis, and optimization can remove it before the last check.

| | Before | After |
|---|---|---|
| Model check | FAIL, DP16KD (125 instances) is a blackbox | PASS, 13 cell types, 84,734 instances |
| Frames accepted, stale | 0, 11 | 13, 0 |
| Sectors, extent ends | 0, 0 | 5, 2 |
| Verdict | FAIL, watchdog at 1,500 us | PASS at 447 us of simulated time |
| Simulation wall-clock time | 166 s (to the watchdog) | 67.7 s (6.6 us a second) |

## Run time

Synthesis took about 5 minutes. The Verilator build of the netlist took 24 min 32 s with three jobs (291 s to convert, 1,142 s to compile) and peaked at 3.5 GB, and `ratio_2to1` then ran in 67.7 s. The build dominates, so `make sim-netlist` takes about half an hour in all.

## Later tree

`make sim-netlist` was run again on the working tree of the same evening, with the restart handshake and the new frame FIFO wrapper in place. The whole target took 32 min 40 s, the netlist build 26 min 15 s, and `ratio_2to1` passed in 70.1 s with 13 frames accepted, none stale, 5 sectors and 2 extent ends. An earlier attempt on a tree caught in the middle of an edit failed with `transmit sequence 0 where 1 was due` at 2.4 us. The RTL of the next tree passed the same case, and the netlist of that tree passed too.

## Checks seen to fail

The model check failed on the old file list (blackbox DP16KD) and on a list that held both `cells_sim.v` and the new model (DP16KD defined twice). The RAM shapes bench failed with the stock library (every read zero) and with a copy of the model whose 36-bit read swapped its two halves (26,646 mismatches). A copy that treated READBEFOREWRITE as NORMAL still passed, because in every shape of the design one port only writes and the other only reads.

The check of the synthesis log failed on a working tree synthesized while `rtl/top.sv` did not yet drive the new `lane_open_*` inputs of the sector buffer (156 problems in the early check passes, none in the last). It also failed on a small design with an unconnected input, whose last check likewise reported nothing.

## Not checked

Collisions of two ports on one word are left to simulation order in the model, and the PDP output register is taken per half from REGMODE_A and REGMODE_B, which is what the frame FIFO wrapper assumes and has not been checked on silicon.
