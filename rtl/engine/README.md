# Sector engine, search side

The sector engine takes the converted hits of its three lanes, stores the layer-1 and layer-3 hits as bit patterns, lists the layer-2 hits, and after the input deadline searches one layer-2 hit per cycle against the shared road box. Each match goes to the seed unit as a `match_t` token. The arithmetic, widths, order and budget are those of the data formats note, and this note covers only what the RTL adds to them.

| File | Unit |
|---|---|
| `sector_engine.sv` | sector top, table registers, event acceptance |
| `binner.sv` | layer-1 or layer-3 binner, reset clear, write log, scrub |
| `pattern_store.sv`, `store_ebr.sv` | one layer's copies, two 1K x 18 true dual-port block RAMs each |
| `layer2_list.sv` | layer-2 list, 128 x 68 in two block RAMs |
| `projection.sv` | band base, row sets and window of one layer, 11 multipliers |
| `road_finder.sv` | store reads, residual shift, road match, extraction, token output |
| `search_core.sv` | stores, list and road finder, the unit timed out of context |

## Event sequence

| Cycle | Step |
|---|---|
| 0 | slot start: the epoch steps, the counts clear, the scrub of the previous event starts |
| up to 744 | hits accepted by the binners and the layer-2 list, later ones counted as late |
| 745 | the list is complete and the search issues hit 0 into the projection |
| 748 | the road finder owns the store ports, the binner pipelines having drained |
| 770 | first token at the seed unit, then one per cycle unless the seed unit holds `match_ready` low; tokens wait in a four-entry queue |
| 944 at the latest | the search stops, closes and pulses `search_done` |

An event is accepted only from the first slot start after the reset clear (`ready`), and the clear takes 480 cycles. The 25 cycles from issue to the first token are 1 list read, 7 projection stages, 11 store, shift, match and count stages, 1 extraction stage and 5 token stages.

## Binner and store

Every copy of a layer holds the same words, so the binner reads copy 0 and writes all copies. Its read-modify-write has four stages (read, wait, merge, write). The merge takes the word from the write stage or from the two writes before it when the address matches, because the block RAM read of a word that the other port writes in the same cycle is undefined. In simulation such a read returns the inverted word, so a missing bypass fails the testbench.

The scrub of event e runs in slot e+1, cycles 1 to 743, in the cycles that no hit uses. It replays e's write log (two banks of 256 word addresses by epoch parity) through the same pipeline and zeroes a word only while its tag still equals e's epoch. At most 256 hits and 256 scrub operations share the 743 cycles, so the scrub always ends inside the slot. A scrub that does not end raises the sticky `scrub_overrun`.

The reset clear writes words n and n + 480 of every block RAM in cycle n through both ports.

The store block RAM enables are the road finder's advance register. It is high whenever the road finder is idle, so reads run free outside the search and the enables need no logic.

## Search and extraction

Row sets are intervals of copies, and the projections are monotonic in the edge index, rising when the ratio is at most 1.0. The band base and every bin range are therefore taken at the ends, with no minimum tree.

Each row set is cut to the copies that its bin can ever use, from the generated envelope (`ENVELOPE1`, `ENVELOPE3`), as the model does, and a cut counts as a band clip. The z0 bins are then folded into a mask of compatible (layer-1 copy, layer-3 copy) pairs before the wide logic. For each layer-1 copy the layer-3 windows of its partners are ORed, and a road matches when some copy has its `a` bit and its partner window its `b` bit. This is the formats' OR over bins rewritten, and it makes the wide logic independent of the number of bins.

Matches leave in ascending road index from 16-road groups: the lowest group with matches left, then its lowest road. Each group keeps its lowest road and a flag for a single road left in registers, so the group pick only selects. The match count is summed in the front end, so the extraction knows the last token of a hit a cycle ahead.

The front-end advance enables about 13,000 registers and every store read. It is computed a cycle ahead from the next state and held in 24 copies of one register, each marked `keep` so that synthesis does not merge them, and each copy enables a few hundred registers with no logic in between. A simulation assertion checks it against the advance of the current state. The per-copy windows and the hit data wait in 16-entry LUT RAMs, indexed by the low bits of the hit index, until the token stages read them.

## Tokens

| Token | `match` | `last` | `road` | Other fields |
|---|---|---|---|---|
| match | 1 | on the hit's last match | road index | as the formats note |
| hit without a match | 0 | 1 | 0 | `l2_index`, `l2_word` and the hit's geometry |
| closing | 0 | 1 | number of hits it stands for | `l2_index` of the first unfinished hit, word zero |

Every token costs the seed unit at least one budget unit, so the budget is spent after `WORK_BUDGET` (170) tokens. The road finder then stops and sends one closing token for the layer-2 hits not yet finished. The same stop is forced when the extraction reaches cycle 944 (`min(LATENCY, EVENT_CYCLES - 16)`), so the last tokens and `search_done` always leave before the next slot. With the seed unit taking a token every cycle, the budget is spent by cycle 934, so the stop at 944 does not cut work that the budget allows.

## Decisions not in the formats note

* Layer-2 hits after cycle 744 are dropped as late, like layer-1 and layer-3 hits.
* A layer-1 or layer-3 hit whose row is 240 or more is dropped without a count, because the converter has already counted it as a z-range error.
* `base1` and `base3` in a token are the low 9 bits of the band base. A band whose base is above 255 reads only rows above 239, so it never gives a match.
* A window start below zero, which needs W above 192, reads the missing bins as zero.
* The table registers start from the generated defaults at configuration and keep the host's values through a core reset.

## Known issues

* The late and overflow counts of the binners and the list, the scrub overrun and the band clip count have no port, because the sector's ports are fixed. Only `l2_overflow` reaches the record.
* The search core misses the 160 MHz out-of-context target. Its runs reach 116 to 131 MHz (131.3 MHz in the last run), which is about the 120 MHz core clock but without the third of margin. The run record lists each limit and fix.
* One search core takes about 23,000 logic cells and 13,600 FFs out of context, so four sectors need more than the device's 83,640. The residual shifters (about 3,800 LUTs), the chunk tag checks (1,900), the road array (1,800), the partner windows and the two projections (about 3,400 including carries) are the largest parts.
* The first token leaves 25 cycles after issue. At one budget unit per cycle the 170th token reaches the seed unit at cycle 939, eleven cycles before the record starts at 950.
