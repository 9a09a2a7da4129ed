# Reruns after the link training and SDRAM timing mends

We ran the clean-clone CI, the line coverage and the full-length run on commit 1e75c91, which holds the link training mends (0ee08bf to 09a466e), the lane jitter and full-occupancy cases and the SDRAM side's timing repair (a5245c6). The three ran side by side on one machine, so the wall times are longer than in a run alone.

## Clean-clone CI

`git clone` of main at 1e75c91 into an empty folder, then `.ci/run` with an empty home folder:

```
lint            18 s  passed
model-tests     38 s  passed
units          497 s  passed
tb            1084 s  passed
mutants        267 s  passed
synth          868 s  passed
pack            16 s  known miss
1 known misses, listed in the README
6 passed, 0 failed
```

The whole run took 18 min 8 s. `tb-ci` passed 30 of 30, `tb-selftest` 12 of 12 and the short host cases 12 of 12. Packing reported 97,214 of 83,640 `TRELLIS_COMB` (116%), 74,952 `TRELLIS_FF` (89%), 206 of 208 DP16KD and 54 of 156 MULT18X18D, against 97,028, 74,664, 206 and 54 at f42927a.

## Line coverage

`make TB_JOBS=4 HOSTCASES_JOBS=4 coverage` ran the 30 CI cases (all passed) and the host cases on testbenches built with line coverage, in 24 min 39 s:

```
tb-ci: 30 passed, 0 failed, 1 in make tb-host-cases
FAIL spy_ring_wrap fails (0 s)
tb-host-cases: 21 passed, 1 failed, 0 not run
total                                      4585 of   4752   96.5%
```

As before, the target builds no small-ring testbench, so `spy_ring_wrap` cannot run there and counts as failed, and its lines are left out of the figure. It was 96.4% of 4,694 lines on the RTL of 55fed26. The link training files are at 100% (`link_capture.sv`) and 98.2% (`link_train.sv`), the parser at 92.1%.

## Full-length run

`make full-run` (10,000 full-occupancy events at 125 kHz, seed 41, every record compared with the model) at 1e75c91:

```
tb_top: full_run: 40000 exact, 0 cut, 0 tolerated, 0 lead-in, 4 after the last mark, 0 broken, 0 missing records, record start 7849.000 ns, first seed 7915.667 ns
full-run: 10000 events, 200 of 200 chunks read, 4625 s (0.46 s an event), model records 40000, flagged 0, truncated 0: PASSED
```

The run on the RTL of 09a466e, before the SDRAM side's timing repair, gave the same records and latencies in 4,675 s (`runs/impl/2026-12-22-link-training.md`).

## Not run

The host cases' planted faults, the SDRAM side out of context on seeds other than 1 and 2, and place and route of the whole image, which does not fit.
