# Link training with jitter and at full occupancy

Links whose data jitters against their forwarded clock, with equal delays on the three pairs, took up to 99.8 us to train, and the datapath resumed up to 113.5 us after a relock. The trainer repeated every window that was unclean on all three lanes, taking it for a passing frame. With equal pair delays the three lanes meet their bit edges at the same taps, 300 ps of jitter spreads each edge over about twelve taps, and every one of those taps spent up to 96 windows of the sweep's 384.

Looking at the sweep at full occupancy showed two more causes of slow recovery. Only about a quarter of the time is idle there, so a sweep of 128 single taps, about 25 us of windows, stretched over more than 100 us. And a link whose training ended while a frame passed saw that frame without its header, went down after 1 us and trained again.

## Changes

- The link side now reports, for each lane, whether its rising-edge or its falling-edge bits alternated through the window (`measure_idle`). Near a bit edge only the samples at the data transitions of `0011` move, and those are all on one edge, so a lane at an edge still shows the idle pattern on the other edge. A frame breaks both. The trainer repeats a window only when no lane shows the idle pattern, so an edge is never repeated (776fb74).
- The delays move four taps a step, 32 windows a sweep, and the window skips its first 12 link cycles, which covers the four MOVE pulses of a step. The centre step lies less than four taps from the eye's centre, which the pin and bank plan's budget now carries (71af125).
- The parser takes the first 720 symbols after a halt as a dropped frame, so a link that joins a frame waits for its end (71af125).
- The pulses are shifted out of a register, and the trainer takes the link's request and delay flops a cycle ahead of the visit. The centring steps a link at most every 12 link cycles, so two steps never overlap in the shift register (66ba215).

## Unit testbenches

`make tb-link-rx` runs the two-link receiver testbench twice, the second time with `+jitter=300 +equal_skew` (every lane edge moved by its own uniform draw over 300 ps, equal pair delays). `make tb-link` runs the six-link testbench.

| Run | 91d17f2 | 776fb74 | 66ba215 |
|---|---|---|---|
| Receiver testbench, links up | 22.2 us | 22.2 us | 8.7 us |
| Receiver testbench with jitter, links up | 73.4 us, fails the new 30 us check | 22.2 us | 8.7 us |
| Link side testbench, links up after reset | 32.9 us | not run | 10.5 us |
| Link side testbench, link up after its return | 32.6 us | not run | 10.2 us |

The new phase of the receiver testbench holds link 0's parser while the header of a 580-symbol frame passes and starts it 100 symbols in. Without the parser change it printed

```
link 0 after its parser started inside a frame: 28 frames good, 1 losses, 1 retrains
FAIL 174293 ns: link 0: no retraining after a start inside a frame
FAIL 174293 ns: link 0: up and the next frame received
```

and with it `29 frames good, 1 losses, 0 retrains`. The check that every lane's tap is a multiple of four failed on three lanes (taps 34, 34 and 42) with centring steps on every visit of the two-link engine, before the spacing was added.

## Top level

`make tb-ci` passes 26 of 26 at 66ba215. The recovery lines of its disturbance cases, slots whose records are exact in every sector from then on:

| Case | 91d17f2 | 66ba215 |
|---|---|---|
| `link_loss_and_return`, after the return | 43 us | 19 us |
| `ref_loss_in_phase`, after the reference returns | 58 us | 34 us |
| `ref_loss_spy_record_open`, after the reference returns | 62 us | 38 us |

A directed case with 102 random hits per layer and sector (frames up to 672 symbols), run on the `ref_loss` and `link_loss` scenarios without jitter:

| Scenario | 91d17f2 | 71af125 without the parser change | 66ba215 |
|---|---|---|---|
| Link 3 stopped, exact from its return | 99 us | not run | 35 us |
| Reference stopped for 20 us, exact from its return | a record flagged as the first after a resynchronisation 108 us after the return | 82 us, links 2 and 3 trained twice | 50 us |

In the reference loss run of 66ba215 the core left reset 12.1 us after the reference returned, and the six links were up 28.1 to 36.2 us after that (a probe of `link_up` in a local copy of the testbench). The testbench also reported the record of the slot before the stop, which was still on its way when the reference stopped, as cut by the stopped clock. The relaxed window starts one slot before the stop, which is too late for the longer records at full occupancy.

