# The frame behind a zero-payload epoch trigger

The dispatcher decided one word after a triggering word before the parser held. Behind a header with no payload word, that word was the next frame's header, so a frame of the old epoch that followed a RESYNC, a DATA or OPEN frame with a payload count of 0 or another zero-count violation was taken as if the epoch had not changed, and a frame behind a zero-count DATA frame was compared with the expected number from before that frame's sequence step.

## Cause and fix

A trigger decided in cycle T was registered into `trigger_parts`, and only that register raised `hold` and cleared `b_live`, so the word in the decision stage in T+1 was decided against the old epoch register. Its sequence compare had been taken as it entered the first stage, corrected for the step of the cycle before its entry but not for the step of the header decided while it waited there.

The parser now also holds in T+1 when the word decided in T is a header with no payload word or a damaged last payload word (`frame_edge`, from the flops `b_live`, `b_last`, `b_header` and `b_parity`), and the word behind it is not decided in that cycle. A trigger then holds the parser from T+2 until the new epoch is in place, so the word waits through one unbroken hold and is compared again at the refresh. Behind any other trigger the word decided in T+1 is a payload word of the triggering frame, which goes nowhere. The hold is taken from flops and not from the trigger decode, so the decode stays out of `hold`'s cone. Every current-epoch header with a payload count of 0 is a trigger, so the only zero-count header that holds the parser for one cycle without an epoch change is a stale one. The specification's paragraph on the early compares (section Credits and epochs) states the new rule.

## Tests

| Check | On ed1660d | On the mended RTL |
|---|---|---|
| Dispatcher bench case `behind`: six triggers (RESYNC; DATA, OPEN and an unused type with count 0; a zero-count DATA with a wrong sequence number; a damaged last payload word), each followed in the next frame FIFO cycle by an old-epoch DATA frame and by an old-epoch OPEN, counters exact | fails: `accepted frames: 2, expected 1`, `stale frames: 0, expected 1`, `words of the frame behind written: 30, expected 0`, `sequence errors: 1, expected 0` | passes |
| Bench assertion: no header decided while a trigger, `epoch_pending` or `apply_epoch` is set | fails: `header 2070101e005d0000 decided while an epoch change is on its way, trigger 010000` | passes |
| Bench assertion: every decided header's checks equal the compares with the registers of its cycle | fails: `header 2080301e005d0000 decided with epoch check 1 and sequence check 0, epoch 3 expected 8` | passes |
| `resync_behind`, now exact | fails: `stale frames behind the RESYNC: 1, expected 2` | passes |
| Top-level scenario `stale_behind_epoch_start` (RESYNC then an old-epoch DATA frame, RESYNC then an old-epoch OPEN, a zero-count DATA frame then the next sequence number; counters copied over QSPI) | fails: `a word of the frame behind the trigger was written to lane 1`, `stale_frame counted 0 times`, `sequence_error counted 1 times` | passes |

The bench assertions were also seen to fail on two planted faults in copies: an epoch step without the `awaiting_announce` guard (`new epochs: 2, expected 1`) and an OPEN accepted without its epoch and sequence checks (`lookups for the OPEN behind: 1`). Checking every decided word rather than every header gave 55 errors a seed on the mended RTL, because a payload word is compared before its header's sequence step and never uses the result, so the assertion covers headers.

`tb/dispatcher/run.sh` passes in 13 min 01 s (11 min 51 s before, on a less loaded machine), and `make sim` passed 99 of 99 on the mended RTL without the injection relay of run record 42.

## Out of context

`flow/ooc/dispatcher.sh dispatcher` on d2cd194, four seeds at 220 MHz:

| Seed | Before (run record 34) | After |
|---|---|---|
| 1 | 218.53 | 211.69 |
| 2 | 206.70 | 222.92 |
| 3 | 218.34 | 221.73 |
| 4 | 226.65 | 222.57 |

3,169 LUTs and 4,120 flip-flops (3,151 and 4,120 before). No worst path runs through `hold` or `frame_edge`; they run from `accepting_n`, `header_stale`, `free_slot` and `clock_present` into the table, staging and abort registers, 4 LUT levels each.

## Full size on d2cd194

`make pnr`, seeds 1 to 4, 46,839 LUT4, 3,571 CCU2C, 48,382 flip-flops, 125 DP16KD:

| Seed | core_clk (150) | engine_clk (90) | rx_word_clk (150) | reg_clk (50) | Hold | Tightest crossing (6.17 ns) | Longest boundary wire (5.9 ns) |
|---|---|---|---|---|---|---|---|
| 1 | 166.39 | 107.60 | 188.04 | 104.82 | met | 4.44 ns, pin reset into the core reset | 3.42 ns |
| 2 | 172.18 | 110.96 | 190.62 | 100.44 | met | 4.48 ns, engine reset into lane 0 | 3.63 ns |
| 3 | 158.81 | 109.96 | 203.33 | 104.06 | met | 4.05 ns, engine reset into lane 0 | 3.38 ns |
| 4 | **144.86** | 106.84 | 210.30 | 98.97 | met | 4.62 ns, engine reset into lane 3 | 3.75 ns |

Seed 4 missed core_clk by 0.236 ns on one wire, the core-side ECC injection request from its crossing at the top right to lane 2's request register at the bottom left:

```
 -0.236 ns     1 endpoints  0 levels  rtl/lib/cdc_handshake.sv:93 -> rtl/lane.sv:148  (inject_core[14] -> g_lane[2].u_lane.core_double)
            0.395  u_inject_core.u_handshake.dst_data_TRELLIS_FF_Q_16/Q  X102/Y6/SLICED.FF0
            6.903  g_lane[2].u_lane.core_double_TRELLIS_FF_Q/M  X45/Y90/SLICEA.FF0
```

The injection crossing is placed freely and broadcasts to all six lanes, as the lookup answers did before their relays. Each lane's request now passes a relay register (run record 42).
