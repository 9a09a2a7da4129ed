# Sector engine

The sector engine bins its sector's layer-1 and layer-3 hits into two row-banked pattern stores, lists its layer-2 hits in merge order, and searches each layer-2 hit in two cycles against the shared road box. Every layer-2 hit gives one or more search tokens to the seed unit, which builds the seeds and sends the record. The arithmetic, the widths and the order are those of the "Data formats and arithmetic" note, and the event timing is that of the "Event timing and the mark flywheel" note. This note covers what the RTL adds to them.

| File | Unit |
|---|---|
| `sector_engine.sv` | sector top: table registers, `engine_core` and the seed unit |
| `engine_core.sv` | everything but the seed unit |
| `binner_fifo.sv` | block RAM FIFO in front of a binner, two banks of three links each |
| `binner.sv` | read-modify-write into the row banks, page scrub, reset clear, row-list hits |
| `row_split.sv` | row into bank and index in the bank, by two small tables and an add, a cycle later |
| `pattern_store.sv`, `store_ebr.sv` | one layer's row banks, one 1K x 18 true dual-port block RAM each |
| `layer2_list.sv` | layer-2 list, 128 x 68 in two block RAMs |
| `band_projection.sv` | band rows of one layer-2 hit, both layers on 11 shared multipliers |
| `band_layer.sv` | row sets, bank rows and chunk addresses of one layer |
| `road_search.sv` | search control, store reads, shared residual shift, window stage |
| `road_array.sv` | road array, split over the two cycles of a hit |
| `match_extract.sv` | extraction of up to two tokens a pass, road box ROM, token build and token queue |

## Ports

| Port | Direction | Meaning |
|---|---|---|
| `bin_valid1`, `bin_hit1[6]`, `bin_ready1` | in, in, out | layer-1 candidate of each link; a candidate not taken is held |
| `bin_valid3`, `bin_hit3[6]`, `bin_ready3` | in, in, out | the same for layer 3 |
| `l2_valid`, `l2_hit`, `l2_ready` | in, in, out | layer-2 hits of the sector in merge order |
| `section_done` | in | every link has passed its on-time layer-1/3 hits to the binner FIFOs in this slot |
| `l2_done` | in | every link has delivered its frame or is lost in this slot |
| `sector_lost` | in | to the seed unit |
| `tbl_we`, `tbl_addr`, `tbl_data` | in | half-widths, margins and road enables at the formats note's addresses |
| `ready` | out | the reset clear has ended |
| `status` | out | counts of the event (`engine_status_t`), cleared at the slot start |
| `symbol` | out | record symbols from the seed unit |

The `bin_ready` outputs depend on `bin_valid` in the same cycle. They are low in reset and high for every valid candidate before the first slot after the clear, where the hit is dropped. A candidate with `late` set, and from `SEARCH_START` on every candidate, is taken at once, dropped and counted as late. Otherwise they are high for at most one link of links 0 to 2 and one of links 3 to 5, the first valid one from a start link that turns every cycle. When that one is late, no other candidate of its three links is taken in that cycle. `l2_ready` is low in reset and in the slot start cycle.

| `status` field | Meaning |
|---|---|
| `late1`, `late3` | layer-1 and layer-3 hits offered with `late` set or from `SEARCH_START` on, saturating at 255 |
| `l2_overflow` | layer-2 hits beyond `MAX_L2`, also sent to the seed unit |
| `band_clip` | layer-2 hits whose band needs more rows than the banks or leaves the row envelope |
| `scrub_late` | sticky until reset: a slot started before the previous one had scrubbed its next page |

## Search token

The token to the seed unit is `engine_pkg::search_token_t`, which the seed unit takes through its `match_t` type parameter. Its fields are those of the formats note's match, with the rows of the row banks in place of the copies: `rows1` and `rows3` have `NBANK1` and `NBANK3` bits, and `rowset1` and `rowset3` hold bin `k` at `[k*NBANK +: NBANK]`, all in band-row order (band row `i` is row `base + i`). The row sets are cut to the generated row envelope (`ENVELOPE1`, `ENVELOPE3`), as in the model.

| Token | `match` | `last` | `road` | Other fields |
|---|---|---|---|---|
| match | 1 | on the hit's last match | road index | as the formats note |
| hit without a match | 0 | 1 | 0 | `l2_index`, `l2_word` and the hit's geometry, the rest zero |
| closing | 0 | 1 | number of hits it stands for | `l2_index` of the first hit not finished, the rest zero |

## Binner FIFO and binner

A FIFO entry is the whole `bin_hit_t` (60 bits), so each of the two FIFO banks is two EBRs wide, four EBRs a binner. Bank 0 takes one candidate a cycle from links 0 to 2 and bank 1 from links 3 to 5, so a write needs a three-way select and the FIFO takes two hits a cycle when both halves of the links have one. One entry a cycle is read, from the banks in turn when both hold entries. The binner results do not depend on the order of the hits, so the banks keep no order between them. Each bank holds `BINNER_FIFO_DEPTH / 2` (128) entries. At two hits a cycle against the 2.25 a cycle of six busy links, a burst waits partly in the links' own hit FIFOs. The testbench's burst of 336 hits on six links fills the FIFO to 172 entries.

