# Rates by extent size

The full-length rate runs now cover extents of 1, 2, 4 and 8 sectors and a stream of 1 to 16 sectors drawn uniformly, on 2:1, 4:1, the token mix and stored data, 20 cases of about 384 sectors beside the seven 16-sector cases, with `rate_stored_s1_slow_core` as the slow-core repeat of the one-sector stored case. Every case writes all 256 table entries first, so every OPEN takes a lookup. The RTL is that of main (64d141c) throughout. The bounds come from `python3 -m model.rate --links`, and the arithmetic is in the specification, section Sizes and margins.

Two rounds were run on the top testbench under Verilator. The first, `make sim-long` on 2eafd26, had the ASIC send the DATA frames of its open extents by turns. It passed 27 of 28 cases and failed `rate_tokens_mix_s2` at 992.9 MB/s. The second, on c94fa9a, has the ASIC send each granted frame in the order of its grant. The machine was shared and loaded, so the second round ran the same `tb/top/run_case.sh` command for every long case in an order of its own (one-sector and mixed cases first) instead of one `make sim-long`. The binary of the first round lacked only the `+idle_extra` override of a rate run, which changes nothing unless the plusarg is given.

## Token mix at two sectors

`rate_tokens_mix_s2` missed with every engine busy 98% of the time at only 1.836 B a busy cycle, where the stream allows 2.27 (`python3 -m model.rate`), and with both links below 90%. A trace (`+trace`) showed the engines starved of data, not slow:

```
2327.723 us  engine 2 begins an extent        (6a39, queued since 2286.9 us)
2333.848 us  asic sends DATA tag 6a39         first frame, 6.1 us after the begin
2344.607 us  asic sends DATA tag 6a39         10.8 us later, with grants in hand
2355.179 us  asic sends DATA tag 6a39
2365.658 us  asic sends DATA tag 6a39
2377.463 us  engine 2 ends an extent          49.7 us for 8 KB, 1.83 B a cycle
```

The ASIC took its open extents by turns, one frame each, so with six lanes holding grants each lane got one 1 KB frame about every 10.7 us, the time in which its engine used one. A queued extent gets grants only after the running extent's last frame has arrived, and at five frames an extent that frame arrived just before the running extent ended, so every extent started with an empty staging FIFO. The testbench ASIC now sends each granted frame in the order in which its grant arrived, as an ASIC that sends DATA as soon as a grant arrives would. `rate_tokens_mix_s2` then reached 1,105.5 MB/s with the receive link 99.7% busy. The same change lowered some other figures (the token mix at 1 to 16 sectors from 1,059.6 to 1,039.4 MB/s, 2:1 at 4 sectors from 1,096.3 to 1,084.6), and every case still passes.

## One-sector extents

At one sector the output is about 1,053 to 1,062 MB/s on 2:1, 4:1 and the token mix alike, while the receive link is 47% busy at 4:1. A trace of `rate_4to1_s1` shows the transmit link as the limit. Over 362 sectors the SECTOR frames left every 584.0 slots on average, 518 for the SECTOR, 3.99 single-entry CREDIT frames and one EXTENT_END of 5 slots each, and 41 idle slots. The idle slots are the EXTENT_END at the head of the ready queue, which leaves only when no CREDIT is on its way, waiting out the four grants of the extent that the ASIC has just opened (one every 16 slots), with the next SECTOR behind it. Because sectors wait in the buffer for the link, about 9 of the 12 extent credits are held there, only lanes 0 to 2 carried traffic after the start (235 to 237 extents each, lanes 3 to 5 10 to 18), and at 4:1 the engines idle more than half of the time.

This wait is a rule of the interface document (section Requests that meet), so it was not changed. A change that counts the CREDITs a record waits for from its entry into the ready queue, which keeps the outcome that no grant follows its tag's EXTENT_END, was written up with its cycle arithmetic and not built. It would bring a one-sector extent to 543 slots, a transmit bound of 1,131 MB/s, and it needs the specification, the Murphi extent model and a review first. Every one-sector case passes the bar now, with a margin of 5 to 6%.

