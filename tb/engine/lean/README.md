# Search testbench for road_search

This is the engine search testbench run against `road_search` instead of `road_finder`. `tb_search.sv` and `search_cases.py` are copies of the engine's own, with three changes:

* the testbench reads the forced stop cycle from `u_road_search`;
* the case script hands the generated copy envelopes to the model, so the model cuts row sets as the RTL does;
* `--full N` appends N full-occupancy events (ten tracks and 102 random hits per layer) after the eight mixed ones.

`run.sh` builds a copy of `search_core.sv` in the build folder with `road_finder` replaced by `road_search`, so no shared file changes. It then runs the 48 events (8 mixed, 40 at full occupancy) without and with 20% output stalls. Every match token is compared field by field with `tsf.engine.run_sector`, in order, and every layer-2 hit must end with one `last` token or be covered by the closing token.

Two runs must fail, and the script fails if either passes:

* the case file with the road of match 2 flipped in event 2 must fail and name that event;
* a mutant of `road_search` whose working group never runs out must trip the check that the match count and the extraction agree on the last token of a hit.

## Results

| Run | Result |
|---|---|
| no stalls | 48 events pass; the dense event stops after 160 tokens with its closing token, first token at cycle 765, `search_done` at 927 |
| 20% stalls | 48 events pass; the dense event is cut at the forced stop after 146 matches, `search_done` at 952 |
| road of match 2 flipped in event 2 | fails on event 2 match 2 |
| extraction mutant | caught by the extraction check |

As in the engine testbench, the dense event with stalls stops before the model's budget stop, because random stalls spend cycles that the budget does not count. The testbench accepts that only when stalls are on.

The closing-token case, the count checks and the stall rules are those of the engine testbench. Band clips are counted but not checked, because `clip_count` has no port outside the search core.
