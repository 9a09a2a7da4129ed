# Seed unit

The seed unit is the back end of one sector engine. It keeps the hit lists of the layer-1 and layer-3 rows while the binner works, turns the road search's match tokens into seeds under the work budget, and sends the sector's output record at the fixed latency. The data formats, the budget rule and the record layout are those of the data formats note. This note covers what the unit adds to them.

## Ports

| Port | Direction | Meaning |
|---|---|---|
| `ev` | in | event slot state from the flywheel |
| `list_valid1`, `list_hit1` | in | accepted layer-1 hits in arrival order, at most one per cycle |
| `list_valid3`, `list_hit3` | in | the same for layer 3 |
| `match_valid`, `match`, `match_ready` | in, in, out | match tokens, in search order; `match_ready` is high for a closing token in any state |
| `search_done` | in | one pulse after the event's last token |
| `budget_stop` | out | high from the budget stop to the next slot start |
| `l2_overflow` | in | layer-2 hits beyond 112, stable from `SEARCH_START` |
| `sector_lost` | in | valid from `SEARCH_START` to the record start |
| `symbol` | out | record symbols, `IDLE_SYMBOL` between records |

## Memories

The unit uses six EBRs and no other block RAM.

| Memory | Size | Words | Contents |
|---|---|---|---|
| lane RAM, per layer | 512 x 36 | 0 to 239 | four lanes of 9 bits per row, each {0, valid, local bin} |
| | | 256 to 319 | seed store: layer-2 word (layer 1), road bits 7:0 (layer 3) |
| word RAM, per layer | 1024 x 36 | row*4 + lane | listed hit word |
| | | 960 to 1023 | seed store: {z0 bin, layer-1 word} and {road bits 11:8, layer-3 word} |
| row state, per layer | 256 x 4 LUT RAM | row | {stamp, count} |

A row is empty in this event when its one-bit stamp differs from the event's stamp. The stamp flips at every slot start, so the lists clear in one cycle. Every cycle without a list hit rewrites one row whose stamp is old. The flywheel starts slots at least 960 cycles apart, and at most 256 of those cycles carry a list hit, so every row is refreshed between two slot starts and the stamp of an event two slots back is never seen. A simulation assertion in `seed_lists` checks that a full refresh pass lies between any two slot starts after the reset sweep. When a hit is listed in lane n, lanes n+1 to 3 are written with their valid bit clear in the same write. A row that was written in this event therefore never shows lanes of an older event. The builder only reads rows whose pattern-store bit is set, and those rows were all written in this event.

## Seed building

Tokens are taken into a token stage, and a pair generator issues one (layer-1 copy, layer-3 copy) pair per cycle in the order of the data formats note. Each pair reads both lane words, compares the four lanes with the pair's bins and goes into a queue of eight. The emit stage takes one unit of the budget per cycle: a seed, a token without a match, or a pair without a seed. A pair without a seed can only come from a full row, and it is charged like any other pair.

The budget stop and the 64-seed limit follow the data formats note. The stop clears the token stage, the pair generator, the read stages and the queue in one cycle. `l2_unsearched` is the number of layer-2 hits taken at the port, or stood for by a closing token, less those whose last item has left the emit stage before the stop, so nothing has to drain. From the stop cycle on, the unit keeps `match_ready` high and counts the tokens that still come. It also raises `budget_stop` in the next cycle, so the road search can end its own search at once instead of running on to its token limit.

The road search stops after `WORK_BUDGET` tokens, at `budget_stop`, or at its forced stop cycle (941), and then sends one closing token: no match, `last` set, and the number of layer-2 hits not yet finished in the `road` field. A token without a match and with a non-zero `road` field is taken as closing. It is taken at the port in the cycle it arrives, its count is added to `l2_unsearched`, and the record is flagged truncated. Tokens ahead of it in the unit are still finished, because they belong to earlier layer-2 hits.

Seed words are read from the word RAMs and written to the seed store three cycles after their seed leaves the emit stage.

## Record

The record builder starts two cycles before `LATENCY` and its first symbol is on `symbol` at `ev.cycle == LATENCY`. Header steps 0 to 7 fall on cycles `LATENCY - 2` to `LATENCY + 5`.

| Header step | Cycle | Action |
|---|---|---|
| 0 | 948 | event number, empty and link lost flags taken |
| 2 | 950 | builder frozen, so its last unit is spent in this cycle |
| 3 | 951 | seed count, flags and counters taken |
| 6 | 954 | store read ports taken from the builder, seed 0 addressed |

The last seed reaches the store at step 5. Symbols are picked straight from the RAM read registers, and the address of the next seed is set at step 8 of the current one. The CRC starts with the low four bits of the third header symbol and ends with the high four bits of the sixth trailer symbol, because the words after the header sync word do not start on a symbol boundary.

| Case | Flags | Seeds and counters |
|---|---|---|
| searched event | truncated, replay, resync | as built |
| `ev.no_mark` | empty, missing mark, replay, resync | none, counters zero |
| `sector_lost` | empty, link lost, replay, resync | none, counters zero |

A search that has not finished at the freeze is flagged truncated. Its seeds and counters are those reached by then.

## Rules for the engine

* All list hits of an event must arrive before its first match token, because the seed store shares the RAM write ports with the lists.
* Budget units are spent up to cycle `LATENCY` (950). Tokens, the closing token included, are counted until cycle `LATENCY + 1` (951). The unit clears its state at `ev.start`.
* No list hit or token may come in the 256 cycles after a core reset, while the row states are swept.
* The road search must stop when `budget_stop` is high. A match costs at least one unit, so the unit can spend its budget many tokens before the road search reaches `WORK_BUDGET` tokens.

## Timing limits

The first emit cycle comes seven cycles after the first token. From then on the emit stage spends one unit in every cycle in which it holds an item. Every item costs at least one unit, and the pair generator issues at most one item per cycle, so the generator never falls behind the emit stage. The emit stage only waits for tokens that have not come yet.

From the engine's first token at cycle 771 the emit stage has cycles 778 to 950, which is 173 cycles for the 160 units of the budget. The 13 spare cycles cover gaps in the token stream. The road search sends one token per cycle while `match_ready` is high, so the engine does not use them. In the engine testbench its first token comes at cycle 765, so 771 is a late bound. In the testbench run with this timing every event stopped by the budget spends its 160th unit at cycle 937.

The road search sends its closing token six cycles after it decides to stop and `search_done` two cycles later, and `finished` follows one cycle after that. A stop decided at cycle 941 is therefore the latest that finishes before the freeze at 950. With the last unit at cycle 937, `budget_stop` is high at 938 and the search is finished at 947.

Before commit 2934755 the road search did not take `budget_stop` and its forced stop was at cycle 944, so a search cut there finished at 953, after the freeze. In the `dense_budget` case of the top-level testbench, sector 2 of the slot that failed spent its budget at cycle 933 after 137 tokens, and the road search sent about ten more tokens before its forced stop. At 2934755 the case passes.

A forced stop of the road search while the unit still has budget left is taken as a truncation. The model has no such stop, so that record would differ from the model.
