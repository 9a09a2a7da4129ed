# One bad frame header took its link down

A frame whose header does not parse must cost the hits of that frame and a format error, and nothing more. On the board such a frame took its link down, and every sector of the link's map entry sent flagged empty records until the link had retrained.

## Cause

After a header that does not parse, and after a header whose n13 + n2 is above 264, `link_parser` went to its hunt state. There only an idle symbol reset the quiet counter, so the rest of a frame longer than 120 symbols ran the counter to `LOSS_CYCLES`, which the parser takes for a lost link: it retrains and drops `link_up`. A symbol other than idle or `0xB0C` between frames (a corrupted first sync symbol) sent the parser into the same hunt through the whole frame. Where the frame carried the idle value in its hit words, the hunt went back to idle on it and counted one more format error at each following hit symbol instead.

## Fix

The parser now skips a frame that it has given up. On a header or count that does not parse it loads a skip count of 720 symbols, the longest frame, and while the count runs every symbol counts as one that fits, so the quiet counter is reset as inside a frame. It still hunts for the next idle symbol, and a symbol other than idle or sync in the idle state is then part of the dropped frame and is not counted again. A stray symbol between frames is a format error as before, and it starts a dropped frame only when the next symbol is `0x1A5`, the second symbol of the sync word. A link whose alignment slips, and which therefore delivers no idle and no sync word, still goes down after 1 us. The sync symbol of the next frame ends the skip.

## Checks

The top-level case `bad_header` (ten events, `make tb-ci`) sends four faulty headers among good frames: the sync word `0xB0C1A5E4` on link 0, the number of link 3 on link 2, n13 + n2 of 270 on link 4 and a first symbol of `0xB0D` on link 1, two events apart. The sectors of the faulty link's map entry must send flagged empty records for that event, and every other record must be exact. `tools/gen_vectors.py` writes the case, and its `--check` rebuilds the records from the link files.

Before the fix (abaaa07 with the case added, `TB_JOBS=2`), the event after each faulty header was flagged in every sector:

```
ERROR out0 event 1003: symbol 5 of 16 is 300, expected 012 of 196 (header 0003eb03 00000000)
tb_top: bad_header-normal: 24 exact, 0 cut, 0 tolerated, 0 lead-in, 4 after the last mark, 0 broken, 0 missing records
```

The receiver testbench (`make tb-link-rx`, part of `make tb-link`) now sends the same four faults on both of its drifting links after its 24 good frames, on two 264-hit frames with idle words and on two frames without, each followed by a good frame.

| Check | abaaa07 | With the fix |
|---|---|---|
| `bad_header` | fail, 16 errors, events 1003, 1005, 1007 and 1009 flagged in all four sectors | pass, 40 records exact |
| `tb-link-rx`, header faults | fail, 8 of 16 checks: each link 25 of 28 good frames, 90 format errors, 1 loss and 1 retrain | pass, 16 of 16: 28 good frames, 4 format errors, no loss or retrain |
| `make tb-ci`, `TB_JOBS=2` | not rerun | 23 of 23, 2 min 22 s |
| `make tb-link` | not rerun | 3,473 passed, 0 failed, and the receiver testbench 16 of 16 |
| `make tb-link-mutant` | not rerun | every planted fault caught (swapped hit, tie-break, hits above the cut, ratio half, both receiver faults) |

The after runs are on the worktree with all four mends of this change (see the record of the output links, LEDs and replay flags), on abaaa07. After rebasing onto a948302, `make tb-link` passed again (3,473 and 16 of 16), and after rebasing onto 74fab6a `make tb-ci` passed 26 of 26 (`tail_burst` and `forced_stop` added on main).

## Receiver timing

`make ooc-link` places the receiver in its wrapper at a third above its clocks (320 MHz link clock, 160 MHz core clock). We ran it on 74fab6a with the change, and with the parser of abaaa07 in its place, placer seeds 1 and 2. The link clock domain is the same in both.

| Parser | Seed | clk_link (MHz) | clk_core (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| abaaa07 | 1 | 253.87 | 165.23 | 2,001 | 1,178 |
| abaaa07 | 2 | 317.36 | 162.50 | 2,001 | 1,178 |
| with the skip count | 1 | 313.58 | 170.68 | 2,191 | 1,189 |
| with the skip count | 2 | 328.08 | 167.34 | 2,191 | 1,189 |

The core clock meets 160 MHz in every run. The link clock misses 320 MHz in three of the four runs, the two without the change among them, so `make ooc-link` stops after the receiver and `link_hits` was not placed. The skip count costs 190 LUT4 and 11 flip-flops in this wrapper.

The receiver testbench first also lost link 1 after its 24 good frames in both versions. Its FIFO is held at the high-water mark by the testbench, which then drops every idle, so the parser saw no symbol for more than 1 us. The hold is now released once the last good frame is sent.

## Not checked

- The case checks the records. It does not read `LINK_FORMAT_ERRORS`, `LINK_LOSSES` or `LINK_RETRAINS` at the top level, which the receiver testbench checks on the parser's own counters.
- An idle-valued symbol followed by `0xB0C` inside a dropped frame is taken for a new header, which fails and counts one more format error and one more bad frame. The chance is about one in 2^24 for each pair of hit symbols, and no test exercises it.
