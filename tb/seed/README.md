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
| `sixteen_per_pair` | 16 seeds per pair keep the emit stage busy while the item queue fills, 176 units without a stop |
| `many_roads` | several roads of one layer-2 hit, in road order |
| `link_lost`, `no_mark` | flagged empty records |
| `replay_resync` | replay and resync flags are passed on |
| `empty_event` | a searched event without hits |
| `random_*` | 40 events of ten tracks and 10 to 102 random hits per layer, default geometry |

The generator stops with an error when a case does not show what its name says, for example when `seeds_over` has no extra seed.

Each event takes one 960-cycle slot. List hits come before `INPUT_DEADLINE` with random gaps, and tokens start four cycles after `SEARCH_START` with at most 48 gap cycles, the road finder's stall limit. Like the road finder, the driver stops after `WORK_BUDGET` tokens or at cycle 944 and then sends a closing token with the number of layer-2 hits not yet finished. The target runs the vectors three times: with 30% gaps, without gaps, and with a core reset in the middle of a 64-seed record. It then flips one expected symbol and requires the testbench to fail on that event.

## Results

On the run of `make tb-seed` of 2026-12-20, all 56 records match in the runs with and without gaps, and all 54 in the run with the reset, which cuts one record and loses one event. The latest finish is cycle 947 for `budget_two_seeds` and 946 for `budget_inside_hit`, both after the closing token, against the record start at cycle 954. The latest random event finishes at cycle 926 with gaps and 880 without.

Before the unit took the closing token, `budget_inside_hit` failed with four wrong symbols (the `l2_unsearched` byte and the CRC), because the 54 layer-2 hits left could not be counted one token per cycle before the record.

The case `sixteen_per_pair` was added when we found that the item queue read as empty when it was full. Before the fix the builder stopped in that case and 489 symbols of its record were wrong.
