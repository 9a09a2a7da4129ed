# Floorplan bands sized from the logic that each holds

The bands of `tools/floorplan.py` had been drawn around the block RAM rows and not around the logic. Sector 0 had rows 9 to 23 (11,752 LUT4 sites) against 18,984 to 19,888 for sectors 1 to 3, and the host side rows 1 to 8 (6,888 sites). Rows 1 to 8 also hold no block RAM and no multiplier, yet the script constrained the host side's 11 DP16KD and 4 MULT18X18D there, so those cells had no legal site at all. The script printed only a count of cells per region.

We synthesized the whole image at abaaa07 (`make synth`, 13 minutes) and ran nextpnr with the flow's settings up to placement (`--placer static --seed 1 --no-route`) on it. The script now sizes the bands from the packed cells that each region holds, leaves a cell type free in a band without sites for it, and stops with the over-full regions before the placer starts. The arithmetic is in the floorplan section of the pin and bank plan.

## Clusters across a port

The old script, on a small stand-in (`tests/cases/floorplan/standin.v`, four engines and a host counter under the top's hierarchy names), never placed:

```
HeAP:   ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_16$CCU2_COMB0' of type 'TRELLIS_COMB' after 360401 attempts
static: Info: Strict legalising 595 cells...   (no further line in 10 minutes, and in 30 minutes on an earlier try)
```

The chain behind `$nextpnr_CCU2C_16` is named after sector 2 (`u_core.g_sector[2].u_engine.a_CCU2C_A1...`) but drives the `acc[0]` flip-flops of sector 3, because synthesis named the shared adder after a wire on the other side of the port. nextpnr packs those flip-flops into the chain's cluster, so one cluster had cells constrained to two bands and no legal site. Only sectors 2 and 3 constrained together failed, and each alone placed. The script now joins every carry chain, the LUTs of every wide multiplexer (the dedicated F1, FXA and FXB inputs), and every flip-flop with the LUT or adder on its D input, into one group, and gives the group the region that most of its flip-flops name. With that, both placers finish on the stand-in, and `tests/cases/floorplan/inside.py` (run as `--pre-route`) finds every named flip-flop in its band:

```
yosys -q -p "synth_ecp5 -top top -json standin.json" tests/cases/floorplan/standin.v
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json standin.json --pre-place tools/floorplan.py \
  --pre-route tests/cases/floorplan/inside.py --placer static --seed 1 --parallel-refine --router router2
inside: 592 named flip-flops in their region, 0 outside
Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 272.93 MHz (PASS at 12.00 MHz)
```

Without `--pre-place` the same check fails, as it must (`inside: 2 named flip-flops in their region, 590 outside`).

## Whole image

```
floorplan: host rows 1 to 12: TRELLIS_COMB 10085 of 9840 (102%), TRELLIS_FF 9370 of 9840 (95%), TRELLIS_RAMW 29 of 1230 (2%), MULT18X18D 4 of 52 (8%)
floorplan: sector0 rows 13 to 31: TRELLIS_COMB 17157 of 16272 (105%), TRELLIS_FF 13785 of 16272 (85%), TRELLIS_RAMW 84 of 2034 (4%), DP16KD 44 of 48 (92%)
floorplan: sector1 rows 32 to 53: TRELLIS_COMB 18606 of 18080 (103%), TRELLIS_FF 13490 of 18080 (75%), TRELLIS_RAMW 84 of 2260 (4%), DP16KD 44 of 48 (92%), MULT18X18D 11 of 48 (23%)
floorplan: sector2 rows 54 to 74: TRELLIS_COMB 17199 of 17176 (100%), TRELLIS_FF 13471 of 17176 (78%), TRELLIS_RAMW 84 of 2147 (4%), DP16KD 44 of 48 (92%), MULT18X18D 11 of 48 (23%)
floorplan: sector3 rows 75 to 93: TRELLIS_COMB 17086 of 16272 (105%), TRELLIS_FF 13537 of 16272 (83%), TRELLIS_RAMW 84 of 2034 (4%), DP16KD 44 of 48 (92%)
floorplan: more cells than sites in host (TRELLIS_COMB 10085 of 9840), sector0 (TRELLIS_COMB 17157 of 16272), sector1 (TRELLIS_COMB 18606 of 18080), sector2 (TRELLIS_COMB 17199 of 17176), sector3 (TRELLIS_COMB 17086 of 16272)
Info: 	        TRELLIS_COMB:   96079/  83640   114%
```

The netlist packs to 114% of the logic cells, so every band overflows by 0 to 5% and the script stops. The old script on the same netlist printed `floorplan: 30364 cells in sector0` and the like, and the static placer was still in strict legalisation when it was stopped after 25 minutes.

| | Old bands | New bands |
|---|---|---|
| host rows, LUT4 sites | 1 to 8, 6,888 | 1 to 12, 9,840 |
| sector rows, LUT4 sites | 9 to 23, 24 to 46, 47 to 70, 71 to 93: 11,752, 18,984, 19,888, 19,888 | 13 to 31, 32 to 53, 54 to 74, 75 to 93: 16,272, 18,080, 17,176, 16,272 |
| fill at the plan's sizes | sector 0 86%, host 87%, others about 52% | 56% to 62% |
| fill of the packed image at abaaa07 | not printed | 100% to 105% |
| host block RAMs and multipliers | constrained to rows without such sites | block RAMs free, multipliers on row 10 |
| stand-in, HeAP | no legal placement | placed |
| stand-in, static placer, router2 | no end to strict legalisation | placed and routed, 592 of 592 flip-flops in band |
| whole image | placer ran with no verdict | stopped at once, naming the over-full bands |

## Not checked

- No placement of the whole image exists, because the image does not fit the device. Whether the bands place at the plan's sizes, and what they do to the routed frequency, is unknown.
- The groups cover carry chains, wide multiplexers and flip-flops fed straight from a LUT or adder. Another kind of cluster that joins cells named after two bands would still fail. The stand-in has chains and 16 multiplexers but no distributed RAM.
- The stand-in was placed without the board's LPF, so its pins went where the placer put them.
