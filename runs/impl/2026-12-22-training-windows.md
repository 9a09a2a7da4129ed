# Link training windows placed by time

## Cause

After a relock the links train while the upstream keeps sending a frame every slot. A training window that held a frame's first symbols (the sync word on pair 2 keeps one edge alternating for a symbol or two), a frame's last symbol, or a run of hit words whose odd bits read 1000 in every nibble was decided as if it were idle, and the lanes that the frame data broke counted as unclean at that step. One such step split an eye, and with steps of four taps the split moved a lane's centre by up to half an eye, about 17 taps in the traced relock. Legal hit words can imitate idle on one edge of every pair, on the other edge in idle's own phase (layer-2 words with nibbles from 1, 3, 9 and B), or on both edges in a rotated phase (0x66666666), for hundreds of symbols, so no test of the samples in a window can tell frame data from idle.

## First attempt, not landed

A guard in the link domain that ran for a frame's length (1,456 link cycles) from every frame sign seen while no guard ran, and restarted on the first sign after 255 quiet cycles, so that a header inside a guard that a reset or a LOADN fall had started was not missed. It met 320 MHz on three of four seeds only after its timers were rebuilt as count-down registers, and `make tb-ci` passed (recovery 69.5 to 74.0 us after a relock). The receiver testbench's new phase, which retrains both links while frames with 40 to 50 blocks of imitating words pass, showed the flaw: the imitating runs are quiet for more than 255 cycles, every sign after them restarted the guard, the guard reached into the next slot's frame, and the links were still training 184 us after the request, with taps 12 to 82 off their eye centres.

## Fix (7901d1d)

The windows and the alignments are placed by time, on two rules that rest on the interface's frame timing and not on what a frame holds:

- Once the flywheel is locked, the core raises `train_window` from slot cycle 720 to 932. Every frame is at the pins by cycle 720 and the next starts at cycle 960, and a request measures what the pins carried 9 to 25 cycles after the count it was asked on.
- Before the lock, a window or alignment counts only when the link showed no frame sign for 1,472 link cycles before it. Idle never gives a sign at any sampling phase, and the sync word gives one on pair 0 within its first two symbols at any phase (a one-off script outside the repository tried the four bit phases, with every sample near a bit edge taken either way).

A window or alignment with a sign in it is measured again, and only those retries count against the step's limit. The lanes step back to their centres with DIRECTION high instead of a LOADN jump to tap 0. `SWEEP_WAITS` and `measure_idle` are gone.

## Results

`make tb-ci`, 30 of 30 at 7901d1d. Each figure is the time from the return to the slot from which every sector is exact:

| Case | ab8b731 | 7901d1d |
|---|---|---|
| Reference stopped 20 us, light events, either phase | 34.0 us | 74.0 us |
| Reference stopped with a spy record open | 38.0 us | 70.0 us |
| Reference stopped, 300 ps of jitter, equal pair delays | 37.5 us | 69.5 us |
| Reference stopped, jitter, full occupancy | 47.0 us | 79.0 us (75.1 us after the PLL lock) |
| Link 3 stopped, light events | 18.7 us | 50.7 us |
| Link 0 stopped, its next frame 20 ns after its return | 15.8 us | 39.8 us |
| Link 0 stopped, jitter, equal pair delays | 20.0 us | 44.0 us |
| Link 2 stopped, jitter, full occupancy | 36.6 us | 44.6 us |

`make tb-link`: six links up 16.7 us after reset with no slots running (the 6.1 us of quiet that a reset needs and the sweep), link 4 back 38.5 us after its return with slots running, links up 10.3 us after a core reset. `make tb-link-rx`: both runs pass; its links-up bound went from 15 to 18 us for the quiet after reset (15.5 us measured).

Out of context, `make ooc-link`'s receiver wrapper (one receiver with the six-link trainer, static placer, 320 MHz link clock and 160 MHz core clock):

