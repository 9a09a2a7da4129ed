# Engine unit testbenches

`make tb-engine` builds both testbenches with Verilator and runs them. Each one is also run once on a corrupted expectation, which must fail and name the corrupted event.

## Store and binner (`tb_store.sv`)

One layer-1 binner (sector 1) drives a full 8-copy pattern store through twelve 1,300-cycle slots, which are longer than the flywheel slot so that every word can be read back. Each event writes about 220 to 330 hits, some outside the sector window, some outside the 240 rows and some after the input deadline. After the input phase the testbench reads all 960 words of every copy through the search ports and compares them with the event's own bits.

The scrub race of the design review is forced in every event: one word is written first, so it heads the write log, and it is written again every other cycle from cycle 3 to cycle 38 of the next slot while the scrub replays that log. Two checks cover it:

* every write into copy 0 is compared with the word it replaces, and a word that carries the current epoch must keep its tag and all its bits;
* the run fails unless some scrub operations took the bypass and some were skipped on a newer tag.

A core reset is applied at cycle 300 of event 7, with a hit in the first cycle after it. `ready` must be low at once, and after the clear every word must read as zero.

| Run | Result |
|---|---|
| `tb_store` | 12 events pass, 179 scrub operations through the bypass, 218 skipped on a newer tag |
| `tb_store +corrupt=3` | fails on event 3, copy 0, row 57, as it should |
| binner with the bypass removed (not committed) | the current-epoch check fires at the first race |

## Search (`tb_search.sv`)

Both binners and the search core of sector 1 run 48 960-cycle events made by `search_cases.py`. The script reads the table package, draws events with the model's event generator and asks `tsf.engine.run_sector` for the matches. Eight events are mixed (10 to 102 random hits per layer and ten tracks, one of them the dense event 5 that spends the work budget), and 40 are at full occupancy (ten tracks and 102 random hits per layer). The hits are converted as the converter would, and the model cuts its row sets to the copy envelope as the RTL does. Every match token is compared field by field with the model, in order. Every layer-2 hit must end with exactly one `last` token or be covered by the closing token, and `search_done` must pulse once per event. The run is repeated with `match_ready` low in 20% of the cycles up to the forced stop.

The testbench ties `budget_stop` low, so the road search stops here only after `WORK_BUDGET` tokens or at `STOP_CYCLE`. Its stop on `budget_stop` is covered by the top-level testbench.

Two runs must fail, and the target fails if either passes:

* the case file with the road of match 2 flipped in event 2 must fail and name that event;
* a copy of `road_search` whose work register never runs out must trip the check that the match count and the extraction agree on the last token of a hit.

The results below are from a run at commit 04d85ff, whose RTL and testbenches are those of 2934755.

| Run | Result |
|---|---|
| no stalls | 48 events pass, 1,452 matches in the 47 events without a stop, first token at cycle 765 in every event. The dense event sends 160 match tokens and its closing token, `search_done` at 927 |
| 20% stalls | 48 events pass. The dense event stops at the forced stop after 143 matches with its closing token, `search_done` at 948 |
| road of match 2 flipped in event 2 | fails on event 2 match 2, as it should |
| extraction fault | caught by the extraction check |

With stalls, the dense event is cut at the forced stop, because random stalls spend cycles that the budget does not count. The testbench accepts that only when stalls are on. Without stalls it requires at least the model's matches before its budget stop, which are 72 in the dense event. Band clips are counted but not checked, because `clip_count` has no port outside the search core.
