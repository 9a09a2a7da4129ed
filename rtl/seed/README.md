# Seed unit

The seed unit is the back end of one sector engine. It keeps the hit lists of the layer-1 and layer-3 rows while the binners work, turns the road search's match tokens into seeds under the work budget, and sends the sector's output record at the fixed latency. The data formats, the budget rule and the record layout are those of the data formats note. This note covers what the unit adds to them.

## Ports

| Port | Direction | Meaning |
|---|---|---|
| `SECTOR` | parameter | sector number, for the record header and the phi of listed hits |
| `match_t` | type parameter | match token, `engine_pkg::search_token_t` |
| `ev` | in | event slot state from the flywheel |
| `list_valid1`, `list_hit1` | in | layer-1 hits accepted into the store, with their keys, any order, at most one a cycle |
| `list_valid3`, `list_hit3` | in | the same for layer 3 |
| `match_valid`, `match`, `match_ready` | in, in, out | match tokens in search order over the `NBANK1` and `NBANK3` band rows; `match_ready` is high for a closing token in any state |
| `search_done` | in | one pulse after the event's last token |
| `budget_stop` | out | high from the budget stop to the next slot start |
| `l2_overflow` | in | layer-2 hits beyond 112, stable from `SEARCH_START` |
| `sector_lost` | in | valid from `SEARCH_START` to the record start |
| `symbol` | out | record symbols, `IDLE_SYMBOL` between records |

## Row lists

A row list holds the four hits of its row with the lowest keys, in key order, whatever order they arrive in. Every hit of a row beyond four counts once as row overflow, whether it is the new hit or a listed one that it pushes out. Each layer has its own lists in five block RAMs, and a list hit reads its row, inserts itself and writes the row back, one hit a cycle.

| Memory | Size | Address | Contents |
|---|---|---|---|
| rank RAM | 256 x 8 | row r | rank of slot s at bits 2s+1:2s |
| bin RAM | 256 x 36 | row r | local bin of slot s at bits 9s+6:9s, one byte lane a slot |
| meta RAM 0 | 256 x 36 | row r | meta lanes of slots 0 and 1: {compact key, stamp, phi[2:0]} |
| meta RAM 1 | 256 x 36 | row r | meta lanes of slots 2 and 3 |
| word RAM | 1,024 x 18 | {r, s} | hit word of slot s: {module, z} |

Keys {index, link} are stored as index * 6 + link. Links run from 0 to 5, so this keeps the key order in 11 bits, and the lane of 18 bits then also holds a 4-bit stamp and the low phi bits. The layer field of a listed hit is fixed and phi[11:3] is its local bin plus the start of the sector window, so a list keeps 28 of the 32 bits of a hit word.

Slots fill in order. When the row is full, the slot of rank 3 is given to the new hit, unless the new key is above all four, in which case the hit is dropped. The rank of a slot is the number of listed keys below its own, so the listed slots whose key is above the new one move up by one. A new slot writes its meta lane, its bin lane and its hit word in the same cycle, and the ranks of the whole row. Each RAM holds one kind of lane, so no write port needs a data multiplexer, and the seed fetch reads the word at {row, slot} and picks only the three low phi bits from the meta word. Because the bins of the other slots are never rewritten, the forwarding described below carries ranks alone. The builder reads the rank and bin RAMs together as one order word with {rank, local bin} of slot s at bits 9s+8:9s.

Two of the five RAMs were added for area. The word RAM replaced the multiplexers of a layout that kept meta and word lanes in the two halves of two RAMs (about 110 logic cells a layer), and the split of the order RAM into rank and bin RAMs took about 105 cells and 77 flip-flops a layer of bin forwarding. Either can be taken back if the image runs short of block RAMs.

An unlisted slot has rank 0 in the rank RAM. That repeats the rank of a listed slot, and the builder takes a slot as listed only when its rank differs from those of all lower slots. The builder only reads rows whose store bit is set, and such a row has at least one listed slot.

A row is written four cycles after its hit arrives, from the register that holds the hit's result. Only the seed fetch reads the word RAM, so the hit word is written a cycle earlier, from the insertion cycle itself. The three hits before it may have written the same row since the RAMs returned it. The newest of their results for the row then takes the place of the ranks and stamps that the RAMs returned, and every slot that one of them wrote is compared with that hit's key instead of the RAM key. The results of the hits two and three ahead are merged into one register a cycle before the insertion, together with the slots that they wrote and their key compares, so the insertion chooses among only three sources: the hit just ahead, the merged register and the RAMs. The stamps and keys of the RAM words are compared with the event's stamp and the new key as the words leave the block RAMs, so the insertion cycle starts from registered compare results.

A slot is listed in this event when its stamp equals the event's stamp, which steps at every slot start, so the lists clear in one cycle. The meta lanes of one row a cycle are rewritten with the current stamp whenever the lists are idle, which is from cycle `LATENCY + 2` to the end of the slot and between slots. That gives 22 cycles in every slot and a whole pass in 11 slots, before a 4-bit stamp comes round after 16. The pass does not depend on the number of list hits. After a core reset the first pass writes every row, which takes 240 cycles. Simulation assertions check every slot that the writer treats as listed against a reference of the slots written in the event, with their keys, and check that no row goes 16 slot starts without a refresh.

## Seed building

Tokens are taken into a token stage, and a pair generator issues one (layer-1 band row, layer-3 band row) pair per cycle in the order of the data formats note. The row-set bits of a token outside the generated row envelope (`ENVELOPE1`, `ENVELOPE3`) are ignored. The engine cuts every row set to the envelope, so no token carries such a bit, and synthesis drops the logic of every other (z0 bin, band row) pair. Each pair reads the order words of both rows, finds the listed slots at the pair's bins, and goes into a queue of eight as a mask of list positions with the slot of each. The emit stage takes one unit of the budget per cycle: a seed, a token without a match, or a pair without a seed. A pair without a seed can only come from a full row, and it is charged like any other pair.