| Seed | clk_link (MHz) | clk_core (MHz) |
|---|---|---|
| 1 | 339.1 | 188.6 |
| 2 | 315.8 | 181.4 |
| 3 | 343.6 | 174.4 |
| 4 | 351.6 | 178.6 |

2,221 logic cells (2,133 at 66ba215). Seed 2 misses on the symbol FIFO's write pointer, which this change did not touch:

```
Info:   clk-to-q  0.40  0.40 Source u_rx.u_symbol_fifo.wr_bin_TRELLIS_FF_Q.Q
Info:    routing  1.07  1.47 Net u_rx.u_symbol_fifo.wr_bin[0] (51,45) -> (49,42)
Info:      setup  0.00  3.17 Source u_rx.u_symbol_fifo.wr_gray_TRELLIS_FF_Q_2.DI
Info: 1.26 ns logic, 1.91 ns routing
```

![Placement of the receiver wrapper, seed 2, with its pads at the left edge](2026-12-22-training-windows-seed2.png)

`make tb-host-cases` on 7901d1d with these notes: 22 of 22 pass (the planted host faults were not run again).

## Cases with frames passing during training

The receiver testbench's last phase (95e15b3) plays the core's slots with one frame a slot (full occupancy, five standard deviations, 712 symbols and light frames, with runs of hit words that imitate idle on one edge, in idle's own phase on the other edge, or as rotated idle) and retrains each link six times from different slot cycles, twice through three unlocked slots. At bea9996 30 of 36 lane checks failed in each of its two runs, up to 61.7 taps off, and frames were lost after such trainings. At 95e15b3 both runs pass: every lane within 3.66 taps (plain run) and 1.66 taps (jitter run) of its centre, links up 32.7 to 39.0 us after a retraining with the slots locked and 55.9 to 58.5 us through a relock, every frame exact afterwards.

The top-level cases `ref_stop_eye_centre` and `link_stop_eye_centre` (fae5629) check every lane's tap against its eye's centre after a relock and a link's return at full occupancy with 300 ps of jitter, in frames that open with 35 to 63 layer-3 words whose nibbles are all 8, 9, C or D. At bea9996 both failed with each of the jitter seeds 1 to 8: after the relock 18 of 18 lanes off, most at tap 16 (67.3 taps below the centre of 83.3, the training having taken the cut eye at tap 0), and after the link's return link 2's lanes 12.7 or 23.3 taps off, while every record stayed exact. With the mend all 16 runs pass with every lane at tap 80 or 84, exact again 75.05 us after the PLL lock and 44.3 us after the link's return. Without the imitating frames (`directed_full`) the reference stop still failed 8 of 8 at bea9996 and the link stop passed 8 of 8. `make tb-ci` 32 of 32 at fae5629.

Four more runs on 5e34fe1 (the RTL of 7901d1d) with pair skews as well, `directed_mimic` at full occupancy, 300 ps of jitter and both eye checks (`run_cases.py one`, not in CI):

| Disturbance | Pair delays (ns) | Jitter seed | Exact again after | Largest lane error |
|---|---|---|---|---|
| reference stopped 20 us, 5 us into a slot | 0, 0.25, 0.5 | 7 | 79.0 us (75.05 us after the PLL lock) | 3.3 taps |
| as above | 0.5, 0.2, 0.37 | 8 | 79.0 us (75.05 us) | 3.3 taps |
| link 2 stopped 21.45 us | 0, 0.25, 0.5 | 9 | 44.3 us | 3.3 taps |
| link 4 stopped 21.45 us | 0.5, 0.2, 0.37 | 10 | 44.3 us | 3.3 taps |

## Not run or unchecked

The whole image was not placed. The DELAYF model steps back exactly as it steps forward; no device figure says whether a tap reached from above equals the same tap reached from below. The training windows' placement against the frames at the pins is derived from the pipeline, not asserted in a testbench.
