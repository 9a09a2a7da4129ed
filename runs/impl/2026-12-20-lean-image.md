# Whole image after the road search rework

We ran `make synth pack` on a clean export of commit cfe2d87, the first commit in which `search_core` instantiates the lean `road_search` and `band_projection` instead of `road_finder` and `projection`. Synthesis took 14.5 minutes. Packing finished and its utilisation check failed again, now by 3%.

```
Info:         logic LUTs:  63688/83640    76%
Info:         carry LUTs:   9144/83640    10%
Info:           RAM LUTs:   6312/10455    60%
Info: 	        TRELLIS_COMB:   86395/  83640   103%
pack: TRELLIS_COMB uses 86395 of 83640
```

| Resource | 612458b (first image) | cfe2d87 | Device |
|---|---|---|---|
| TRELLIS_COMB after packing | 112,661 (134%) | 86,395 (103%) | 83,640 |
| TRELLIS_FF | 68,353 (81%) | 44,620 (53%) | 83,640 |
| LUT4 after synthesis | 83,598 | 63,688 | |
| CCU2C after synthesis | 7,034 | 4,572 | |
| TRELLIS_DPR16X4 | not recorded | 1,578 | |
| DP16KD | 190 | 190 | 208 |
| MULT18X18D | 90 | 90 | 156 |

## Cause

The four sector engines still take most of the device. Kept in hierarchy, one sector's road search and its two projections come to about 14,900 logic cells (`runs/ooc/2026-12-20-road_search.md`): the partner windows and road matches 3,700, the residual shift of 18 copies 3,660, the chunk order and zeroing 1,480, the projections 2,190, the match counts 860 and the extraction 850. The seed unit adds about 2,200 cells per sector, and the six link receivers with their converters about 8,300.

Note that nextpnr counts LUT RAM heavily. The 1,578 TRELLIS_DPR16X4 cells take 6,312 RAM LUT sites and 3,156 RAMW sites, about 7% of the device, and 1,444 of them are the road search's 16-entry slot RAMs.

## Place and route attempts

No placement was possible, so there is no placement picture and no timing figure. Two attempts were made to see how the placer behaves, both with `--placer static`:

| Netlist | Logic cells | Outcome |
|---|---|---|
| working tree near 0e9b512 (road finder) | 118,779 (142%) | 901 placer iterations in about 20 minutes, overlap stuck at 29% of the logic cells, stopped by hand |
| b50e770 with `road_search` swapped in, as cfe2d87 | 86,557 (103%) | stopped by hand after the first iterations, because the overlap cannot reach zero |

## Next fixes

* Remove the road search's LUT RAMs. The hit information moved to block RAM and the copy pairs to registers in commits 3d77936 and 22282f1, and the window RAM is next.
* Derive the last-token and single-match flags from the group flags and drop the count stages.
* Fold the pairwise chunk swap into the first shift level.
* Then run the place and route of the whole image on four seeds side by side, and add the floorplan that stacks the engines as horizontal bands.

## Not checked

* Routing, timing, hold and the bitstream of the whole image.
* Whether the default tables reach the bitstream as the initial contents of the table registers.