A hit goes to the bank `row mod N` at address `{page, row div N, chunk}`, which the row split gives a cycle after the hit leaves the FIFO. The binner reads the word on port A of every bank at that address. The block RAM outputs leave time for one LUT before a register, so the banks are selected in pairs there and a pair that does not hold the hit's bank, or whose word is replaced by a bypass, is registered as zero. The merge ORs the pair words, the bypass word and the hit's bit, and the word is written through port B of the hit's bank three cycles after the read. The bypass takes the word from the write stage or from the two writes before it when bank and address match, because the block RAM read of a word that the other port writes in the same cycle is undefined. The address compares are made when the hit is in s0, against the three operations ahead of it, so that the pair selects and the bypass selects leave registers. In simulation such a read returns the inverted word, so a missing bypass fails the testbench.

The page steps at every slot start. The binner scrubs the next slot's page, all 256 words of it in every bank, in the cycles in which it writes no bank, so the scrub never costs a binner cycle and never meets a word of the running page. That page was last written three slots before. A slot that starts before the scrub has ended sets `scrub_late`. The search waits for the scrub, which ends by cycle 256 plus the number of hits that the binner wrote before it, inside every search start that the timing note derives.

After a core reset both ports write zero to words `n` and `n + 512` of every bank in cycle `n`, 512 cycles, and the engine takes hits from the first slot start after that.

Each hit that the binner takes is passed to the seed unit as a `list_hit_t` with its key, one a layer a cycle, in the cycle after it leaves the FIFO.

## Search pipeline

The search starts when `section_done` is high or `SEARCH_START` has come, both FIFOs and binners are empty and both scrubs have ended. It then takes the layer-2 hits in list order as they reach the list, one every two cycles. Every stage of the search front end works on a hit in two cycles, phase 0 and phase 1, and the shared units serve layer 1 in one phase and layer 3 in the other.

| Stage | Phase 1 | Phase 0 |
|---|---|---|
| issue | | list entry into the issue register |
| projection (six stages) | layer 1 | layer 3 |
| band stages (three, per layer) | layer 1 loads | layer 3 loads |
| store reads | layer 1 chunks c0 + 2, c0 + 3; layer 3 chunks c0, c0 + 1 | layer 1 chunks c0, c0 + 1; layer 3 chunks c0 + 2, c0 + 3 |
| residual shift, eleven shifters | layer 1 | layer 3, windows and bank pairs into the window stage |
| road array | partner windows of layer-1 banks 0 to 4 | roads of banks 0 to 4, partner windows of banks 5 to 8 |
| road array, second step | roads of banks 5 to 8, ORed into the match vector | |
| extraction | second cycle of a pass: group roads, tokens and next state, first road box read | first cycle of a pass: group picks, second road box read |
| row bits | row bits of the first token; token build and queue write, first token | row bits of the second token; token build, second token |

The projection computes the edge projections of one layer in each cycle on the same 11 multipliers, with the ratio, half-width and margin of that layer. The band stage of a layer splits the band base into its bank rotation and bank row (the base is lifted by two whole banks so that the split sees no negative row), turns the row sets into bank order, and addresses every bank of the layer at the same chunks with its own band row. A bank whose band row is outside 0 to 239, and a chunk outside the row, read as zero. Each bank's four chunks are shifted to the 49-bit window once, and only the row sets are rotated into bank order, never the data.

The road array folds the z0 bins into a mask of (layer-1 bank, layer-3 bank) pairs that share a bin. For each layer-1 bank the layer-3 windows of its partners are ORed, and a road matches when some layer-1 bank has its `a` bit and the partner window its `b` bit, which is the formats note's OR over bins rewritten over bank pairs. The two cycles of a hit each take half of the layer-1 banks. The pair masks reach the array already picked for the half that it works on, and the first half of the layer-1 windows is read straight from the shifters' register and held in the array, so the window stage keeps only the second half.

The pipeline carries the hit's list index, not its layer-2 word. The word waits in a 16-entry LUT RAM, written at the issue at the index's low four bits and read into the extraction's input stage nine advancing passes later, so an entry is written again only after it has been read.

## Extraction

The extraction works in passes of two cycles. In the first cycle the lowest two groups of 16 roads with a match left are picked. In the second cycle the roads of those two groups are read from the held match vector, and their counts and lowest and second-lowest roads give up to two tokens in ascending road index and the start of the next pass. A hit without a match gives one token. The road box ROM takes the first token's road into its address register at the end of the pass and the second token's road a cycle later. One selection then reads the row bits of the first token from a second copy of the hit's windows, which waits one pass longer than the first, and those of the second token in the cycle after, before that copy moves on. The two tokens are built and written into a 16-entry token queue in the next two cycles. A pass writes its tokens only when the queue is sure to take them, and otherwise keeps the hit for the next pass.

