# Seed unit testbench

The testbench drives one `seed_unit` with list hits and match tokens and compares every record symbol with the record that the model builds for the same event. The stimulus comes from the model as well. `seed_cases.py` runs the sector model twice per event: once with the work budget, for the expected record, and once without it, for the tokens of every layer-2 hit, because the road search sends them all unless it is stopped. The list hits are the hits that the model's binners accept, with their keys. The model keeps the four lowest keys of a row in any arrival order, and the vector file gives the unit the list hits of each layer in a shuffled order, except where a case fixes the order. The generator also stops when a token has a row-set bit outside the generated row envelope, which the unit ignores.

```
make tb-seed
make tb-seed-mutant
```

## Cases

| Case | What it shows |
|---|---|
| `single_track` | one seed from the nominal track |
| `decoy_row_118`, `decoy_row_125` | a layer-1 hit in the same bin in another band row gives no seed |
| `two_in_one_row` | two listed hits in one row and bin give two seeds in key order |
| `same_bin_reversed` | three layer-1 and two layer-3 hits in one row and bin, given in falling key order, give six seeds in key order |
| `seeds_over` | the 65th seed is counted and not sent |
| `budget_two_seeds` | the budget stops between layer-2 hits, 32 hits left |
| `budget_inside_hit` | the budget stops inside a layer-2 hit, 59 hits left |
| `no_match_units` | 112 tokens without a match cost one unit each |
| `fifth_in_row` | the hit with the fifth key of a row sets its bit, is not listed and is counted |
| `lowest_four_listed` | the hit with the lowest key stays listed when four others come |
| `reversed_row` | four hits of a row in falling key order, then one below them all, which pushes out the highest |
| `row_churn`, `row_churn_late` | twelve hits in one row; the track's hit is listed with the third lowest key and not with the fifth |
| `sixteen_per_pair` | 16 seeds per pair keep the emit stage busy while the item queue fills, 160 units without a stop, a 64-seed record |
| `sixteen_per_pair_next` | the same with other hit words, right after it: its seeds are written in the first hundred cycles of its slot while the record before it is still being sent |
| `many_roads` | several roads of one layer-2 hit, in road order |
| `link_lost`, `no_mark` | flagged empty records |
| `replay_resync` | replay and resync flags are passed on |
| `empty_event` | a searched event without hits |
| `every_row`, `after_every_row` | 752 list hits on layer 1, three to six in every row, then one track in rows that held them |
| `forced_stop_queue` | 20 layer-2 hits at 16 seeds a pair with the first token at cycle 880, so the forced stop comes with the item queue full and budget left, and the record is cut at the freeze |
| `dense_budget_1000`, `dense_budget_1001` | sector 2 of the two events of the top-level case `dense_budget`, moved down by two sectors and fed to the sector-0 unit, both stopped by the budget |
| `random_*` | 40 events of ten tracks and 10 to 102 random hits per layer, default geometry, keys from the model's frames |

The generator stops with an error when a case does not show what its name says, for example when `seeds_over` has no extra seed.

Each event takes one 960-cycle slot. List hits come from cycle 2 in the order of the vector file or reversed (`+reverse`), with random gaps only while the remaining hits, and eight cycles more, still fit before cycle 827 (`STOP_CYCLE - 100`). The search starts four cycles after the last list hit, at `+token_start` or at the event's own first token cycle from the vector file, whichever is latest. The driver may leave a token cycle idle only while token n can still come by the first token's cycle plus the idle allowance (`+idle`, 19 by default) plus n. Like the road search, the driver stops after `WORK_BUDGET` tokens, at the engine's forced stop cycle or in the first cycle of the unit's `budget_stop`, and then sends a closing token with the number of layer-2 hits not yet finished. After a stop the driver still sends tokens for six cycles, and the closing token follows, with `search_done` two cycles after it. These delays are longer than those of the engine package, so the runs finish later than the engine would. A run fails on a wrong record and on any failed assertion, among them the reference checks of the row lists, "search not finished at the record freeze" and "list hit after the first token of the event". The testbench also checks that `match_ready` stays high while `budget_stop` is high.

