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

## Not run

The full-length run of 10,000 events, line coverage, the gate-level checks, synthesis and packing of the whole image and any place and route were not run on these commits. Synthesis of the whole image passed at 317d99d (`2026-12-21-spy-defects.md`).