The longest lookup wait, 1,253.3 ns at one sector, is the burst of 12 OPENs at the start of the traffic, which the lookup port answers one after another in about 100 ns each. In steady state a lookup takes 130 to 160 ns.

## Results

Second round (c94fa9a). Output is sector data over the time from the first to the last SECTOR frame, so it can exceed the receive bound by the time that the first sectors take to decompress. The ratio is that of the compressed stream. CREDIT frames are counted per extent within the same span. The engine figures are output bytes an `engine_clk` cycle and, in parentheses, a busy cycle.

| Case | Ratio | Output (MB/s) | Receive bound | Transmit bound | Receive busy | Transmit busy | CREDIT frames an extent | Engines (B a cycle) | Longest lookup wait | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|
| `rate_2to1_s1` | 1.918 | 1,061.5 | 1,090 | 1,144 | 98.9% | 93.6% | 3.70 | 1.941 (2.605) | 1,253.3 ns | PASS |
| `rate_2to1_s2` | 1.927 | 1,089.8 | 1,110 | 1,154 | 98.5% | 94.7% | 4.95 | 1.994 (2.052) | 1,093.3 ns | PASS |
| `rate_2to1_s4` | 1.919 | 1,084.6 | 1,114 | 1,158 | 97.4% | 93.5% | 7.84 | 1.982 (2.034) | 813.3 ns | PASS |
| `rate_2to1_s8` | 1.925 | 1,103.0 | 1,121 | 1,161 | 98.8% | 94.6% | 11.92 | 2.019 (2.065) | 213.3 ns | PASS |
| `rate_2to1` | 1.930 | 1,121.5 | 1,125 | 1,162 | 100.0% | 96.1% | 23.04 | 2.053 (2.099) | 200.0 ns | PASS |
| `rate_2to1_mixed_sizes` | 1.926 | 1,115.4 | 1,121 | 1,161 | 99.5% | 95.8% | 13.71 | 2.040 (2.162) | 286.7 ns | PASS |
| `rate_3to1` | 3.082 | 1,163.1 | 1,792 | 1,170 | 68.8% | 99.2% | 16.46 | 2.130 (2.256) | 153.3 ns | PASS |
| `rate_4to1_s1` | 4.129 | 1,053.4 | 2,286 | 1,160 | 46.8% | 93.0% | 3.88 | 1.906 (4.373) | 1,253.3 ns | PASS |
| `rate_4to1_s2` | 4.034 | 1,127.7 | 2,287 | 1,167 | 51.5% | 97.3% | 3.70 | 2.059 (3.353) | 1,093.3 ns | PASS |
| `rate_4to1_s4` | 3.979 | 1,158.9 | 2,285 | 1,170 | 54.2% | 99.0% | 4.38 | 2.116 (2.313) | 813.3 ns | PASS |
| `rate_4to1_s8` | 3.968 | 1,163.7 | 2,293 | 1,173 | 54.6% | 99.2% | 7.88 | 2.129 (2.258) | 213.3 ns | PASS |
| `rate_4to1` | 4.071 | 1,165.3 | 2,361 | 1,174 | 53.0% | 99.2% | 15.17 | 2.134 (2.259) | 153.3 ns | PASS |
| `rate_4to1_mixed_sizes` | 3.974 | 1,162.2 | 2,299 | 1,173 | 52.4% | 99.1% | 8.64 | 2.124 (2.326) | 260.0 ns | PASS |
| `rate_tokens6` | 1.969 | 1,132.3 | 1,148 | 1,162 | 98.7% | 96.8% | 19.00 | 2.073 (2.122) | 153.3 ns | PASS |
| `rate_tokens_mix_s1` | 1.935 | 1,062.4 | 1,097 | 1,142 | 97.8% | 93.7% | 3.66 | 1.937 (2.184) | 1,253.3 ns | PASS |
| `rate_tokens_mix_s2` | 1.938 | 1,105.5 | 1,115 | 1,153 | 99.7% | 96.0% | 5.06 | 2.018 (2.069) | 1,093.3 ns | PASS |
| `rate_tokens_mix_s4` | 1.938 | 1,091.3 | 1,124 | 1,158 | 97.4% | 93.8% | 6.58 | 1.992 (2.041) | 813.3 ns | PASS |
| `rate_tokens_mix_s8` | 1.940 | 1,117.5 | 1,129 | 1,161 | 99.3% | 95.7% | 10.88 | 2.045 (2.091) | 213.3 ns | PASS |
| `rate_tokens_mix` | 1.940 | 1,123.6 | 1,132 | 1,162 | 99.8% | 96.1% | 20.29 | 2.058 (2.107) | 153.3 ns | PASS |
| `rate_tokens_mix_mixed_sizes` | 1.940 | 1,039.4 | 1,129 | 1,161 | 93.0% | 89.3% | 12.40 | 1.902 (2.150) | 580.0 ns | PASS |
| `rate_stored_s1` | 1.000 | 582.9 | 580 | 1,131 | 100.0% | 52.9% | 6.90 | 1.068 (1.081) | 1,253.3 ns | PASS |
| `rate_stored_s2` | 1.000 | 585.0 | 582 | 1,137 | 100.0% | 52.2% | 10.83 | 1.073 (1.086) | 1,093.3 ns | PASS |
| `rate_stored_s4` | 1.000 | 587.2 | 584 | 1,139 | 100.0% | 51.9% | 18.65 | 1.076 (1.089) | 813.3 ns | PASS |
| `rate_stored_s8` | 1.000 | 586.5 | 584 | 1,141 | 100.0% | 51.6% | 34.38 | 1.078 (1.090) | 213.3 ns | PASS |
| `rate_stored` | 1.000 | 586.8 | 585 | 1,141 | 100.0% | 51.5% | 65.79 | 1.078 (1.092) | 153.3 ns | PASS |
| `rate_stored_mixed_sizes` | 1.000 | 586.2 | 584 | 1,141 | 100.0% | 51.5% | 35.72 | 1.078 (1.145) | 386.7 ns | PASS |
| `rate_stored_s1_slow_core` | 1.000 | 583.7 | 580 | 1,131 | 100.0% | 53.0% | 6.90 | 1.068 (1.082) | 1,246.9 ns | PASS |
| `rate_stored_slow_core` | 1.000 | 586.8 | 585 | 1,141 | 100.0% | 51.5% | 65.79 | 1.079 (1.092) | 153.4 ns | PASS |

