# Top-level and unit reruns after the reset, spy, link and lateness mends

We ran the top-level cases, the host cases with their planted faults and the SDRAM unit testbench again once the mends of the reference stop inside a core access, the system-reset crossings, the spy ring, the replay engine, the parser's header fault, the output links, the LEDs, the replay flags, the layer-1/3 lateness and the seed unit's freeze assertion had all landed. Every run below is on the RTL of 55fed26; the commits after it up to 963db30 change testbench helpers only, and those were checked to give the same case folders, vectors and cut lines.

Each mend has its own record with its case before and after: `2026-12-21-host-reset-handshakes.md`, `2026-12-21-spy-defects.md`, `2026-12-21-replay-reference-stop.md`, `2026-12-21-header-fault.md`, `2026-12-21-core-reset-leds-replay-flags.md`, `2026-12-21-tail-burst.md` and `2026-12-21-forced-stop-freeze.md`.

## Results

| Run | Command | Result |
|---|---|---|
| CI cases of the top level | `make TB_JOBS=4 tb-ci` | 26 passed, 0 failed, 1 in `make tb-host-cases` |
| host cases, board and small-ring builds | `make HOSTCASES_JOBS=6 tb-host-cases` | 22 passed, 0 failed, 0 not run |
| host cases with their planted faults | `make HOSTCASES_JOBS=6 tb-host-faults` | 22 passed (each case fails on its planted fault with its named message), 0 failed, 0 not run |
| SDRAM unit testbenches | `make -j4 tb-sdram` | every scenario passes, every planted fault fails as it should (27 results) |

At 317d99d, before the replay and controller mends, the same host cases gave 21 of 21 and their planted faults 21 of 21.

Recovery in the disturbance cases, from the summary line of each:

```
link_loss_and_return: window 126675 to 257967 ns: exact in every sector from the slot at 200675 ns
frame_at_link_return: window 126675 to 260913 ns: exact in every sector from the slot at 208675 ns
ref_loss_in_phase: window 130675 to 258675 ns: exact in every sector from the slot at 216675 ns
ref_loss_half_period: window 130675 to 258675 ns: exact in every sector from the slot at 216688 ns
ref_loss_spy_record_open: window 165675 to 278675 ns: exact in every sector from the slot at 240675 ns
mark_shift: window 128675 to 236675 ns: exact in every sector from the slot at 168925 ns
```

Latency is unchanged: record start 7,849.000 ns and first seed symbol 7,915.667 ns after the mark in `short_frames`.

The bandwidth case printed 1.358 Gb/s at the SDRAM pins spying live events and 2.601 Gb/s spying and replaying at 30 kHz. Its planted-fault run, whose bar is lowered to 1.0 Gb/s, printed 1.892 Gb/s for replay during a readout; the clean run checks that figure against 2.8 Gb/s without printing it.

## Full-length run

`make TB_JOBS=4 full-run` (10,000 full-occupancy events at 125 kHz, seed 41, every record compared with the model) on the RTL of 55fed26:

```
tb_top: 0 records flagged, 0 of them truncated, 0 cut records accepted
tb_top: full_run: 40000 exact, 0 cut, 0 tolerated, 0 lead-in, 4 after the last mark, 0 broken, 0 missing records, record start 7849.000 ns, first seed 7915.667 ns
full-run: 10000 events, 200 of 200 chunks read, 3886 s (0.39 s an event), model records 40000, flagged 0, truncated 0: PASSED
```

The run at 3a6716c gave the same records and latencies in 5,943 s.

## Clean-clone CI

`.ci/run` on a clean clone of f42927a with an empty home folder took 12 min 6 s and passed six stages, with packing as the listed known miss:

```
lint            14 s  passed
model-tests     21 s  passed
units          325 s  passed
tb             698 s  passed
mutants        176 s  passed
synth          710 s  passed
pack            15 s  known miss
```

Packing reported 97,028 of 83,640 `TRELLIS_COMB` (116%), 74,664 `TRELLIS_FF` (89%), 206 of 208 DP16KD and 54 of 156 MULT18X18D, against 95,828, 74,431, 206 and 54 at f9d47e7.

## SDRAM side out of context

`make ooc-sdram` on the RTL of 55fed26 (static placer, seeds 1 and 2, 167 MHz on both clocks), after the spy tap, ring writer, replay engine and controller changes:

```
seed 1 clk_core: 143.9 MHz for 167.0 MHz
seed 1 clk_sys: 158.7 MHz for 167.0 MHz
seed 2 clk_core: 158.8 MHz for 167.0 MHz
seed 2 clk_sys: 140.7 MHz for 167.0 MHz
```

| | 9f6f9e9 | 55fed26 |
|---|---|---|
| `clk_core`, seeds 1 and 2 | 167.4 and 157.6 MHz | 143.9 and 158.8 MHz |
| `clk_sys`, seeds 1 and 2 | 159.2 and 149.4 MHz | 158.7 and 140.7 MHz |
| TRELLIS_COMB, TRELLIS_FF, DP16KD | 6,553 logic cells | 6,663, 6,202, 8 |

The worst `clk_core` path on both seeds runs from the replay injector's fill count into its bank RAM (15 elements). The worst `clk_sys` path of seed 2 starts at the ring writer's registered core reset and ends at its burst address, the path that the writer's kept reset (`reset_seen`) feeds; seed 1's starts at the bulk port's return word and ends in its buffer. No change was made for them.

## Line coverage

`make TB_JOBS=6 HOSTCASES_JOBS=6 coverage` on the RTL of 55fed26 ran the 26 CI cases (all passed) and the host cases on testbenches built with line coverage:

```
tb-ci: 26 passed, 0 failed, 1 in make tb-host-cases
  the simulator None was not built
FAIL spy_ring_wrap fails (0 s)
tb-host-cases: 21 passed, 1 failed, 0 not run
total                                      4525 of   4694   96.4%
```

The target builds no small-ring testbench, so `spy_ring_wrap` cannot run there and is counted as failed. The figure leaves its lines out. At f9d47e7 it was 95.0% of 4,614 lines.

## Not run

The gate-level checks and any place and route were not run on these commits.
