# Link reset during training, and the receiver's link clock

## Cause

A link whose forwarded clock stops for a moment is reset in its own domain by the clock monitor, for about 2 us once the clock runs again. That reset loaded every DELAYF of the link to tap 0 (`delay_loadn_q` low in `rst_link`) and cleared the link side's copies of the step and request toggles, while the trainer knew nothing of it and carried on its sweep from the recorded step. Every later step was recorded 48 to 84 taps from where it was measured, and the centring stepped back from tap 124 when the lanes stood near tap 60, so the link ran with its lanes up to a bit from the eye's centre. A step toggle left high went out as one MOVE burst when the reset ended, and a request toggle left high was measured at once, at any slot cycle, and could be taken as an answer. The training of bea9996 had the same fault, so it is older than the training windows of 7901d1d.

The training windows change had also left the receiver's link clock at 315.8 MHz on placer seed 2 out of context (7901d1d), on the symbol FIFO's write pointer. Synthesis had merged the explicit-carry gray increment into the binary increment's carry chain, so the gray register sat behind a carry chain and a LUT, and the placement spread the pointer's bits.

## Fix (f159b65, 34d9b3a)

- The symbol FIFO's existing four-phase reset handshake now also gives its read side the write side's reset request (`rd_peer_reset` of `async_fifo`), which `link_rx` passes to the trainer as `link_restart`. While it is high the trainer holds the link in `T_START` from any state, and a running link counts one lost alignment. When it falls the sweep starts again at step 0 with LOADN low, and the first request waits 16 visits (0.6 us).
- In `link_capture` the synchronizers of the step and request toggles are not reset, and in reset the seen copies follow them, so no MOVE pulse, window or alignment starts for a toggle from before the reset. The done toggles are not reset, so a reset never looks like an answer.
- Link clock paths: the FIFO keeps the write pointer's successor in a register (`wr_bin_next`), so the gray pointer is one LUT from a flop; the read pointer's gray-to-binary conversion starts from registered bit-pair parities, one LUT a bit (ABC had made a four-LUT chain of it on one placement); the idle run's increment and its all-ones flag are registered between writes; the symbol pick is four one-LUT parts and their OR; lane 0's lead offset is taken from its registered pattern hits a cycle later. On the core clock the trainer's start condition is registered with the other visit inputs.
- f159b65 also wrote the FIFO a cycle later from a registered enable, which put one more link cycle on the receive path (28 core cycles at most in the link side testbench, 27 before). 34d9b3a takes it out again: the drop decision goes into the write's valid flag, from per-lane idle flags that the capture registers with the symbol (26 cycles at most in the same run).
- With the logic paths shortened, three of four seeds of f159b65's RTL were limited by the route from a lane's IDDRX1F to the pair register (2.4 to 2.8 ns), which also fed the alternation checks and the signature and was placed with them 25 to 57 columns from the pads. In 34d9b3a the pair register feeds only the history. The alternation checks read the history a cycle later, the report delay is one cycle longer (7) so the frame sign covers the same pin time, and the signature is taken from the history on odd phases, which is the pair of the even phase as before. A window's samples now lie 8 to 25 core cycles after the request's slot cycle.

`make ooc-link` now runs `make ooc-link-rx` and `make ooc-link-hits`, runs every seed even after one misses, and judges each seed by its routed figures with `tools/pnr_summary.py`. Before, its last line matched the placer's early estimates as well, which say FAIL in every log. The hit path still misses 160 MHz (a known issue), so `make ooc-link` fails and `make ooc-link-rx` passes.

## Tests that fail before the mend

Receiver testbench, a new last phase: each link is reset in its own domain seven times while it trains or runs (three times in the sweep, in the centring, in the alignment, while running, and 1.25 us after a stop of its clock), for 3 link cycles to 2.06 us, seven times with a window or alignment request outstanding. Each case checks that the training reached its point, that the link goes down, that it is up again within 92 us, every lane within four taps of its eye's centre, three slots of exact frames, and no window or alignment check before slot cycle 720.

| Run | f7fb7fb (before) | f159b65 and 34d9b3a (after) |
|---|---|---|
| `tb-link-rx`, plain | 266 passed, 37 failed; most lanes at tap 0, up to 81.7 taps off; windows measured at slot cycles 8 to 335 | 303 passed |
| `tb-link-rx`, 300 ps jitter, equal pair delays | 273 passed, 30 failed; four of link 0's resets left its lanes at tap 0, and it came up 134 to 154 us after the reset | 303 passed |

