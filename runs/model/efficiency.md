# Seeding efficiency and the default tables

The default tables come from `python3 tools/gen_tables.py` (200,000 training tracks, seed 1) on the default geometry. Layer 2 is built of 2-degree staves at 364, 376, 370 and 382 mm in turn, layer 1 alternates 248 and 252 mm and layer 3 alternates 522 and 528 mm. Slots 32 to 63 of every layer are absent. The generator gives 330 roads, `W1 = W3 = 192`, `M1 = 0` and `M3 = 1`.

The full-occupancy run (`make model-stats`, seed 7, record `full_occupancy.md`) seeds 99.27% of 18,481 tracks in acceptance over 2,000 sector events, against the target of 98%. No record was truncated and no sector reached the seed limit. The same method seeds 99.64% at 50 random hits per layer per sector (`half_occupancy.md`) and 99.48% with eleven z0 bins and 9 and 11 copies (`eleven_bins.md`).

## Stave hit assignment

The first efficiency check gave 98.6% and half of the misses had their layer-1 and layer-3 rows in disjoint z0 bins, some by two bins. The cause was in the event generator, not the model. A helix that crossed a stave edge was placed at the radius of one stave and labelled with the neighbouring module, so its hit was referred to the wrong radius. The generator now tries the module under the nominal crossing and both neighbours, and the hit goes to the innermost module whose own phi range holds the crossing at that module's radius.

| Check | Tracks in acceptance | Seeded | Efficiency |
|---|---|---|---|
| Before the fix, 60 board events, generator seed 5 | 2,262 | 2,231 | 98.6% |
| After the fix, same command | 2,212 | 2,199 | 99.4% |
| `make model-stats`, 500 board events, seed 7, fixed slivers | 18,533 | 18,413 | 99.35% |
| `make model-stats`, 500 board events, seed 7, binomial slivers | 18,481 | 18,346 | 99.27% |

The first two rows come from an ad hoc script that is not committed. The generator of the first row is the one in commit 5f44c59, and the track count differs because the fix changes which tracks have all three hits. The third row is the generator of commit 46664a8, which placed a fixed number of hits in the layer-1 and layer-3 overlap.

## Band copies limit the margins

The z0 interval margins are held far below what the training tracks ask for, because the 8 and 10 band copies leave almost no room. A band spans ``16 * NROW - 16`` units at most for every alignment of the layer-2 z, so the largest margin is half of what is left after the spread of the projected z0 edges.

| Layer-2 radius (mm) | Layer-1 spread | Largest M1 | Layer-3 spread | Largest M3 |
|---|---|---|---|---|
| 362 | 100 | 6 | 145 | none |
| 364 | 101 | 5 | 142 | 1 |
| 370 | 104 | 4 | 135 | 4 |
| 375 | 107 | 2 | 128 | 8 |
| 382 | 111 | 0 | 120 | 12 |
| 384 | 112 | 0 | 118 | 13 |

Spreads are in 1/16 cm over every layer-2 z, for ten z0 bins. The training tracks want `M1 = 2` and `M3 = 4`, and the default geometry allows 0 and 1. The cost is small, because a hit is accepted anywhere in its 1 cm row, and the run above loses 0.08% of tracks to z0 rows.

Note that a layer-2 module at 362 mm needs 11 layer-3 copies even with no margin, so the generator rejects it. The copies therefore do not cover the whole 362 to 384 mm range, and the default geometry stays inside 364 to 382 mm. With eleven z0 bins (9 and 11 copies) the generator accepts the default geometry with `M1 = M3 = 2`.

## Input frames

The first generator placed a fixed number of random hits over the board and its overlap, so every frame had the same length. The hits that the neighbouring sectors send into the overlap vary from event to event, so the generator now draws them as binomial counts (112 trials at 138/640 on layer 1 and 165/640 on layer 3, per side). The input allowance of 720 cycles now counts at the pins, so a frame holds at most 264 hits, and hits whose block ends by cycle 720 reach the binners by cycle 744.

Over 10,000 full-occupancy events the longest link frame holds 265 hits and is 728 symbols long. It is the one frame of 60,000 over the allowance, and none of its hits is late. With the earlier count of the allowance at the binner (258 hits in time) the same run had 235 events with late hits.

```
| Hits | 241.16 | 258 | 265 | 264 |
| Symbols with the trailer | 661.76 | 704 | 728 | 720 |
Frames longer than the input allowance of 720 symbols: 1 of 60000, in 1 of 10000 events (0.01%).
```

## Remaining losses

* Row lists hold four hits, and a track hit that arrives fifth in its row is not found (0.37% of tracks at full occupancy).
* Layer-1 and layer-3 modules inside the nominal radius scale z outwards, so a hit near either end of the barrel can be referred beyond row 0 or 239 and is dropped as a z-range error (0.27%).
* Tracks generated at a sector edge can push a sector to 113 layer-2 hits, and the last one in lane order is dropped (0.03%).
* One frame in 10,000 events is longer than the input allowance. This is a listed miss of the specification's 6 us input time, small but not zero.
* One track in the run fell outside the road box. Training on 1,000,000 tracks gives 342 roads instead of 330, and we kept 330.

## Not checked

* Efficiency at 10 to 40 random hits per layer per sector was not measured.
* The fake rate (24.5 fake seeds per sector event on average) has no target to meet.
* The board sees exactly 102 random hits per layer in each of its own sectors, so only the overlap varies. A Poisson spread inside the sectors was not simulated.
* The late-hit cut assumes a frame that starts at the mark and a receive path of at most 24 cycles.
