# CI after the release 1.2 integration

`.ci/run` on clean clones with an empty HOME, after the CI schedule, the netlist cases, the closure changes, the rate cases, the checks and the buffer change document were merged.

| Run | Commit | Start and end (UTC) | Wall time | Result |
|---|---|---|---|---|
| CI 16 | 379441d | 15:57:21 to 16:16:01 | 18.7 min, with `make sim-long` running beside it for most of the time | `210 passed, 3 failed`, exit 2 |
| CI 17 | 4f2444f | 16:20:32 to 16:37:56 | 17.4 min, machine otherwise idle | `212 passed, 1 failed`, exit 0 |

CI 16 failed on the Icarus build of the top testbench, which stopped the four-state run:

```
tb/top/backdoor.sv:236: sorry: "inside" expressions not supported yet.
tb/top/tx_monitor.sv:321: error: the type of the variable 'link_frames' doesn't match the context type.
FAIL top testbench, icarus four-state run: icarus build, see .../icarus/build.log
```

Both lines came with the rate report and the engine trace of run record 38, which had not been built under Icarus. The trace now compares the output kind with each value, and the frame counts are copied element by element (4f2444f). `make sim-4state` then printed `PASS four_state`, and CI 17 passed with the listed miss F11 as its one failure.

```
top testbench built in 114 s, 259 s CPU
PASS synthesis and pack (334 s, 363 s CPU)
PASS register block bench (383 s, 419 s CPU)
PASS top testbench, icarus four-state run (132 s, 132 s CPU)
PASS top testbench (899 s, 5451 s CPU)
PASS planted faults (1042 s, 5061 s CPU) only listed misses failed: F11
ci: 1042 s on 15 cores
212 passed, 1 failed
```

The 98 short cases and scenarios pass, among them `small_extents`, with the assertion `end_request_wait` in every case. F12 is caught by the register bench. Against CI 15 (32.6 minutes) the run is 15.2 minutes shorter, with one short case and one planted fault more.
