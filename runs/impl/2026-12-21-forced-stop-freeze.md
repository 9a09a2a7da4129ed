# Seed unit assertion at a forced stop

The seed unit's assertion "search not finished at the record freeze" fired on legal input when the road search reached its forced stop with budget left. The forced stop flushes the road search and sends the closing token at cycle 929, but it does not empty the seed builder. The builder keeps the tokens that it took before the closing token, and one queued item can cost 16 budget units, so it can still be at work when it is frozen at cycle 936. The assertion required `finished`, which needs the queue and the emit stage empty.

The record was already right in that case. The builder spends its last unit at 936, those seeds reach the store by 939, and the hits that it has not finished are counted in `l2_unsearched` with those of the closing token, so the record is a cut of the model's record. What the record needs is that every token, the closing token included, is taken by cycle 935, because a token is counted two cycles after it is taken and the header takes its counters at 937. We kept the builder as it is and changed the assertion to accept a freeze with the builder at work when a closing token was taken before it (d403608). The event timing note now gives that bound in place of "seed unit finished at 931".

## Cases

* `forced_stop_queue` in `make tb-seed`: 20 layer-2 hits at 16 seeds a pair, first token at cycle 880. The testbench accepts a record that is a cut of the model's record, with the rules of the top-level testbench and a CRC check.
* `forced_stop` in `make tb-ci`: frames from cycle 32, sector 3's layer-1 binner at 327 to 331 hits last in every layer-1/3 section, sector 3 last in every round of the layer-2 interleave and a jet of 12 tracks. Of the first 40 events of the generator's sequence, 5 fired the assertion at abaaa07, and the case keeps three of them.

Before the change (seed unit RTL of abaaa07, testbench of dc8b07b):

```
%Error: seed_unit.sv:162: Assertion failed in tb_seed_unit.dut: seed_unit: search not finished at the record freeze
event 23: cut record accepted: 46 of the model's 64 seeds, 2 of 20 listed hits finished

[112508333] %Error: seed_unit.sv:162: Assertion failed in tb_top.dut.u_core.g_sector[3].u_engine.u_seed: seed_unit: search not finished at the record freeze
tb_top: out3 event 1000: cut record accepted: 64 of the model's 64 seeds, 85 of 112 listed hits finished
```

After the change (d403608):

```
PASS: 66 records, 0 cut by a reset, 1 cut by the forced stop, stall 30%, first token from cycle 0
tb_top: forced_stop: 9 exact, 3 cut, 0 tolerated, 0 lead-in, 4 after the last mark, 0 broken, 0 missing records, record start 7849.000 ns, first seed 7915.667 ns
tb-ci: 23 passed, 0 failed, 1 in make tb-host-cases
```

## Results

| Check | abaaa07 | d403608 |
|---|---|---|
| `make tb-seed`, `forced_stop_queue` | assertion in 4 of 4 runs, cut record accepted | pass in 4 of 4 runs, cut records of 46 and 48 seeds |
| `forced_stop`, 3 events | assertion in 3 of 3 events, case fails | pass, 3 cut records accepted |
| screen of 40 events | assertion in 5 events | no assertion, 33 cut records accepted |
| `make tb-ci` | not run | 23 of 23 |

The screen of 40 events ran on the same seed unit before the rebase onto 829815b, which removed only an unused module. The records of sector 3 are the same before and after, because only the assertion changed. `make tb-seed` with its two corrupted vector files, `make tb-seed-mutant`, `make tb-engine` with its corrupted run and four planted faults, and `make lint` pass at d403608. `tools/gen_vectors.py --check` passes on the new case.

## Not checked

* The RTL change is inside the simulation-only block, so the seed unit was not timed out of context again.
* The pytest suite was not run, because pytest is not installed on this machine. Its check of committed cases was run through `tools/gen_vectors.py --check`.
* The assertion now also accepts a search closed after 160 tokens with the builder still at work at the freeze. Such a record differs from the model's, and only the record check catches it.
* The top-level testbench accepts a cut record without checking its CRC. The seed unit testbench checks it.
