# Sector engine, search side

The sector engine takes the converted hits of its three lanes, stores the layer-1 and layer-3 hits as bit patterns, lists the layer-2 hits, and after the input deadline searches one layer-2 hit per cycle against the shared road box. Each match goes to the seed unit as a `match_t` token. The arithmetic, widths, order and budget are those of the data formats note, and this note covers only what the RTL adds to them.

| File | Unit |
|---|---|
| `sector_engine.sv` | sector top, table registers, event acceptance |
| `binner.sv` | layer-1 or layer-3 binner, reset clear, write log, scrub |
| `pattern_store.sv`, `store_ebr.sv` | one layer's copies, two 1K x 18 true dual-port block RAMs each |
| `layer2_list.sv` | layer-2 list, 128 x 68 in two block RAMs |
| `band_projection.sv` | band base, row sets and window of one layer, 11 multipliers |
| `road_search.sv` | store reads, residual shift, road match, extraction, token output |
| `search_core.sv` | stores, list and road search, the unit timed out of context |

## Event sequence

| Cycle | Step |
|---|---|
| 0 | slot start: the epoch steps, the counts clear, the scrub of the previous event starts |
| up to 744 | hits accepted by the binners and the layer-2 list, later ones counted as late |
| 745 | the list is complete and the search issues hit 0 into the projection |
| 748 | the road search owns the store ports, the binner pipelines having drained |
| 765 | first token at the seed unit, then one per cycle unless the seed unit holds `match_ready` low; tokens wait in a four-entry queue |
| 941 at the latest | the search stops, on `budget_stop`, after `WORK_BUDGET` tokens or at `STOP_CYCLE` |
| 947 at the latest | closing token, six cycles after the stop |
| 949 at the latest | `search_done`, two cycles after the last or closing token |

An event is accepted only from the first slot start after the reset clear (`ready`), and the clear takes 480 cycles. The first token leaves 20 cycles after hit 0 is issued, at cycle 765 in every event of the `make tb-engine` run without stalls.

## Binner and store

Every copy of a layer holds the same words, so the binner reads copy 0 and writes all copies. Its read-modify-write has four stages (read, wait, merge, write). The merge takes the word from the write stage or from the two writes before it when the address matches, because the block RAM read of a word that the other port writes in the same cycle is undefined. In simulation such a read returns the inverted word, so a missing bypass fails the testbench.

The scrub of event e runs in slot e+1, cycles 1 to 743, in the cycles that no hit uses. It replays e's write log (two banks of 256 word addresses by epoch parity) through the same pipeline and zeroes a word only while its tag still equals e's epoch. At most 256 hits and 256 scrub operations share the 743 cycles, so the scrub always ends inside the slot. A scrub that does not end raises the sticky `scrub_overrun`.

The reset clear writes words n and n + 480 of every block RAM in cycle n through both ports.

The store block RAM enables are the road search's advance register. It is high whenever the road search is idle, so reads run free outside the search and the enables need no logic.

## Search and extraction

Row sets are intervals of copies, and the projections are monotonic in the edge index, rising when the ratio is at most 1.0. The band base and every bin range are therefore taken at the ends, with no minimum tree.

Each row set is cut to the copies that its bin can ever use, from the generated envelope (`ENVELOPE1`, `ENVELOPE3`), as the model does, and a cut counts as a band clip. The z0 bins are then folded into a mask of compatible (layer-1 copy, layer-3 copy) pairs before the wide logic. Only the 48 pairs inside the envelope are wired. For each layer-1 copy the layer-3 windows of its partners are ORed, and a road matches when some copy has its `a` bit and its partner window its `b` bit. This is the formats' OR over bins rewritten, and it makes the wide logic independent of the number of bins.

