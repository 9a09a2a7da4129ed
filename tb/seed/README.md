# Seed unit testbench

The testbench drives one `seed_unit` with list hits and match tokens and compares every record symbol with the record that the model builds for the same event. The stimulus comes from the model as well. `seed_cases.py` runs the sector model twice per event: once with the work budget, for the expected record, and once without it, for the tokens of every layer-2 hit, because the road finder sends them all. The list hits are the hits that the model puts into its row lists, in the same order.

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
| `budget_two_seeds` | the budget stops between layer-2 hits, 24 hits left |
| `budget_inside_hit` | the budget stops inside a layer-2 hit, 54 hits left |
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

Each event takes one 960-cycle slot. List hits come before `INPUT_DEADLINE` with random gaps, and tokens start four cycles after `SEARCH_START` with at most 48 gap cycles. Like the road finder, the driver stops after `WORK_BUDGET` tokens or at cycle 944 and then sends a closing token with the number of layer-2 hits not yet finished. The target runs the vectors four times: with 30% gaps, without gaps, with a core reset in the middle of a 64-seed record, and without gaps but with the first token at cycle 771 (`+token_delay=23`), which is when the engine sends it. It then flips one expected symbol and requires the testbench to fail on that event.

The `dense_budget` events are fed to the sector-0 unit. The unit does not use its sector number except in the record header, so the expected record is the model's sector-2 result with sector 0 in the header.

## Results

The run of `make tb-seed` of 2026-12-20 fails. Every record except those below matches in all four runs.

| Run | Misses | Units spent at the freeze |
|---|---|---|
| 30% gaps | `dense_budget_1000`, `dense_budget_1001` | 148 and 150 of 170 |
| no gaps, first token at 752 | none | |
| 30% gaps, reset in slot 5 | `dense_budget_1000`, `dense_budget_1001` | 144 and 150 of 170 |
| no gaps, first token at 771 | `dense_budget_1001` | 168 of 170 |

With gaps the driver leaves up to 48 idle cycles, so the tokens of a full budget cannot all arrive before the forced stop at cycle 944. Both records are then flagged truncated on the unit's own freeze, and their seed count and counters differ from the model. This is a limit of the driver's gap allowance with `LATENCY` at 950, and not of the unit. The run with the engine's first token at 771 has no gaps. There `dense_budget_1001` still misses, because its 41 pairs without a seed take pair generator cycles that the budget does not count (see the unit notes). Both misses stay in the target.

Before the fixes of this run, both `dense_budget` events stopped on the assertion "record reads while the builder still works" without gaps as well. The budget stop drained up to eight queued items and the remaining pairs of the pair generator at one per cycle, and pairs without a seed took emit cycles. The cases `budget_two_seeds` and `budget_inside_hit` finish at cycle 946 with the first token at 752 and at 949 with the first token at 771. The latest random event finishes at cycle 924 with gaps, 877 without and 896 with the first token at 771.

The case `sixteen_per_pair` was added when we found that the item queue read as empty when it was full. Before the fix the builder stopped in that case and 489 symbols of its record were wrong.
