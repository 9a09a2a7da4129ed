# Lane jitter at the top level

The pin and bank plan takes 300 ps peak to peak of data jitter against the forwarded clock at the board pins, with up to 0.5 ns of skew between the pairs of a link. Until now the top-level testbench drove every data edge exactly half a bit from the clock edges, apart from a fixed skew per pair. The link training is known to be slow when the three pairs of a link have equal delays and their edges jitter, and no top-level case showed what that does to the specification's recovery within 100 us of a link's return or of the core PLL relocking.

## Testbench

We added jitter to the pin schedule and two CI cases that use it (commit cab67a2).

- Every data edge of every pair is moved by a uniform offset over the given peak to peak, drawn anew for each edge from a per-lane xorshift stream seeded by the schedule. Clock edges are not moved. The lane bit is set 0.5 ns early and delayed by 0.5 ns plus the offset, and an edge that would arrive before the previous one on its pair fails the run.
- A monitor measures every data edge at the pins against the middle of the two clock edges around it. The run fails when fewer than 1,000 edges are measured, when an edge lies outside the span, when the range covers less than 90% of it or when one of ten bins holds less than 8% or more than 12% of the edges.
- A recovery window that names the end of its disturbance fails when the first slot from which every sector stays exact starts later than 100 us after that end. For a reference stop, the time counts from the core PLL lock that LED 0 shows, which is 16 to 24 ns after the lock itself. The log gives the recovery time and every change of LED 2 (every link up) in between.
- The first marks of the jitter cases come 40 us later than in the other cases, so that a slow power-up training still ends before the first slot.

Both cases run on the directed case (ten tracks and ten random hits per layer and sector), with equal pair delays on every link and the default link frequency offsets.

| Case | Disturbance | Jitter seed | Deciding slot |
|---|---|---|---|
| `ref_stop_lane_jitter` | reference stopped 2 us into the slot of event 1004, for 24.5 us | 1 | event 1020, 99.6 us after the lock at LED 0 |
| `link_stop_lane_jitter` | link 0 stopped 20 core cycles after the 16 idles behind its frame of event 1004, for 18.45 us | 2 | event 1019, mark 99.96 us and link 0's frame 100.05 us after the return |

The stop lengths were chosen so that the 100 us deadline falls just after the mark of one slot. That slot must then be exact, and the one after it would be exact for a datapath that resumes up to 8 us late.

## Results on the RTL of 91d17f2

`make tb-ci TB_JOBS=4` took 1 min 35 s for all 28 cases. The 26 earlier cases passed and the two new ones failed, taking 19.6 and 21.4 s.

```
tb_top: lane jitter 300 ps peak to peak, seed 1: 1489505 data edges moved, 1489499 measured at the pins from -150.5 to 150.5 ps, mean -0.04 ps
tb_top: lane jitter, edges per 30 ps from -150 ps: 148905 148979 148270 149112 149568 149912 149115 148144 149032 148462
tb_top: window 170675 to 303175 ns: exact in every sector from the slot at 312675 ns, 109.500 us after the disturbance ended at 203175 ns and 107.604 us after the core PLL lock at LED 0 (205071 ns)
tb_top: window 170675 to 303175 ns: LED 2 (every link up) went off at 0.080 on at 100.184 us after the disturbance ended
ERROR window 170267 to 296717 ns: records never exact again after the disturbance ended at 196717 ns
tb_top: window 170267 to 296717 ns: LED 2 (every link up) stayed off after the disturbance ended
```

In the reference case the six links came up 98.3 us after the lock, so the slot 99.6 us after the lock was sent with the resync flag and the first exact slot came 107.6 us after the lock. In the link case, link 0 stayed down for the 148 us that the case runs on after its return. We ran the same schedule on a 44-event copy of the directed case, where LED 2 came on 183.4 us after the return and every sector was exact from the slot 188.0 us after it. That is about two training times, so the first training after the return seems to fail, but the trainer was not traced.

To check the check, the same two placements were run with the jitter off (`make tb-top CASE=directed SCENARIO=ref_loss OPTIONS="--start-delay 120000 --skew 0 0 0 --length 24500"`, and `SCENARIO=link_stop` with `--link 0 --after-frame 20 --length 18450`). Both passed.

| Case | Every link up after the return | Exact after the return | Exact after the lock | Result |
|---|---|---|---|---|
| `ref_stop_lane_jitter`, 300 ps | 100.2 us | 109.5 us | 107.6 us | failed |
| the same, no jitter | 55.3 us | 61.5 us | 59.6 us | passed |
| `link_stop_lane_jitter`, 300 ps | 183.4 us (44-event copy) | 188.0 us (44-event copy) | | failed |
| the same, no jitter | 50.0 us | 52.0 us | | passed |

The six earlier recovery windows now go through the same deadline and pass it: 42.7 and 47.8 us after the link returns, 54.1, 54.2 and 60.1 us after the lock in the three reference stops, and 32.3 us after the marks moved. `make tb-selftest` passed 12 of 12, and the twelve host cases of `tb-host-ci` passed, run with `host_cases.py run --jobs 4`.

## Other placements

The runs below were made with this testbench before its log lines took their final wording. The checks were the same.

- The reference case with seeds 1 to 8 gave the same result every time, exact 107.6 us after the lock.
- We ran 54 link stops with seed 1: each of the six links, 20, 95 or 170 cycles after the idles, for about 18.4, 26.4 or 34.4 us, each time with a slot mark 99.85 to 99.99 us after the return. In 52 of them, every sector was exact from that slot. Links 0 and 1, stopped 20 cycles after the idles for 18.45 us, did not come back in the run.
- Link 0 with that placement failed the same way with seeds 1 to 6 and at 30 and 50 cycles. With the jitter off it was exact 44.0 us after the return (51.96 us with equal pair delays).

So on this RTL, a link stop usually comes back in time, and the returns that are late are late by a whole training. A run whose records are exact only from a slot a few microseconds after the 100 us says more about where its slots fall than about the link, which is why the cases place a mark just inside the deadline. We kept a failing placement as the CI case because it is legal input that misses.

## Not checked

- No run with the mended training exists yet. The cases were only seen to pass with the jitter off.
- Random pair skew together with jitter was not run at the top level. The CI cases use equal pair delays only.
- The cause of the 183 us training of link 0 was not traced. The testbench sees only the pins and the LEDs.
- The power-up training with jitter was not timed. The 40 us longer lead-in covers it in every run above.
- The link case depends on its placement, since 52 of the 54 placements above pass on this RTL. A mend that changes how long a training takes can move the slow placement elsewhere.

The runs with the mended training, and with random pair skew together with jitter, are in the link training record (`runs/impl/2026-12-22-link-training.md`).