Matches leave in ascending road index from 16-road groups: the lowest group with matches left, then its lowest road. The loaded match vector is kept unchanged, and the extraction works on a 16-road copy of the current group with the next group and the rest as one-hot registers. The match counts saturate at three per group and over the hit, which is enough for the extraction to know the last token of a hit a cycle ahead. A simulation assertion checks that the count and the extraction agree on that last token, and `make tb-engine` runs a copy with a faulty work register that must trip it.

The front-end advance enables the wide registers and every store read. It is computed a cycle ahead from the next state and held in 24 copies of one register (`adv_copy`), each marked `keep` so that synthesis does not merge them, and each copy enables one group of registers with no logic in between. A simulation assertion checks it against the advance of the current state.

The hit information (word, bases, starts and row sets cut to the envelope, 137 bits) is held in four block RAMs, indexed by the whole 7-bit hit index, so no entry is overwritten while a token of its hit is still queued. The memory carries `no_rw_check` because a write and a read never address the same hit, and without it Yosys builds a bypass of about 280 flip-flops. The per-copy windows wait in 16-entry LUT RAMs, indexed by the low bits of the hit index, until the token stages read them. The 48 wired copy pairs travel with the hit through the store stages.

## Tokens

| Token | `match` | `last` | `road` | Other fields |
|---|---|---|---|---|
| match | 1 | on the hit's last match | road index | as the formats note |
| hit without a match | 0 | 1 | 0 | `l2_index`, `l2_word` and the hit's geometry |
| closing | 0 | 1 | number of hits it stands for | `l2_index` of the first unfinished hit, word zero |

Every token costs the seed unit at least one budget unit, so the budget is spent after `WORK_BUDGET` (160) tokens at the latest. A match with several copy pairs or seeds costs more, and the seed unit then raises `budget_stop` in the cycle after its last unit. The road search stops on whichever comes first and sends one closing token for the layer-2 hits not yet finished.

The same stop is forced at `STOP_CYCLE` (`LATENCY - 9`, cycle 941). The closing token leaves six cycles after the stop and `search_done` two cycles after it, and the seed unit reports `finished` one cycle later, so a forced stop still finishes by the freeze at 950. With the seed unit taking a token every cycle the budget is spent by cycle 937, so the forced stop does not cut work that the budget allows. A forced stop while budget is left flags the record truncated, as the seed unit note describes.

## Decisions not in the formats note

* Layer-2 hits after cycle 744 are dropped as late, like layer-1 and layer-3 hits.
* A layer-1 or layer-3 hit whose row is 240 or more is dropped without a count, because the converter has already counted it as a z-range error.
* `base1` and `base3` in a token are the low 9 bits of the band base. A band whose base is above 255 reads only rows above 239, so it never gives a match.
* A window start below zero, which needs W above 192, reads the missing bins as zero.
* The table registers start from the generated defaults at configuration and keep the host's values through a core reset.

## Known issues

* The late and overflow counts of the binners and the list, the scrub overrun and the band clip count have no port, because the sector's ports are fixed. Only `l2_overflow` reaches the record.
* The search core out of context, with the road search at commit eef576a, reaches 132.9 MHz on placer seed 1 and 140.1 MHz on seed 2 against a 125 MHz constraint. Hold was not looked at. The road search run record lists each limit and fix.
* At the same commit the road search and its two projections take 14,498 logic cells and 7,761 FFs, and the whole search core 16,541 `TRELLIS_COMB`. The whole image at commit cfe2d87 packed to 86,395 of the device's 83,640 logic cells (103%), and it has not been synthesized again since the later cuts. The layer-1 and layer-3 window LUT RAMs (211 of 260 DPR16X4), the road logic (about 4,060 LUT4) and the shift of 18 copies (about 5,000 LUT4) are the largest parts.
* The four hit information RAMs per sector bring the image to 206 of the 208 EBRs, which leaves no room for the spy, replay and MAC buffers (see the device resources in the sizes and margins note).
* `make tb-engine` ties `budget_stop` low, so the stop on it is exercised only by the top-level testbench.
