# Layer-1/3 hits waiting behind the binner FIFO intake

A burst for one binner at the end of every layer-1/3 section lost hits that the interface note keeps. In the new case `tail_burst` every frame starts at cycle 32 with 177 layer-1/3 and 60 layer-2 hits, so its last layer-1/3 block is at the pins by cycle 512, and the last 40 layer-1/3 hits of each frame lie in one binner's window. On abaaa07 the case failed in both events:

```
ERROR out1 event 1000: symbol 5 of 496 is 030, expected 033 of 526 (header 0003e860 30000000)
NOTE out1 event 1000: 48 seeds against the model's 51, counters 00000100 against 00000100
ERROR out2 event 1001: symbol 5 of 366 is 023, expected 030 of 496 (header 0003e980 23000000)
NOTE out2 event 1001: 35 seeds against the model's 48, counters 00000300 against 00000300
FAIL tail_burst-normal (fail, expected pass, 7.3 s)
```

Sector 0 (41 against 42 seeds) and sector 3 (47 against 49) lost hits of the overlap as well.

## Cause

Six links bring one binner 2.25 hits a cycle, and its FIFO takes two, one from each half of the links. The tail of such a burst therefore still waits at the link heads after cycle 536. The router had already judged these hits on time at its section cut (cycle 530, blocks in the hit FIFO), but the binner FIFO applied the deadline a second time, by the cycle in which it took a hit (`on_time` from the slot cycle in `engine_core`), and dropped every hit taken after 536.

## Fix

The cut's judgement now travels with the hit. `bin_hit_t` has a `late` bit, which the router sets for a head at or beyond its count from the cut on. Before the cut a head waits for its block as before, and after it every head is offered at once. The binner FIFO drops and counts a marked hit in the cycle it is offered, and keeps every other hit however late it is taken. A hit that still waits at `SEARCH_START` is dropped and counted as well, so every search starts by cycle 748 even above the specification's binner load.

`section_done` no longer rises at the section deadline. A link has passed its section when it holds and can still read no on-time layer-1/3 hit, which from the cut on includes a link that is silent or whose remaining hits are all late, and the engine starts its search on `section_done` (or `SEARCH_START`) with empty FIFOs as before. A silent link now releases `section_done` at cycle 533 instead of 537.

The timing note gives the FIFO figures at two hits a cycle. The 336 hits of the largest binner load enter in 168 cycles, the last near cycle 555, and a bank holds at most 112 entries of its 128. `BINNER_FIFO_DEPTH` stays 256. The engine testbench's 336-hit burst still peaks at 172 entries.

## Timing out of context

The first version masked the FIFO's pick with the late marks. That put them on the write data and the binner side fell to 138.4 and 125.7 MHz. The FIFO now picks a late candidate like any other and only stops its write. In the router, the compare of the head's index with the limit was on the path from a binner's ready to the head register at abaaa07 already (since fcc5c24), and the late mark lengthened it:

```
abaaa07 seed 1: head_index -> section limit compare -> head CE        118.84 MHz
first fix seed 1: section_limit -> head_late compare -> want3 -> head CE  113.71 MHz
```

The compare is now registered, made for the head and the limit of the next cycle, so it gives the same decision a cycle earlier. Both link hit path runs are then limited by the layer-2 merge's choice (offer to `chosen`, 5.2 and 4.8 ns of routing), as at 2908f63.

| Run, 160 MHz target | abaaa07 | With the fix |
|---|---|---|
| `make -j2 ooc-binner`, seeds 1, 2, 3, 4 | 163.8, 149.8, 170.8, 152.4 MHz | 155.5, 156.1, 156.7, 155.4 MHz |
| binner side, TRELLIS_COMB / TRELLIS_FF | 1,970 / 929 | 2,022 / 929 |
| link hit path (`link_hits_1.log`, `link_hits_2.log`) | 118.8, 127.2 MHz | 141.3, 148.3 MHz |
| link hit path, TRELLIS_COMB / TRELLIS_FF | 7,977 / 5,098 | 8,148 / 5,104 |

Seeds 3 and 4 of the binner side were run with `OOC_SEEDS="3 4"`. Every binner side run of the fix misses 160 MHz by 3 to 5 MHz, on the FIFO's pointers into its write control and on a binner compare, where abaaa07 misses on two seeds of four by up to 10 MHz.

## Results

| Check | abaaa07 | With the fix |
|---|---|---|
| `tail_burst` | fail, 4 records of 8 | pass |
| `make tb-ci`, `TB_JOBS=2` | not run | 23 of 23, and 25 of 25 after the rebase onto 7a37cea (with `forced_stop` and `ref_loss_spy_record_open`) |
| `make tb-link` | new testbench on the old router: 3,472 passed, 1 failed (`section_done at 537 with link 5 silent`) | 3,473 passed, 0 failed, receive path 27 cycles |
| `make tb-engine` with its planted faults | not run | pass, 18 events, 1,229 tokens, FIFO backlog 172, every fault caught |
| `make lint` | clean | clean |
| `python3 -m pytest tests/` | not run | 217 passed, 218 after the rebase |
| host cases of `HOSTCASES_CI` and `host_counters_against_model` (late counters against the model) | not run | 6 of 6 |

## Not checked

- The whole image was synthesized at a948302 (`make synth`, 11 min 22 s, 76,537 LUT4 and 206 DP16KD) but not packed, placed or routed, and the other host cases, the full-length run and the gate-level smoke test were not run.
- The FIFO fill of `tail_burst` was not measured, and the bank bound of 112 entries is arithmetic only.
- A late candidate now takes its bank's write for that cycle, so an on-time hit of the same three links can wait one cycle more. This happens only in a slot with late hits, and no run measured it.
- The model's search timing (`search_end` in the cases) still starts every sector by the section deadline, so it does not see the later `section_done` that a burst causes, up to about 20 cycles for the other sectors. The records do not depend on it.
