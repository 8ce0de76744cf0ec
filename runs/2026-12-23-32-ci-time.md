# CI time

CI 15 (`.ci/run` on a clean clone of ae55587 with an empty HOME) took 32.6 minutes. Its simulation chain alone was 1,953 s: the top-level testbench took 1,361 s of it and the register-block bench 325 s, while synthesis, the netlist checks and the planted faults ran as a second chain that ended four minutes earlier. The checks and their pass rules are unchanged by the work below. The same 97 short cases and scenarios, unit benches, Icarus four-state run, synthesis and pack, netlist checks and planted faults run, and the run still ends with `N passed, N failed`.

## Testbench build

The Verilator build of tb_top took 510 s in CI 15 (`cvt=23.868, bld=485.155`), and the C++ compile was the serial part. Verilator inlines every task and function into the initial blocks of tb_top, and the case loader became a single function of 178,159 lines in one 16.5 MB file. Verilator cannot split it, and `--output-split-cfuncs` leaves it whole. Keeping the tasks out of line (`-fno-inline-funcs`) is refused, because the testbench's tasks refer to variables of other modules. Compiled alone, that file took:

| Optimization | Wall time |
|---|---|
| -O2 (as before) | 499 s |
| -O1 | 126 s |
| -O0 | 28 s |

The function runs once, at time zero. `tb/top/compile.mk` is now read by the make that Verilator runs, and it compiles the files that hold nothing but straight-line initial code (three files, 22.5 MB) as Verilator's slow code, at -O0 with the slow precompiled header. Every other file keeps -O2. At -j3 the whole build then took 171 s and 295 s of CPU, where the -O2 build had taken 810 s of CPU, 500 s of it on that one file. Four cases were run in pairs with both binaries side by side, and the cases were not slowed (CPU seconds, all -O2 against compile.mk): ratio_2to1 37.2 and 34.0, decode_4 33.5 and 31.6, crc_last_data 30.6 and 31.2, apptag_unchecked 36.6 and 35.4. The 97 cases took 4,501 s of CPU in CI 15 and 4,219 s in the first run below.

## Schedule

`scripts/ci.py` now schedules every step as a task in one dependency graph over the machine's 15 cores. Each task holds a number of cores and tasks start in order of priority, with no task overtaking one that waits for cores. The tb_top build comes first, then synthesis and the five register-bench runs (the main one and four planted-fault copies, each mostly one 290 s Icarus run), then the other planted-fault rows, the Icarus four-state run and the short benches. Each top-level case is a task of its own that starts after the build, behind everything else, so the cases fill the cores that the other steps leave. The cases run through `make sim-case` (the same `run_case.sh` and 900 s limit as `make sim`), and the verdicts are judged by the same `summary.sh` and at least 40 verdict lines.

The planted faults are rows of the same graph. In CI 15 the control copies of sim-smoke and sim-apptag each built tb_top again. A control copy now takes the main checkout's binary when every project file that Verilator read for it (the S lines of `Vtb_top__verFiles.dat`) and the makefiles that set its options are byte-identical in the copy and older than the binary. The check then still runs in the copy, which must pass. The faulty copies F5 and F6 build their own binary. The copy refused the binary when its `reader.svh` or `top.mk` was changed, when `rtl/top.sv` was missing and when the main checkout's `reader.svh` was newer than the binary, and the first trial refused it because `tb/top/compile.mk` was not yet tracked, so that the copy lacked it.

## Runs

Both runs were made with `git clone /work/wt/ci /tmp/ci_try`, an empty build folder linked as `build` and `env -i PATH="$PATH" HOME=$(mktemp -d) bash -c '.ci/run'`. The machine was shared with other work in both. During the second run the load average was 12.2 to 33.4 (27.6 on average), the machine was busy 98% of the time, and the CI's tasks used 9,059 CPU seconds of the 15,888 spent.

| Run | Commit | Started (UTC) | Wall time | Result |
|---|---|---|---|---|
| 1 | 5410ef3 | 2026-12-23 12:57:15 | 19 min 41 s (1,179 s in ci.py) | `210 passed, 1 failed`, exit 0 |
| 2 | c0df4e3 | 2026-12-23 13:50:34 | 17 min 48 s (1,067 s in ci.py) | `210 passed, 1 failed`, exit 0 |

The one failure in each is the listed miss F11, as in CI 15.

```
top testbench built in 193 s, 253 s CPU
PASS planted faults (862 s, 3632 s CPU) only listed misses failed: F11
PASS top testbench (1067 s, 4353 s CPU)
ci: 1067 s on 15 cores
210 passed, 1 failed
```

| Step | CI 15 wall | Run 2 wall | Run 2 CPU |
|---|---|---|---|
| tb_top build | 510 s | 193 s | 253 s |
| top-level cases | about 850 s at 8 jobs | 481 to 1,067 s, 97 tasks | 4,100 s |
| top testbench, build and cases | 1,361 s | 1,067 s | 4,353 s |
| register block bench | 325 s | 364 s | 377 s |
| synthesis and pack | 314 s | 389 s | 354 s |
| netlist checks | 13 s | 13 s | 12 s |
| planted faults | 1,427 s | 862 s | 3,632 s |
| Icarus four-state run | 112 s | 114 s | 113 s |
| lint, Python tests, crossing library, engine, checker, receive edge benches | 155 s in sequence | 11 to 44 s each | 215 s |
| whole run | 1,956 s (32 min 36 s) | 1,068 s (17 min 48 s) | 9,059 s |

Of the planted-fault CPU time, the four register-bench copies took 1,514 s, F5 and F6 594 and 631 s (build and the seven cases until each fails), the sim-apptag control 380 s and the sim-smoke control 135 s. The tb_top build is now done three times in a run, where CI 15 did it five times.

On a machine of its own, the 9,059 CPU seconds would fill the 15 cores for about 10 minutes. That is an estimate, not a run. The ten to twenty short cases of 60 to 120 s that are expected would add about 1,000 to 2,400 CPU seconds.

## After the runs

In run 2 the longest case, `apptag_core_reset_lookup` (165 s), was the last one to start, at 896 s, and the run ended with it at 1,067 s while the next latest case ended at 1,009 s. `make sim-list` now lists the scenarios first, since most of the longest cases are scenarios, and ci.py starts the cases longest first by the durations in the `build/ci/schedule.txt` of the last run in the same build folder. Replayed on the task times of run 2, scenarios first would have ended the cases about 50 s earlier and longest first about 90 s earlier. This ordering was not measured in a full run, since the two runs allowed were used. The list holds the same 97 cases as before.

## Not checked

The coverage and netlist builds of the testbench (`make coverage`, `make sim-netlist`) also read `tb/top/compile.mk` now, and neither was run. `make sim` and `make sim-apptag` keep their own build rule and case loop, and CI no longer calls `make sim`. The slots given to each task are estimates, so the machine is oversubscribed at times (a build at -j8 holds 6 slots, and a sim-apptag copy runs seven cases on 4 slots) and under-filled at others.

The selection in `tb/top/compile.mk` rests on the shape of Verilator's generated C++, and a Verilator whose output no longer matches it would select nothing and quietly bring back the eight-minute build. The file now stops the build with an error when it selects no file. That was seen with a copy whose pattern named a function that does not exist: `make -f Vtb_top.mk -f compile_bad.mk Vtb_top` stopped with `compile.mk found no file of run-once initial code among Vtb_top_vm_classes_0 Vtb_top_tb_top__1 ...`, and the unchanged file built tb_top in 107 s at -j 4.
