# First place and route of the whole image

After the road search's second area pass and the budget stop (commit 2934755), the whole image fits the device for the first time. We ran `make synth pack` on a clean export of 2934755 (13.5 minutes) and then placed and routed it on the four seeds of `runs/impl/seeds`, side by side. Placement finished on every seed. Every clock misses its constraint by a wide margin in the post-placement estimate, and routing had not converged on any seed when this record was written.

```
Info: 	              DP16KD:     206/    208    99%
Info: 	          MULT18X18D:      90/    156    57%
Info: 	          TRELLIS_FF:   44776/  83640    53%
Info: 	        TRELLIS_COMB:   80364/  83640    96%
Info: ⌁   group COMB pre-spacer utilisation 96.08% (target 70.00%)
```

| Resource | cfe2d87 | 2934755 | Device |
|---|---|---|---|
| TRELLIS_COMB after packing | 86,395 (103%) | 80,364 (96%) | 83,640 |
| TRELLIS_FF | 44,620 | 44,776 (53%) | 83,640 |
| DP16KD | 190 | 206 (99%) | 208 |
| MULT18X18D | 90 | 90 (57%) | 156 |

## Runs

Seed 1 was started with the earlier flow settings (default router1, serial refinement) and seeds 2 to 4 with the committed ones (`--router router2 --parallel-refine`, commit eaaba33), because router1 had routed only about a third of its 370,844 arcs after 25 minutes. A second run of seed 1 with the committed settings was started later. All runs use `--placer static` and no allow-fail option.

Maximum frequency estimated by nextpnr after placement, before routing (MHz):

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 120 | 57.3 | 60.2 | 64.5 | 58.8 |
| `clk_sys` | 125 | 88.7 | 102.8 | 117.0 | 101.5 |
| `link_in_clk[0..5]`, lowest | 240 | 134.4 | 91.2 | 93.8 | 114.5 |
| `link_in_clk[0..5]`, highest | 240 | 200.8 | 142.9 | 164.6 | 168.2 |
| `ref_clk` | 40 | 570 | 1,056 | 883 | 693 |

| Seed | Placement (analytic and refinement) | Routing |
|---|---|---|
| 1, earlier settings | 1,101 s of refinement | router1, 192,094 arcs still unrouted after 45 minutes |
| 1, committed settings | finished | router2 iteration 3, 82,167 wires overused |
| 2 | 830 s of refinement | router2, overused wires 74,596 at iteration 7 and 95,319 at iteration 11 |
| 3 | 694 s of refinement | router2, overused wires 77,261 at iteration 9 and 98,467 at iteration 13 |
| 4 | 796 s of refinement | router2, overused wires 84,398 at iteration 7 and 106,556 at iteration 10 |

The overuse grows from one router2 iteration to the next on every seed, so these runs were not going to converge at this density. They were still running when this record was written and were ended with the session.

The placement picture of seed 2 is `2026-12-20-whole-image-seed2.png`. The device is filled almost evenly, with no band structure.

## Cause

At 96% of the logic cells the placer has no room to keep each unit together. Out of context the same units reach 128 to 176 MHz on the core clock and 300 MHz or more on the link clocks, but in the full device their cells are spread over the whole die, and the estimates fall to about half. The link capture logic is no longer next to its pins, which is why the 240 MHz link clocks fail although the receiver alone reached 301 to 354 MHz. The congestion that the router reports follows from the same density.

## Next fixes

* Bring the logic down to about 80% of the device. The road search still holds 211 DPR16X4 of hit windows per sector (about 1,270 LUT sites each), and the seed unit and the link receivers are two to three times the plan's share.
* Constrain the floorplan that `doc/pins.rst` describes: each engine as a horizontal band between its receivers on the left and its serializers on the right, and the link capture registers next to their pins.
* Then rerun the four seeds, and look at the routed critical paths, which this run did not reach.

## Not checked

* No routed timing, no hold figure and no bitstream exist for the whole image.
* The post-placement figures are nextpnr's estimates, not routed delays.