A later pass starts after the last token of the pass before. We keep the hit's match vector as it came, and only the first group read in a pass can still hold roads already sent, so only that group is masked at the roads after the last token. The group flags come from the ORs of the input vector in a hit's first pass and from the pass position in every later pass: every group after the last token's group has a match by construction, and one register (`last_more`) tells whether the last token's group has a match after the token. The picks count the flags below each group in blocks of four, and the counts and roads inside a group are built from its nibbles, so no carry chain sits in either cycle of the pass.

The front end moves on exactly when the next pass will take a new hit, so it stops for whole passes while a hit with more than two tokens or a full queue holds the extraction. This advance is computed in the second cycle of a pass. The advance, the phase and the two strobes of an advancing pass (its phase 0 and its phase 1) are each held in register copies, and every group of clock enables or phase selects is driven straight from its own copy. The stores, the list and every front-end register, the block RAM read enables included, stop together, so a stop of two cycles leaves every stage as if those cycles had not been.

| Cycle | Step |
|---|---|
| s | `start_ok` registered: `section_done` (or `SEARCH_START`), FIFOs and binners empty, scrubs ended |
| s + 2 | first hit in the issue register |
| s + 28 | its first token at the seed unit, without stalls |

In the testbench the first hit is issued three cycles after `section_done` rises when the binners have drained, and every later hit's first token follows its issue by the same 26 cycles unless the extraction holds the front end.

A hit with `k` tokens takes `2 * ceil(k / 2)` cycles of the extraction, the same as the timing note's `2 + (k - 2)` for an even `k` and one cycle more for an odd `k` of three or more.

## Stop and closing token

The search ends normally when `l2_done` is high and the last token of every listed hit has been taken. It stops early in the first cycle in which the seed unit raises `budget_stop`, the seed unit takes the `WORK_BUDGET`-th token, or the slot reaches `STOP_CYCLE`. The next cycle drops every hit and token in flight, holds `match_valid` low and loads the closing token into the output register. The closing token names the first hit whose last token was not taken and the number of listed hits from it on, and it waits for `l2_done` so that its count covers every listed hit. `search_done` pulses in the cycle after the closing token is taken, or after the normal end.

`STOP_CYCLE` is derived from `LATENCY` and this sequence:

| Step | Cycle |
|---|---|
| forced stop | `STOP_CYCLE` |
| flush, closing token into the output register | `STOP_CYCLE + 1` |
| closing token at the seed unit and taken (`CLOSING_DELAY` 2) | `STOP_CYCLE + 2` |
| `search_done` (`DONE_DELAY` 1) | `STOP_CYCLE + 3` |
| seed unit finished (`SEED_FINISH` 1) | `STOP_CYCLE + 4` |
| spare (`STOP_MARGIN` 5) | |
| record freeze | `LATENCY` |

So `STOP_CYCLE = LATENCY - 9`, cycle 927 at `L = 936`. In the testbench a forced stop gives `search_done` at cycle 930. The sequence assumes that the seed unit takes a closing token in the cycle it arrives, which it does in any state.

## Decisions not in the formats note

* Layer-1/3 hits before the first slot after the reset clear are taken and dropped without a count, so no link waits on them.
* A layer-1 or layer-3 hit whose row is 240 or more is dropped without a count, because the converter has already counted it as a z-range error.
* The layer-2 list takes hits until the slot ends and keeps the first `MAX_L2`. Hits after `INPUT_DEADLINE` are the link side's to drop.
* `base1` and `base3` in a token are the low 9 bits of the band base.
* The table registers start from the generated defaults at configuration and keep the host's values through a core reset.

## Known issues

* Out of context, one sector with its seed unit reaches 94.4 MHz on placer seed 1 at commit 857b14d, against the 160 MHz target and the 120 MHz core clock. Seed 2 was stopped with wires still overused. At 2b2e031 the two seeds reached 85.4 and 85.9 MHz (engine run record). The worst path of seed 1 runs from the road array's match register through a hit's first-pass group flags into the group picks.
* The engine takes about 15,200 logic cells a sector out of context (17,269 with its seed unit at 37929cf), about twice the plan's share, and the whole image packs at 114% of the device's logic cells at f9d47e7 ("Device resources" in the sizes and margins note).
* A hit with exactly three tokens (or any odd number above two) takes one cycle more than the timing note's search-end count assumes. In the note's worst event, with the whole work budget spent on hits of three tokens, that adds up to 48 cycles, which the forced stop then cuts. No full-occupancy event of the testbench comes near it.
* A token leaves 26 cycles after its hit is issued, against the 20 that the timing note assumes. The note's margin covers a pipeline of up to 38 cycles.
* The FIFO takes two candidates a cycle, one from each half of the links, not the six that the timing note's backlog figure assumes, so the largest backlog waits partly in the link side's hit FIFOs, and links of one half alone fill it at one hit a cycle.
