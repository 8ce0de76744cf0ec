# Rates on the RTL with the closure changes

`make sim-long TB_JOBS=11` on 379441d, which carries the closure changes of run record 34 (lane answer registers, answer relays, the dispatcher's early epoch and sequence compares) and the rate cases and testbench ASIC of run record 38. It printed `28 of 28 cases passed` in 19 min 46 s of wall-clock time on a machine shared with other work.

Every figure equals that of the second round of run record 38, made on the release 1.1 RTL, to the last digit, except the ratio column, which this testbench prints from the stream and run record 38 computed by another route (1.914 against 1.918 at 2:1 and one sector). The closure changes move a lookup answer one `core_clk` cycle later, and the longest lookup wait did not change. The bounds and the causes of the one-sector figures are in run record 38.

| Case | Ratio | Output MB/s | Receive busy | Transmit busy | Engines B a cycle (busy cycle) | Longest lookup wait | Verdict |
|---|---|---|---|---|---|---|---|
| `rate_2to1` | 1.930 | 1,121.5 | 100.0% | 96.1% | 2.053 (2.099) | 200.0 ns | PASS |
| `rate_2to1_mixed_sizes` | 1.926 | 1,115.4 | 99.5% | 95.8% | 2.040 (2.162) | 286.7 ns | PASS |
| `rate_2to1_s1` | 1.914 | 1,061.5 | 98.9% | 93.6% | 1.941 (2.605) | 1,253.3 ns | PASS |
| `rate_2to1_s2` | 1.925 | 1,089.8 | 98.5% | 94.7% | 1.994 (2.052) | 1,093.3 ns | PASS |
| `rate_2to1_s4` | 1.919 | 1,084.6 | 97.4% | 93.5% | 1.982 (2.034) | 813.3 ns | PASS |
| `rate_2to1_s8` | 1.925 | 1,103.0 | 98.8% | 94.6% | 2.019 (2.065) | 213.3 ns | PASS |
| `rate_3to1` | 3.081 | 1,163.1 | 68.8% | 99.2% | 2.130 (2.256) | 153.3 ns | PASS |
| `rate_4to1` | 4.071 | 1,165.3 | 53.0% | 99.2% | 2.134 (2.259) | 153.3 ns | PASS |
| `rate_4to1_mixed_sizes` | 3.973 | 1,162.2 | 52.4% | 99.1% | 2.124 (2.326) | 260.0 ns | PASS |
| `rate_4to1_s1` | 4.116 | 1,053.4 | 46.8% | 93.0% | 1.906 (4.376) | 1,253.3 ns | PASS |
| `rate_4to1_s2` | 4.027 | 1,127.7 | 51.5% | 97.3% | 2.059 (3.354) | 1,093.3 ns | PASS |
| `rate_4to1_s4` | 3.976 | 1,158.9 | 54.2% | 99.0% | 2.116 (2.313) | 813.3 ns | PASS |
| `rate_4to1_s8` | 3.966 | 1,163.7 | 54.6% | 99.2% | 2.129 (2.258) | 213.3 ns | PASS |
| `rate_stored` | 1.000 | 586.8 | 100.0% | 51.5% | 1.078 (1.092) | 153.3 ns | PASS |
| `rate_stored_mixed_sizes` | 1.000 | 586.2 | 100.0% | 51.5% | 1.078 (1.145) | 386.7 ns | PASS |
| `rate_stored_s1` | 1.000 | 582.9 | 100.0% | 52.9% | 1.068 (1.081) | 1,253.3 ns | PASS |
| `rate_stored_s1_slow_core` | 1.000 | 583.7 | 100.0% | 53.0% | 1.068 (1.082) | 1,246.9 ns | PASS |
| `rate_stored_s2` | 1.000 | 585.0 | 100.0% | 52.2% | 1.073 (1.086) | 1,093.3 ns | PASS |
| `rate_stored_s4` | 1.000 | 587.2 | 100.0% | 51.9% | 1.076 (1.089) | 813.3 ns | PASS |
| `rate_stored_s8` | 1.000 | 586.5 | 100.0% | 51.6% | 1.078 (1.090) | 213.3 ns | PASS |
| `rate_stored_slow_core` | 1.000 | 586.8 | 100.0% | 51.5% | 1.079 (1.092) | 153.4 ns | PASS |
| `rate_tokens6` | 1.969 | 1,132.3 | 98.7% | 96.8% | 2.073 (2.122) | 153.3 ns | PASS |
| `rate_tokens_mix` | 1.940 | 1,123.6 | 99.8% | 96.1% | 2.058 (2.107) | 153.3 ns | PASS |
| `rate_tokens_mix_mixed_sizes` | 1.939 | 1,039.4 | 93.0% | 89.3% | 1.902 (2.150) | 580.0 ns | PASS |
| `rate_tokens_mix_s1` | 1.932 | 1,062.4 | 97.8% | 93.7% | 1.937 (2.185) | 1,253.3 ns | PASS |
| `rate_tokens_mix_s2` | 1.936 | 1,105.5 | 99.7% | 96.0% | 2.018 (2.069) | 1,093.3 ns | PASS |
| `rate_tokens_mix_s4` | 1.938 | 1,091.3 | 97.4% | 93.8% | 1.992 (2.041) | 813.3 ns | PASS |
| `rate_tokens_mix_s8` | 1.939 | 1,117.5 | 99.3% | 95.7% | 2.045 (2.091) | 213.3 ns | PASS |

Not run on this state: coverage, the netlist cases and the Murphi models.