The model has no forced stop, so a record that the stop cuts cannot be compared symbol for symbol. For such an event the vector file also gives the model's count of seeds built after each layer-2 hit, and a record that differs from the model's is accepted as a cut when all of the following hold:

* the header is the model's with the truncated flag set,
* `row_overflow` and `l2_overflow` are the model's,
* `l2_unsearched` is at least 1, at least the model's and at most the list length,
* the seeds built (sent plus `seeds_over`) lie between the model's count after the finished hits and its count after the next hit,
* the sent seeds are the model's first seeds in order, `seeds_over` is what the 64-seed limit leaves, and the CRC is that of the record as sent.

The target runs the vectors four times:

| Run | List hits | Gaps | First token | Other |
|---|---|---|---|---|
| `+stall=30` | shuffled | 30% | after the list hits | |
| `+stall=0 +reverse` | reversed | none | after the list hits | |
| `+stall=30 +reverse +reset_slot=6` | reversed | 30% | after the list hits | core reset in the middle of a 64-seed record |
| `+stall=0 +token_start=618 +idle=0` | shuffled | none | cycle 618 | the latest full-occupancy search start |

Every run must accept the cut record of `forced_stop_queue`. The target then flips one expected symbol of event 3 and requires the testbench to fail on that event, and flips the first seed symbol of the record that may be cut and requires the cut check to reject it. `make tb-seed-mutant` builds the testbench on a copy of `seed_lists.sv` whose forwarding of the hit two ahead is cut, and requires it to fail.

## Top-level case

`forced_stop_case.py` writes the top-level case `forced_stop` in `tests/cases/`, which `make tb-ci` runs with sector 3's records checked as cuts. Every frame starts at cycle 32 with 168 layer-1/3 and about 75 layer-2 hits. Sector 3's layer-1 binner gets 327 to 331 hits, near the specification's 336, last in every layer-1/3 section, sector 3 comes last in every round of the layer-2 interleave, and it has a jet of 12 tracks. Its search then reaches the forced stop with tokens queued in the builder. The generator draws the events of a fixed seed in sequence and keeps those listed in `CHOSEN`. Its `--screen` option writes the first events of the sequence instead, for a run that finds such events.

```
python3 tb/seed/forced_stop_case.py
```

## Results

At commit d403608 every record matches or, for `forced_stop_queue`, is accepted as a cut in all four runs, and no assertion fails. The copy with one flipped symbol fails on event 3, the copy with a flipped seed in the cut record fails the cut check ("seed 0 differs from the model's"), and the mutant fails with 63 failed list assertions and 1,227 wrong symbols in eleven records.

| Run | Records | Latest 160th unit | Latest finish | `forced_stop_queue` |
|---|---|---|---|---|
| 30% gaps, shuffled | 65 match, 1 cut | 717 | 728 | 46 seeds, 2 of 20 hits finished |
| no gaps, reversed | 65 match, 1 cut | 557 | 568 | 48 seeds, 3 of 20 hits finished |
| 30% gaps, reversed, reset in slot 6 | 63 match, 1 cut, 1 cut by the reset | 717 | 728 | 46 seeds, 2 of 20 hits finished |
| no gaps, first token at 618 | 65 match, 1 cut | 786 | 797 | 48 seeds, 3 of 20 hits finished |

The two middle columns are the cycles in which the builder spends the 160th unit, and in which `finished` is first high, in the events that use the whole budget (six, and five in the run whose reset drops event 6). In the last run every one of them spends it at cycle 786, one unit per cycle from 627. In `forced_stop_queue` the builder spends its last unit at cycle 936, the freeze, in every run. In `sixteen_per_pair_next` the first seeds are written about 20 cycles into the slot, while the 64-seed record of `sixteen_per_pair` is sent until cycle 632 of that slot, and both records match.
