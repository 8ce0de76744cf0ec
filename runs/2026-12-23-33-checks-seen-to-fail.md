# Checks seen to fail

Five checks were run on a bad input and on the good one. The bad inputs were made in throwaway copies of the repository in the build folder and are not committed. The top-level runs used one Verilator build of each tree (the changed tree, and a copy with both RTL faults behind plusargs so that one build served both), run with `sh tb/top/run_case.sh <logs> 900 <case> <binary> [plusargs]`.

| Check | Bad input | Before | After |
|---|---|---|---|
| lookup check (`lookup_owner`) | lookup port that never removes a reset lane's requests | 0 of 9 lane-reset cases fail | 3 of 9 fail, no other check reports an error |
| register bench, counter saturation | stop held low | caught on both simulators | caught on both simulators, at both event spacings |
| register bench, counter saturation | stop one count early (`stop = near_full`) | Icarus fails, Verilator passes | both fail, at the spacing of one event every third cycle |
| `end_request_wait` (new) | write arbiter of release 1.0 | `apptag_engine_reset_first_access` fails at the 5,000 us watchdog | fails at 481.665 us, 3.46 us after the engine reset |
| `flow/ooc/reg_block.sh` | `core_clk` constrained as `[get_ports core_clock]` | synthesis fails on either input (no `lookup_port` source) | `FAIL reg_block ooc`, core_clk constrained at 12.00 MHz |
| `flow/ooc/dispatcher.sh lane` | the same wrong name | routed `core_clk 194.17 MHz (PASS at 12.00 MHz)` | `FAIL lane seed 1: clock core_clk constrained at 12.00 MHz, expected 200.00` |
| planted fault F12 | reset value of the lookup port's `answer_valid` | drawn | `bench-regs caught it` |

The changed tree passes 97 of 97 short cases and scenarios with both testbench changes (`make sim TB_JOBS=3`, 28.7 minutes), the register bench on both simulators, `make sim-4state` under Icarus and `make test` (342 tests).

## Lookup check

The fault sets `dropping` to zero in `rtl/lookup_port.sv`, so the port keeps every request of a reset lane and answers it after a whole register round trip. With the check as it was, which matched such an answer to its cleared request whenever the lane was still in reset, all nine cases with lane resets passed. Every answer to a cleared request came while the lanes were still in reset, because a soft reset lasts at least one QSPI command (1.1 us) and a waiting list of six to eleven requests drains in under 1 us. In `apptag_engine_reset_queue`, six lookups waited at the reset (349.585 to 352.065 us) and the longest lookup wait was 940 ns.

The port removes a request from the fourth cycle of its lane's reset (a register on the reset flag, one on the lane mark, one on the decision view), so an answer to a cleared request can leave only up to three cycles after the reset begins. The specification's reset table now says so, and the check accepts such an answer only within 23 ns (3.5 cycles) of the reset's first cycle. With that, three of the nine cases fail on the fault, each only with lookup errors:

```
FAIL apptag_engine_reset_queue lookup answer for lane 3 slot 0 with no request of it waiting
FAIL apptag_engine_reset_first_access lookup answer for lane 1 slot 0 with no request of it waiting
FAIL apptag_reset_burst lookup answer for lane 3 slot 0 with no request of it waiting
```

The other six (`apptag_reset_answer_waiting`, `end_before_report`, `engine_reset_first_access`, `engine_reset_mid_traffic`, `lane_reset_end_word`, `pll_b_lock_loss`) pass on the fault, because no lookup waits when their lanes are reset. On the changed tree, one answer to a cleared request was seen in all 97 cases, in `apptag_reset_burst`, 20.0 ns after the reset began, which is the last cycle that the port allows.

## Register bench, counter saturation

