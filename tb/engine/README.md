# Engine testbench

`make tb-engine` builds `tb_engine.sv` around `engine_core` of sector 1 with Verilator and runs it on the events that `engine_cases.py` writes. The script places its hits directly in rows and bins, so it needs only the model's arithmetic (`tsf.arith`) and the generated tables, and it computes the expected tokens with the band, window and road rules of the data formats note over the nine and eleven band rows, row sets cut to the row envelope.

The testbench drives six links per layer, the layer-2 hits in list order, `section_done` and `l2_done`. Each link holds its candidate until `bin_ready` takes it, and marks it `late` when its cycle is after `SECTION_DEADLINE`. It checks:

* every token, field by field and in order, against the expected ones, and every closing token against the hits whose last token was taken;
* every word of the slot's page in every bank, and every word of the next page, when the search takes the stores, against the bits of the hits accepted in the event;
* one `search_done` per event, no later than four cycles after `STOP_CYCLE`;
* the late and layer-2 overflow counts;
* that no port takes a transfer in reset, and that a slot with a reset in it gives no token.

A run passes only when the testbench ends with `PASS` and no assertion of the RTL fired.

| Event | Contents |
|---|---|
| 0 to 2 | 10, 40 and 102 random hits per layer and ten tracks, with bursts of twelve hits into one store word on all six links |
| 3 to 6 | the same 40 words written again in consecutive events in cycles 2 to 40, while the binner scrubs the next page |
| 7 | layer-2 modules at 362 and 384 mm, with tracks in the first and last band row of each end |
| 8 | 336 layer-1 hits in a burst on six links (2.25 a cycle), and twelve hits after `SECTION_DEADLINE` |
| 9 | dense event, `budget_stop` raised after 60 tokens |
| 10 | twenty layer-2 hits listed after cycle 880, cut by the forced stop |
| 11 | core reset at cycle 300, with the links still offering hits after it |
| 12 to 17 | full occupancy (102 random hits per layer and ten tracks), every other event with `match_ready` low in 20% of the cycles |

Each run below must fail, and the target fails if one passes:

| Run | Fault |
|---|---|
| `tb-engine-corrupt` | the third match token of event 2 with its road flipped; the run must name event 2 |
| `tb-engine-fault-bypass` | the binner without the bypass from its write stage |
| `tb-engine-fault-scrub` | the scrub on the running page instead of the next one |
| `tb-engine-fault-pair` | the layer-3 banks reading their first chunk pair in both cycles |

Results at commit 2b2e031:

| Run | Result |
|---|---|
| `tb-engine-run` | 18 events pass, 1,229 tokens, two closing tokens (events 9 and 10), layer-1 FIFO backlog up to 172 entries, first token 26 cycles after its hit is issued, `search_done` at cycle 930 after the forced stop; thirteen hits with three or more tokens |
| `tb-engine-corrupt` | fails on event 2 |
| `tb-engine-fault-bypass` | caught, 46 errors |
| `tb-engine-fault-scrub` | caught, 895 errors |
| `tb-engine-fault-pair` | caught, 755 errors |

The seed unit is not in this testbench. Its stand-in keeps `match_ready` high for a closing token and stops taking match tokens once a budget stop is due, as the seed unit does. The budget is counted in tokens here, so the seed unit's own budget arithmetic is covered only by the seed and top-level testbenches.
