# Seed unit testbench

The testbench drives one `seed_unit` with list hits and match tokens and compares every record symbol with the record that the model builds for the same event. The stimulus comes from the model as well. `seed_cases.py` runs the sector model twice per event: once with the work budget, for the expected record, and once without it, for the tokens of every layer-2 hit, because the road search sends them all unless it is stopped. The list hits are the hits that the model puts into its row lists, in the same order.

```
make tb-seed
```

## Cases

| Case | What it shows |
|---|---|
| `single_track` | one seed from the nominal track |
| `decoy_row_118`, `decoy_row_125` | a layer-1 hit in the same bin in another band row gives no seed |
| `two_in_one_row` | two listed hits in one row give two seeds in list order |
| `seeds_over` | the 65th seed is counted and not sent |
| `budget_two_seeds` | the budget stops between layer-2 hits, 32 hits left |
| `budget_inside_hit` | the budget stops inside a layer-2 hit, 59 hits left |
| `no_match_units` | 112 tokens without a match cost one unit each |
| `fifth_in_row` | the fifth hit of a row sets its bit, is not listed and is counted |
| `first_four_listed` | the first four hits of a row stay listed |
| `sixteen_per_pair` | 16 seeds per pair keep the emit stage busy while the item queue fills, 160 units without a stop |
| `many_roads` | several roads of one layer-2 hit, in road order |
| `link_lost`, `no_mark` | flagged empty records |
| `replay_resync` | replay and resync flags are passed on |
| `empty_event` | a searched event without hits |
| `dense_budget_1000`, `dense_budget_1001` | sector 2 of the two events of the top-level case `dense_budget`, rebuilt from its link files with the generated tables, both stopped by the budget |
| `random_*` | 40 events of ten tracks and 10 to 102 random hits per layer, default geometry |

The generator stops with an error when a case does not show what its name says, for example when `seeds_over` has no extra seed.

Each event takes one 960-cycle slot. List hits come before `INPUT_DEADLINE` with random gaps, and tokens start four cycles after `SEARCH_START`. The driver may leave a token cycle idle only while token n can still arrive by cycle 771 + n, which is when the road finder, which the road search replaced, sent it. This allows at most 19 idle token cycles per event with the first token at 752, and none with the first token at 771. Like the road search, the driver stops after `WORK_BUDGET` tokens, at a forced stop cycle, or in the first cycle of the unit's `budget_stop`, and then sends a closing token with the number of layer-2 hits not yet finished. After a forced stop or a stop at `budget_stop` the driver still sends tokens for six cycles, which stand for those already in the road search's pipeline, and the closing token follows. The driver's forced stop is still at cycle 944, while the road search stops at 941 since commit 2934755. In the runs below every budget-stopped event finishes by cycle 948, nine cycles after a stop at 939 at the latest, so the difference does not show there. `search_done` comes two cycles after the last or closing token. These are the road search's delays in the top-level case `dense_budget`. The target runs the vectors four times: with 30% gaps, without gaps, with a core reset in the middle of a 64-seed record, and without gaps but with the first token at cycle 771 (`+token_delay=23`), which is when the road finder sent it. The road search sends its first token at cycle 765 in the engine testbench. A run fails on a wrong record and also on any failed assertion, for example "search not finished at the record freeze". The testbench also checks that `match_ready` stays high while `budget_stop` is high. Finally the target flips one expected symbol and requires the testbench to fail on that event.

The `dense_budget` events are fed to the sector-0 unit. The unit does not use its sector number except in the record header, so the expected record is the model's sector-2 result with sector 0 in the header.

## Results

The table below is from the run at commit cb51ae1, where `budget_stop` was added. Every record matches in all four runs, no assertion fails, and the copy with one flipped symbol fails on event 3 as it should. `make tb-seed` also passes at commit 2934755, with the seed unit and the testbench unchanged since cb51ae1.

| Run | First token | Idle token cycles per event | Records | Latest 160th unit | Latest finish |
|---|---|---|---|---|---|
| 30% gaps | 752 | 0 to 19 | 58 match | 935 | 945 |
| no gaps | 752 | 0 | 58 match | 918 | 929 |
| 30% gaps, reset in slot 5 | 752 | 0 to 19 | 56 match, 1 cut by the reset | 935 | 945 |
| no gaps, engine timing | 771 | 0 | 58 match | 937 | 948 |

The last column is the cycle in which the builder spends the 160th unit in the five events that use the whole budget (`budget_two_seeds`, `budget_inside_hit`, `sixteen_per_pair` and both `dense_budget` events). With the engine's timing all five spend it at cycle 937, one unit per cycle from 778, so pairs without a seed no longer cost the builder extra cycles. The last column is the cycle in which `finished` is first high in those events, against the freeze at 950.

Before the unit had `budget_stop`, the driver stopped only after 160 tokens or at cycle 944. With the six-cycle pipeline delay of that stop, `budget_inside_hit` and `dense_budget_1001` finished at cycle 953 in every run, and `budget_two_seeds` did so with the engine's timing. They failed the freeze assertion although their records matched. `dense_budget_1000` finished at cycle 947 at the latest and passed.

The idle allowance follows the engine. We ran a copy of the engine's search testbench, then still with the road finder that the road search replaced, on its eight sector-1 events with a log of every cycle without a token. Without output stalls it sends one token per cycle from its first token to its last or closing token. With 20% and 50% stalls every cycle without a token before the event's last token is one in which `match_ready` was low. The driver used to leave up to 48 idle cycles in a row, which the road finder never did. With that allowance and the per-pair charge, both `dense_budget` events still missed in the two 30% runs (4 symbols each, after the assertion "search not finished at the record freeze"), because their tokens came after the cycles in which the engine sends them.

The case `sixteen_per_pair` was added when we found that the item queue read as empty when it was full. Before the fix the builder stopped in that case and 489 symbols of its record were wrong.