Every case passes, and every OPEN was answered CHECKED. The narrowest figures are 1,039.4 MB/s on the token mix at 1 to 16 sectors (receive link 93.0% busy), 1,053.4 MB/s at 4:1 at one sector (transmit link bound) and 1,061.5 MB/s at 2:1 at one sector. Stored extents keep the receive link 100.0% busy at every size, also with the core clock 200 ppm slow. The 16-sector cases lost up to 1% with the new ASIC order (2:1 from 1,125.6 to 1,121.5 MB/s, 3:1 from 1,172.0 to 1,163.1, 6-byte matches from 1,143.6 to 1,132.3), against the figures of release 1.1, which the first round reproduced exactly.

## Before and after the ASIC order

| Case | Output, by turns | Receive busy, by turns | Output, grant order | Receive busy, grant order |
|---|---|---|---|---|
| `rate_2to1_mixed_sizes` | 1,128.8 | 99.8% | 1,115.4 | 99.5% |
| `rate_2to1_s1` | 1,053.5 | 97.7% | 1,061.5 | 98.9% |
| `rate_2to1_s2` | 1,064.7 | 95.5% | 1,089.8 | 98.5% |
| `rate_2to1_s4` | 1,096.3 | 98.2% | 1,084.6 | 97.4% |
| `rate_2to1_s8` | 1,119.1 | 99.6% | 1,103.0 | 98.8% |
| `rate_2to1` | 1,125.6 | 99.8% | 1,121.5 | 100.0% |
| `rate_3to1` | 1,172.0 | 69.5% | 1,163.1 | 68.8% |
| `rate_4to1_mixed_sizes` | 1,163.2 | 51.2% | 1,162.2 | 52.4% |
| `rate_4to1_s1` | 1,055.2 | 46.7% | 1,053.4 | 46.8% |
| `rate_4to1_s2` | 1,128.2 | 51.4% | 1,127.7 | 51.5% |
| `rate_4to1_s4` | 1,159.6 | 55.1% | 1,158.9 | 54.2% |
| `rate_4to1_s8` | 1,168.1 | 55.1% | 1,163.7 | 54.6% |
| `rate_4to1` | 1,170.4 | 53.9% | 1,165.3 | 53.0% |
| `rate_stored_mixed_sizes` | 591.6 | 100.0% | 586.2 | 100.0% |
| `rate_stored_s1_slow_core` | 584.8 | 100.0% | 583.7 | 100.0% |
| `rate_stored_s1` | 584.8 | 100.0% | 582.9 | 100.0% |
| `rate_stored_s2` | 587.3 | 100.0% | 585.0 | 100.0% |
| `rate_stored_s4` | 589.1 | 100.0% | 587.2 | 100.0% |
| `rate_stored_s8` | 589.6 | 100.0% | 586.5 | 100.0% |
| `rate_stored_slow_core` | 590.2 | 100.0% | 586.8 | 100.0% |
| `rate_stored` | 590.2 | 100.0% | 586.8 | 100.0% |
| `rate_tokens6` | 1,143.6 | 99.0% | 1,132.3 | 98.7% |
| `rate_tokens_mix_mixed_sizes` | 1,059.6 | 94.1% | 1,039.4 | 93.0% |
| `rate_tokens_mix_s1` | 1,056.0 | 97.0% | 1,062.4 | 97.8% |
| `rate_tokens_mix_s2` | 992.9 | 88.9% | 1,105.5 | 99.7% |
| `rate_tokens_mix_s4` | 1,064.3 | 94.4% | 1,091.3 | 97.4% |
| `rate_tokens_mix_s8` | 1,107.0 | 97.5% | 1,117.5 | 99.3% |
| `rate_tokens_mix` | 1,132.4 | 99.1% | 1,123.6 | 99.8% |