The two full-occupancy runs went into CI as `ref_stop_full_occupancy` and `link_stop_full_occupancy` (ab8b731), with 300 ps of lane jitter and the reference stop 5 us into its slot, after the slot before has sent its record. On the RTL of 91d17f2 the first fails with every sector's record of event 1020 flagged as the first after a resynchronisation; that record's slot began 105 us after the reference returned, not 113 us as the commit message of ab8b731 gives. The second is exact only from the slot 100.55 us after the return, and stops 1 to 2 us shorter gave 93.05 to 94.05 us, so training there ended 93 to 94 us after the return. With the mends they are exact 47.0 us after the reference returns (43.1 us after the lock) and 36.6 us after the link returns.

With pair skews instead of equal delays, on the RTL and testbench of 1e75c91, five single runs with 300 ps of jitter and every link's pairs skewed by the same three delays were exact in every sector within the 100 us:

| Run | Pair delays (ns) | Exact again after |
|---|---|---|
| reference stopped for 24.5 us, light events | 0, 0.25, 0.5 | 35.6 us after the lock |
| reference stopped for 20 us, light events | 0.5, 0, 0.3 | 32.1 us after the lock |
| link 0 stopped for 18.45 us, light events | 0, 0.25, 0.5 | 20.0 us after the return |
| reference stopped for 20 us, full occupancy | 0.5, 0.2, 0 | 43.1 us after the lock |
| link 4 stopped for 21.45 us, full occupancy | 0.5, 0.2, 0 | 36.5 us after the return |

These were run from a script outside the repository through the case runner's own functions, and are not in CI.

A sweep of link stops with 300 ps of jitter and equal pair delays on the RTL and testbench of 1e75c91: every link, stopped 20, 90 and 170 cycles after the idles behind its frame for 5, 18.45 and 40 us with light events (54 runs), and 20 and 170 cycles for 5 and 21.45 us at full occupancy (24 runs). Every run passed. Every sector was exact again 16.0 to 27.4 us after the return with light events and 35.2 to 44.5 us at full occupancy. On the RTL of 91d17f2, 52 of 54 such light runs had come back within 100 us, and the two late ones only after about 183 us (`runs/impl/2026-12-22-lane-jitter-cases.md`).

## Full-length run

`make full-run` (10,000 full-occupancy events at 125 kHz, seed 41, every record compared with the model) on the RTL of 09a466e, whose power-up training is the only part of the run that the mends change:

```
tb_top: full_run: 40000 exact, 0 cut, 0 tolerated, 0 lead-in, 4 after the last mark, 0 broken, 0 missing records, record start 7849.000 ns, first seed 7915.667 ns
full-run: 10000 events, 200 of 200 chunks read, 4675 s (0.47 s an event), model records 40000, flagged 0, truncated 0: PASSED
```

The wall time is longer than the 3,886 s on the RTL of 55fed26 because the machine ran other simulations and place and route runs beside it.

## Out of context

`make ooc-link`'s receiver wrapper (one receiver and the six-link trainer, 320 MHz link clock and 160 MHz core clock, static placer):

| RTL | Seed | clk_link (MHz) | clk_core (MHz) | TRELLIS_COMB |
|---|---|---|---|---|
| 74fab6a | 1, 2 | 313.6, 328.1 | 170.7, 167.3 | 2,191 |
| 71af125 | 1, 2 | 298.7, 276.6 | 156.7, 154.7 | 2,143 |
| 66ba215 | 1, 2, 3, 4 | 338.2, 333.3, 344.0, 344.0 | 173.1, 174.8, 187.4, 171.0 | 2,133 |

At 71af125 the link clock's worst path was the pulse counter and the core clock's ran from the frame test and the slot-indexed request flops into the lane run RAM. The figures in the message of 66ba215 came from the tree before the centring spacing was added (337.5, 316.1, 302.7 and 336.4 MHz, 164.7, 167.5, 164.7 and 163.7 MHz); the table gives the run on 66ba215 itself. `link_hits` was not placed in these runs.

## Not run

The whole image was not placed. The receiver testbench's jitter run is the only unit run with jitter, and the link side testbench has none. No run covers a tap step other than the model's 25 ps.