After the mend every lane is within 2.34 taps in this phase at f159b65 and within 3.66 taps at 34d9b3a, as over the whole testbench, and the links are up 32.0 to 42.0 us after the reset's end. The cases with the reset in the first sweep step and while running pass before the mend too. `make tb-link-rx-mutant` catches its two faults and three plants on the mended RTL.

Top level, two CI cases in which link 2 stops for 21.45 us at full occupancy with 300 ps of jitter and equal pair delays, and stops again inside its sweep. A sweep check reads the taps at the second stop.

| Case | Second stop | f7fb7fb, seeds 1 to 8 | f159b65 and 34d9b3a, seeds 1 to 8 each |
|---|---|---|---|
| `link_restop_eye_centre` (`directed_mimic`) | 1 us, 22 us after the return, at step 18 (15 after the mend) | 8 fail, lanes at tap 0 (83.3 taps off), exact 21.3 us after the second return | 8 pass, every lane within 3.3 taps, exact after 45.3 us |
| `link_restop_in_window` (`directed_full`) | 0.5 us, 19.5 us after the return, in a burst of windows, at step 14 (11 after) | 8 fail, 83.3 taps off | 8 pass, within 3.3 taps, exact after 48.6 us |

Before the mend every record stayed exact in these runs, because with equal pair delays tap 0 is the centre of the neighbouring bit's eye; only the eye check fails. A scan on f7fb7fb with seed 1 that moved the second stop in 1 us steps found 19 of 24 and 22 of 25 points failing; the rest passed.

## Results at 34d9b3a

`make tb-ci`: 34 of 34, one case in `make tb-host-cases`. `make tb-link`: 3,473 checks, six links up 16.6 us after reset with no slots running, link 4 back 38.6 us after its return, the receive path 26 cycles at most. `make tb-link-rx`: 303 of 303 in both runs, links up 16.0 us after the release, every lane within 3.66 taps. `make tb-link-rx-mutant` catches its two faults and three plants. `make full-run` at 34d9b3a: 10,000 full-occupancy events at 125 kHz, 40,000 of 40,000 records exact, record start 7,849.0 ns and first seed symbol 7,915.667 ns in every record, 4,967 s of simulation beside other runs. `make tb-host-cases` at 886b6b6: 22 of 22 (the planted host faults were not run again). A clean-clone `.ci/run` of 34d9b3a with an empty home folder passed six stages in 15 min 54 s, with packing as the listed known miss (97,371 logic cells, 116%, and 75,685 flip-flops, 90%), and one of 3939556 in 16 min 52 s (97,435 logic cells, 75,685 flip-flops, 206 of 208 block RAMs, 54 of 156 multipliers), beside a full-length run.

Recovery, from the return (the second return for the two new cases) to the slot from which every sector is exact. The figures of f159b65 were the same:

| Case | 7901d1d | 34d9b3a |
|---|---|---|
| Reference stopped 20 us, light events | 74.0 us | 74.0 us |
| Reference stopped, jitter, full occupancy | 79.0 us | 79.0 us (75.05 us after the PLL lock) |
| Link 3 stopped, light events | 50.7 us | 50.7 us |
| Link 0 stopped, jitter, equal pair delays | 44.0 us | 44.0 us |
| Link 2 stopped, jitter, full occupancy | 44.6 us | 52.6 us |
| Link 2 stopped again in its sweep (two cases) | not run | 45.3 and 48.6 us |

The 8 us more after link 2's return at full occupancy is one slot. It was not traced; the restart now begins only once the reset handshake has ended and waits 0.6 us before its first window, which can move the sweep's start into the next slot's training time.

Six runs with pair delays as well (`run_cases.py one`, not in CI), `directed_mimic` or `directed_full` at full occupancy, 300 ps of jitter and both eye checks, all passing on 34d9b3a as on f159b65:

| Disturbance | Pair delays (ns) | Jitter seed | Exact again after | Largest lane error |
|---|---|---|---|---|
| reference stopped 20 us, 5 us into a slot | 0, 0.25, 0.5 | 7 | 79.0 us (75.05 us after the PLL lock) | 3.3 taps |
| as above | 0.5, 0.2, 0.37 | 8 | 79.0 us | 3.3 taps |
| link 2 stopped 21.45 us | 0, 0.25, 0.5 | 9 | 52.3 us | 3.3 taps |
| link 4 stopped 21.45 us | 0.5, 0.2, 0.37 | 10 | 44.3 us | 3.3 taps |
| link 2 stopped again for 1 us 22 us after its return | 0, 0.25, 0.5 | 11 | 45.3 us after the second return | 3.3 taps |
| link 2, `directed_full`, stopped again for 0.5 us 19.5 us after its return | 0.5, 0.2, 0.37 | 12 | 48.6 us after the second return | 3.3 taps |

Out of context, the receiver wrapper (one receiver with the six-link trainer, static placer, 320 MHz link clock, 160 MHz core clock), `make ooc-link LINK_SEEDS="1 2 3 4"` on checkouts of each commit, in MHz. The two later commits change no behaviour: 886b6b6 shares the picked nibble between the symbol and its idle flags and drops an alias of `write_valid`, and e144530 takes the alignment check's idle flag from the per-lane flags instead of comparing the symbol again. yosys `equiv_simple` proves each receiver equal to the one before (1,667 and 1,679 equivalence cells, none unproven; the same script fails on a copy with one condition inverted), but synthesis maps each differently.

| Seed | clk_link 7901d1d | clk_link f159b65 | clk_link 34d9b3a | clk_link e144530 | clk_core 7901d1d | clk_core f159b65 | clk_core 34d9b3a | clk_core e144530 |
|---|---|---|---|---|---|---|---|---|
| 1 | 339.1 | 354.4 | 382.1 | 347.0 | 188.6 | 188.2 | 199.2 | 193.7 |
| 2 | 315.8 | 338.4 | 379.8 | 348.8 | 181.4 | 189.5 | 194.0 | 194.8 |
| 3 | 343.6 | 337.3 | 348.8 | 347.5 | 174.4 | 197.1 | 197.7 | 202.9 |
| 4 | 351.6 | 322.7 | 365.6 | 360.0 | 178.6 | 202.2 | 195.4 | 184.8 |

At 886b6b6 the link clock reached 359.6, 359.6, 368.7 and 348.8 MHz and the core clock 193.6, 184.8, 195.9 and 201.1 MHz. Logic cells: 2,221 at 7901d1d, 2,191 at f159b65, 2,239 at 34d9b3a, 2,168 at 886b6b6, 2,154 and 1,380 flip-flops at e144530 (2,133 at 66ba215). The working tree of f159b65 before its commit gave 359.7 and 193.9 MHz on seed 1 and the same figures on the other seeds, so nextpnr did not repeat itself exactly there; the checkout and the working tree of 886b6b6 gave the same figures. An intermediate tree with the write back in place but the pair register still shared missed 320 MHz on seeds 1, 3 and 4 (303.4, 308.6, 319.3 MHz), seed 1 on a 2.80 ns route from the pad. At e144530 the link clock's worst paths are 2.77 to 2.88 ns: the quiet timer's count and stop on seeds 2 and 4, a step toggle into the MOVE shift register's reset on seed 1 and lane 0's offset register on seed 3.

```
Info:   clk-to-q  0.40  0.40 Source u_rx.u_capture.quiet_timer_TRELLIS_FF_Q.Q
Info:      setup  0.00  2.87 Source u_rx.u_capture.quiet_TRELLIS_FF_Q.DI
Info: 1.50 ns logic, 1.36 ns routing
```

The core clock is limited by the parser on seeds 1 to 3 and by the trainer's context write on seed 4, 4.9 to 5.4 ns with 3.4 to 3.9 ns of routing.

![Placement of the receiver wrapper at e144530, seed 1, with its pads at the left edge](2026-12-25-link-restart-seed1.png)

## Not run or unchecked

The whole image was not placed. The 0.6 us wait after a restart covers a request that the core sent before it saw a reset of a few cycles, by the length of a measurement; no assertion checks it, and the clock monitor gives no reset that short. The receiver testbench asserts its resets on a link clock edge, and no case holds the reset while the clock is still stopped. Neither testbench drifts the data against its clock after training. The top-level second stops are placed by absolute time and run on link 2 after a 21.45 us first stop only.