## The 2,000-byte lead of the token mix

With the lead of the 16-sector case kept at one and two sectors, the token mix is 1.337:1 and 1.604:1, whose receive bounds are 772 and 930 MB/s. Two cases written for this run only, into `build/lead2000` and not committed, gave 778.3 MB/s (receive link 100.0% busy) and 871.2 MB/s (93.1%) with the first ASIC, and both failed the 1,000 MB/s check, as a stream below 2:1 must. The committed cases use a lead of 125 bytes a sector instead.

## Checks seen to fail

The stored bar was run once on a bad input: `rate_stored_s1` with `+idle_extra=20` kept the receive link busy 95.5% and failed (`stored extents kept the receive link busy only 95.5% of the time`). The former bar of 95% would have passed it. The output bar failed on the two lead cases above and on `rate_tokens_mix_s2` in the first round.

## Short cases

After the ASIC change 12 short cases were run, those whose schedule depends most on grants: `small_extents` (46.6 s of wall-clock time, 779 us simulated, 40 lookups), `lanes_twelve`, `queued_sixteen`, `beyond_credit`, `tag_reuse`, `apptag_crc_lookup`, `tx_frame_lost`, `resync`, `sequence_gap`, `crc_last_data`, `ratio_2to1` and `apptag_queue`. All passed. `make sim` on 8a67b7f then passed 98 of 98 short cases and scenarios in 21 minutes with four jobs, `small_extents` among them. The Python tests pass (386 tests on 8a67b7f).

## Not run

`make ci`, coverage, the netlist and Icarus runs and the planted faults were not run after the ASIC change. No RTL changed, so synthesis and place and route were not run. The proposed change of the EXTENT_END wait was not built and has no Murphi run. The testbench ASIC acts on a transmit record at the idle word after its CRC word, one transmit word later than an ASIC that checks the CRC as the word arrives, which was left as it is.