The saturation step set a core counter to 0xffff_fffd and drove random events at 50% for 500 ns. Under Verilator that pattern reached 0xffff_fffe and 0xffff_ffff in consecutive cycles, where the stop flag (registered from the carry of the upper 31 bits' increment) is not yet set, so a stop one count early still counted to 0xffff_ffff and the bench passed. The step now runs twice, with an event every cycle and with one every third cycle, each from 0xffff_fffd with six events, and forces the event low between pulses because a released variable keeps its forced value until the generator assigns it. Both faults in `rtl/event_counters.sv`, run with `sh tb/regs/run.sh <out>`:

```
stop held low:  ERROR at 835121.4 ns: saturated counter, gap 0: address 0107 read 00000003, expected ffffffff
                ERROR at 935755.6 ns: saturated counter, gap 2: address 0107 read 00000003, expected ffffffff
stop early:     ERROR at 935755.6 ns: saturated counter, gap 2: address 0107 read fffffffe, expected ffffffff
```

Icarus reports the same reads. `make bench-regs` on the changed tree prints `PASS register_block`.

## End request wait

The specification (section Extent end) now derives the longest wait of an end request at the write arbiter. The arbiter refuses a request only in the first two cycles in which it sees the lane in reset, and an announce can take a turn only in a cycle in which no request is held. The worst case is a reset first seen two cycles after the request, with announce turns in the request's first cycle and in its second refused cycle, and the request is taken in its eighth cycle, so 7 cycles. The count starts again after a cycle without a free record, because no turn is decided or taken in one. An enumeration of the arbiter's turn equations over every reset start and announce pattern in a 20-cycle window, and 200,000 random patterns of record loss, found no wait beyond 7 cycles. It is not kept in the repository.

The assertion is in `tb/top/backdoor.sv` and reads the arbiter's `record_available`, so it does not run on the netlist. On the changed tree the longest wait was 2 cycles in the nine cases that make end requests, and every case passed. The fault takes end requests only for a lane that the arbiter sees in reset (`reset_settled = reset_steady`), as in release 1.0:

```
tb: reset 1 edge at 478.206 us, first lookup of the burst -281.1 ns from it (aimed at -200.0)
tb: error at 481.665 us: end request of 503b on lane 0 not taken after 7 cycles with a free record
FAIL apptag_engine_reset_first_access end request of 503b on lane 0 not taken after 7 cycles with a free record
```

With the error line switched off in the copy, the same case ends with `watchdog at 5000 us: 1 announces, 25 sectors, item 67 of 80, 1 open`. The other eight lane-reset cases pass on this fault, because their end requests arrive while the lanes are in reset. Like every error of the testbench, the first one decides the verdict, but the case still runs until its traffic ends or its watchdog fires.

## Out-of-context flows

`flow/ooc/reg_block.sh` no longer synthesized: `rtl/reg_block.sv:325:3: error: unknown module 'lookup_port'`. It now reads the lookup port and injection crossing sources. Both flows call `flow/ooc/baseline.py`, which compares each clock in the nextpnr report with its expected constraint, as `flow/ooc/baseline.sh` does, and now takes the stat file, the top module and the report names. On the good input `sh flow/ooc/reg_block.sh` printed `PASS reg_block ooc` in 49 s:

```
reg_block seed 1: TRELLIS_COMB 3013, TRELLIS_FF 1065, DP16KD 1, TRELLIS_RAMW 27; clk 112.82 MHz (constraint 67.11), core_clk 223.21 MHz (constraint 200.00)
core_counters seed 1: TRELLIS_COMB 969, TRELLIS_FF 1567, DP16KD 0, TRELLIS_RAMW 0; clk 250.82 MHz (constraint 200.00), reg_clk 384.02 MHz (constraint 67.11)
lane_counters seed 1: TRELLIS_COMB 272, TRELLIS_FF 445, DP16KD 0, TRELLIS_RAMW 0; clk 278.94 MHz (constraint 120.48), reg_clk 428.63 MHz (constraint 67.11)
```

With `[get_ports core_clock]` in `flow/ooc/reg_block.sdc` it printed `FAIL reg_block seed 1: clock core_clk constrained at 12.00 MHz, expected 200.00` and `FAIL reg_block ooc`. Its older check, achieved against reported constraint, would have passed 223.21 MHz against 12.00.

`SEEDS=1 sh flow/ooc/dispatcher.sh lane` on the good input passes the new clock check (`core_clk 194.17 MHz (constraint 200.00), engine_clk 126.55 MHz (constraint 120.00)`, and baseline.py alone exits 0) but still exits 1 with `FAIL: no seed meets both lane clocks`, because seed 1 misses 200 MHz, as every seed did before (known issue 2 of the README). With the wrong name in `flow/ooc/dispatcher_lane.sdc` it printed `FAIL lane seed 1: clock core_clk constrained at 12.00 MHz, expected 200.00`. Without that check, the routed log read `core_clk 194.17 MHz (PASS at 12.00 MHz)`, and the seed was failed only because the pass rule also reads the placer's estimate `engine_clk 104.88 MHz (FAIL at 120.00 MHz)`.

## Planted fault F12

F11 is equivalent and stays listed. `python3 scripts/faults.py draw --count 1 --seed 12 --file rtl/lookup_port.sv --check bench-regs` drew F12, which sets the core reset value of `answer_valid` to 1, and the table was committed (bd57f6b) before any run. The row and its control were run alone through `run_one` of `scripts/faults.py`, in 16 minutes:

```
PASS control-bench-regs - none: bench-regs passes on the unchanged copy
PASS F12 rtl/lookup_port.sv false_to_true: bench-regs caught it
```

The faulty copy broadcasts an answer with no request waiting as each core reset ends (`ERROR at 116.7 ns: lookup answer for place 0 with nothing waiting`), and under Icarus a later lookup is never answered (`1 lookup requests unanswered`).

## Not run

`make ci` and the whole of `make faults` were not run, so F12 has not been judged by CI itself, and the copies that `run_one` made came from the working tree before the register bench change was committed. The lane flow ran seed 1 only. `make sim-icarus`, the coverage build, the netlist runs and place and route were not run, because no RTL changed. The new lookup window is exactly at the port's latency, so any extra register on the port's reset path will fail the check until the specification and the window move with it. No case has a lookup still waiting when a lane leaves its reset, so a port that answers a cleared request after the reset is caught only through answers given during the reset.