The budget stop and the 64-seed limit follow the data formats note. The stop clears the token stage, the pair generator, the fetch stages and the queue in one cycle. `l2_unsearched` is the number of layer-2 hits taken at the port, or stood for by a closing token, less those whose last item has left the emit stage before the stop, so nothing has to drain. From the stop cycle on, the unit keeps `match_ready` high and counts the tokens that still come. It also raises `budget_stop` in the next cycle, so the road search can end its own search at once.

The road search stops after `WORK_BUDGET` tokens, at `budget_stop` or at its forced stop cycle, and then sends one closing token: no match, `last` set, and the number of layer-2 hits not yet finished in the `road` field. A token without a match and with a non-zero `road` field is taken as closing. It is taken at the port in the cycle it arrives, its count is added to `l2_unsearched`, and the record is flagged truncated. Tokens ahead of it in the unit are still worked on up to the freeze, because they belong to earlier layer-2 hits.

Each token taken gets an entry in a token table of 16, which holds its road, its layer-2 word and its two bins until its seeds are written to the store. Only the entry's tag goes on with the pairs, through the queue and the store pipeline, which saves about 450 flip-flops. At most 14 entries are in use at once: the token and pair stages, eight items between the generator and the emit stage (`pending` stops the generator at eight), the item in the emit stage and the three seeds behind it. An entry therefore comes round again only after its token has left the unit. A simulation assertion checks every table write against the tags held in every stage and in the queue, and it fires when the table is cut to four or to eight entries.

A seed reads the hit fields of its two slots one cycle after it leaves the emit stage and is written to the seed store two cycles later, with the fields of its token read from the table by tag.

## Seed store

The search now starts as soon as the binners have drained, so the next event can build seeds from early in its slot while the record of this one is sent, up to cycle 1,592 for 64 seeds. The seed store therefore has two halves of 64 seeds, chosen by the slot parity, and its own read port for the record. It is three block RAMs of 512 x 36, of which 128 words of 106 bits are used. A seed is written in one cycle, because the emit stage can give a seed in every cycle and a slower store would hold back the budget count that the timing note assumes. The stored seed drops the three layer fields, which the record puts back.

| Memory | EBRs |
|---|---|
| row lists, five a layer | 10 |
| seed store | 3 |
| total | 13 |

## Record

The record builder starts two cycles before `LATENCY` and its first symbol is on `symbol` at `ev.cycle == LATENCY`. Header steps 0 to 7 fall on cycles `LATENCY - 2` to `LATENCY + 5` (934 to 941).

| Header step | Cycle | Action |
|---|---|---|
| 0 | 934 | event number, empty and link lost flags taken |
| 2 | 936 | builder frozen, so its last unit is spent in this cycle |
| 3 | 937 | seed count, flags and counters taken |
| 5 | 939 | last seed written to the store |

A seed goes from the store's read register into a shift register of five symbols in two halves, the first at the step before its first symbol and the second at its step 4. The address of the next seed is set at step 8 of the current one, so the read register holds the current seed for both loads. The CRC starts with the low four bits of the third header symbol, whose high eight bits are fixed by the sync word. The CRC register is preset at the record start to the value that those eight bits take to 0xFFFFFFFF, so the whole symbol is folded in like any other. It ends with the high four bits of the sixth trailer symbol.

| Case | Flags | Seeds and counters |
|---|---|---|
| searched event | truncated, replay, resync | as built |
| `ev.no_mark` | empty, missing mark, replay, resync | none, counters zero |
| `sector_lost` | empty, link lost, replay, resync | none, counters zero |

A search that has not finished at the freeze is flagged truncated. Its seeds and counters are those reached by then, and the layer-2 hits whose last item has not left the emit stage are counted in `l2_unsearched`.

## Rules for the engine

* List hits come at most one a cycle per layer, for rows 0 to 239.
* All list hits of an event must come before its first token, and the first token at least two cycles after the last list hit, because list writes and seed fetches share the list RAM ports. A simulation assertion checks the order.
* Row sets must lie inside the generated row envelope.
* Budget units are spent up to cycle `LATENCY`. Tokens, the closing token included, are counted two cycles after they are taken, so the last one that the record counts comes at cycle `LATENCY - 1`. The unit clears its state at `ev.start`.
* No list hit or token may come in the 240 cycles after a core reset, while the lists are swept.
* The road search must stop when `budget_stop` is high. A match costs at least one unit, so the unit can spend its budget many tokens before the road search reaches `WORK_BUDGET` tokens.

## Timing limits

The first unit is spent nine cycles after the first token. From then on the emit stage spends one unit in every cycle in which it holds an item. Every item costs at least one unit, and the pair generator issues at most one item per cycle, so the generator never falls behind the emit stage. The emit stage only waits for tokens that have not come yet. In the testbench run with the first token at cycle 618 and no idle cycles, which is the latest search start of a full-occupancy event in the timing note, every event that spends the whole budget spends its 160th unit at cycle 786 and has finished by cycle 797, 139 cycles before the freeze at 936.

A forced stop of the road search while the unit still has budget left is taken as a truncation. The closing token can come while the builder still holds tokens, and a single item can cost 16 units, so the builder can still be at work when it is frozen at cycle 936. The model has no such stop, and the record is then a cut of the model's record at the last unit spent. A simulation assertion fires when the freeze comes with the builder not finished and no closing token taken before it, because a token taken at the freeze or later would not be counted in the record.
