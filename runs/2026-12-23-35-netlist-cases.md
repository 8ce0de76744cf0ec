# Netlist run of six cases

`make sim-netlist` ran only `ratio_2to1` on the synthesized netlist. It now runs six cases from one netlist build of the testbench, three at a time, each checked by the same transmit monitor against the same expected file as in the RTL run. The RTL is that of release 1.1, and synthesis gave its figures again (46,769 LUT4, 3,567 CCU2C, 48,109 flip-flops, 125 DP16KD).

## Cases

Every case was taken from the existing short cases and scenarios, so no case was added to the reference model.

| Case | What it brings to the netlist run |
|---|---|
| `ratio_2to1` | compressed extents of four sectors and one sector, as before |
| `ratio_stored` | stored extents of one and two sectors |
| `decode_1` | reserved distance bits (a malformed token), the extent ends with status 1 and detail 1 after one sector |
| `apptag_escape` | three table entries written and read back over QSPI, six sectors failed with status bit 3, counters and error log |
| `lanes_twelve` | fourteen one-sector extents, the first twelve opened on all six lanes in both stash slots within 1 us (RTL trace) |
| `core_reset_sequence` | core soft reset written to CONTROL over QSPI in mid-traffic, transmit sequence across it |

The scenarios that use no RTL name and so build with `NETLIST` defined are `drift_reset_mid_frame`, `core_reset_sequence`, `engine_reset_mid_traffic`, `end_before_report`, `hard_reset_reannounce`, `hard_reset_open`, `clock_stop_relock`, `tx_frame_lost`, and from a reading of their code the ECC scenarios other than `ecc_lane_status_double`. `core_reset_sequence` was chosen because the core reset covers the dispatcher, the buffer and the transmit link and it is checked against the frames on the pins.

The testbench set the PLL offsets (`engine_ppm`, 100 ppm by default) only for the RTL, and its lock-loss task stated that the netlist renames the PLL models. The netlist keeps `u_pll_a` and `u_pll_b`, so the netlist run now sets the same offsets, and the netlist build of the testbench resolves both names. The PLL lock-loss task is built for the netlist for the same reason.

## Results

The run below is `scripts/release.py`'s own step runner on `sim-netlist`, with the build folder given as an absolute path as a release gives it. The machine's load average was about 7.

    netlist cases: 270 s of wall-clock time, 3 at a time
    apptag_escape on the netlist: 94 s of wall-clock time
    core_reset_sequence on the netlist: 182 s of wall-clock time
    decode_1 on the netlist: 88 s of wall-clock time
    lanes_twelve on the netlist: 92 s of wall-clock time
    ratio_2to1 on the netlist: 88 s of wall-clock time
    ratio_stored on the netlist: 87 s of wall-clock time
    6 of 6 cases passed
    passed sim-netlist (274 s)

| Case | Netlist verdict | Netlist wall time | Same case on RTL, alone | Link and counters |
|---|---|---|---|---|
| ratio_2to1 | PASS | 88 s | 37 s | identical: 26 frames, 5 sectors, 2 ends |
| ratio_stored | PASS | 87 s | 38 s | identical: 29 frames, 3 sectors, 2 ends |
| decode_1 | PASS | 88 s | 37 s | identical: 2 sectors, 1 extent error |
| apptag_escape | PASS | 94 s | 39 s | identical: 9 sectors, 6 failed, 6 log entries with status bit 3 |
| lanes_twelve | PASS | 92 s | 38 s | identical: 87 frames, 14 sectors, 14 ends |
| core_reset_sequence | PASS | 182 s | 79 s | identical: sequence 33 after 31 with 1 cut frame, 40 sectors, 9 ends, 5 abandoned |

An earlier run of `make sim-netlist` at a load average of about 27 passed the same six cases with the same figures, in 624 s for the cases (222 to 384 s each). The netlist simulates about 5 us a second at the lower load, against 15 to 19 us for the RTL. The testbench build of the netlist took 45 min 23 s with two jobs, so in a release the target takes about the build time plus 4.5 minutes, where it took 1,226 s with `ratio_2to1` alone.

| | Before | After |
|---|---|---|
| Cases on the netlist | 1 | 6 |
| Case time, three at a time | 87 s | 270 s |
| PLL offsets in the netlist run | none | as in the RTL run |
| Release check of the result | `PASS ratio_2to1` line | every verdict and time line, and `N of N cases passed` |

## Failures seen

The release step runner was run on `sim-netlist` with `TB_NETLIST_CASES` set through `MAKEFLAGS` to `decode_1 no_such_case`, and with the expected end of extent 5a01 in `tests/cases/decode_1.exp` changed from detail 1 to detail 2 in the working tree only. Both cases failed, make exited with an error and the step was FAILED:

    FAIL decode_1 EXTENT_END of 5a01 status 1 detail 1 delivered 1, expected exact 1 2 1
    FAIL no_such_case tests/cases/no_such_case.stim:0: cannot open the file
    0 of 2 cases passed
    FAILED sim-netlist (1995 s) exit 2

The count pattern of the release step, `^(\d+) of \1 cases passed`, was checked on its own against `5 of 6`, `16 of 6` and `1 of 11` (no match) and `6 of 6` (match). No run was made in which make passed with a short count.

## Not checked

The 1,995 s of the failing run include a second synthesis and a second netlist build of the testbench at the default eight jobs. The synthesis stage keys its cache on the command line, which holds the build path, so changing between `build` and its absolute path synthesizes again. The other scenarios that build with `NETLIST` defined were not run on the netlist, nor was the PLL lock loss there. The full RTL `make sim` was not run on this change; the six cases above passed on the RTL build of the same testbench sources. `make release` was not run.
