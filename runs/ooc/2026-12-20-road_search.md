# Road search out of context, 2026-12-20

`road_search` replaces `road_finder` with the same ports, parameters, token order and interface timing. We timed and sized it inside `search_core`, as the road finder is timed, on a copy of `search_core.sv` in which the instance is swapped. It is smaller by a quarter in logic cells and by almost half in flip-flops, but it misses both area targets, and it misses the 135 MHz out-of-context target.

```
sed 's/road_finder/road_search/g' rtl/engine/search_core.sv > build/lean/search_core.sv
yosys 0.69: read_slang -D SYNTHESIS <engine RTL> --top search_core --keep-hierarchy
            synth_ecp5 -top search_core -nowidelut -noflatten; stat
nextpnr-ecp5 0.11.1 --out-of-context --85k --package CABGA554 --speed 8 --freq 135 --seed 1
            --placer static --timing-allow-fail
```

`--timing-allow-fail` only keeps the report, and a run below 135 MHz counts as failed. The "before" runs use the same commands on `road_finder` and `projection` as of f085c58. Logic cells below are Yosys' LUT4 + 2 x CCU2C + 2 x TRELLIS_DPR16X4 of the road search and its two projections. The nextpnr `TRELLIS_COMB` column counts the whole search core, stores and layer-2 list included.

## Result

| Run | Commit | Logic cells | FF | LUT4 | CCU2C | DPR16X4 | EBR in unit | MULT18 | TRELLIS_COMB | Fmax (MHz) |
|---|---|---|---|---|---|---|---|---|---|---|
| road_finder | f085c58 | 19,856 | 13,604 | 15,358 | 1,916 | 333 | 0 | 22 | 23,559 | 140.9 |
| road_search, run 1 | 000ee66 | 18,340 | 10,810 | 14,980 | 1,320 | 360 | 0 | 22 | not run | not run |
| road_search, run 2 | cd83cca | 15,361 | 7,400 | 12,955 | 854 | 349 | 0 | 22 | 18,380 | 113.2 |
| road_search, run 3 | 8564f76 | 14,939 | 7,344 | 12,509 | 854 | 361 | 0 | 22 | 18,006 | 115.0 |
| road_search, run 4 | b50e770 | 14,854 | 7,501 | 12,424 | 854 | 361 | 0 | 22 | 17,921 | 115.7 (seed 2: 116.0) |
| road_search, run 5 | a1bf34f | 14,903 | 7,523 | 12,473 | 854 | 361 | 0 | 22 | 17,970 | 130.3 (seed 2: 128.2) |

The targets were 10,500 logic cells, 6,500 flip-flops and about 135 MHz.

Run 4 splits as follows (Yosys cells, each LUT counted once in the fan-in cone of the first register that needs it):

| Part | Cells |
|---|---|
| partner windows and road matches | 3,704 |
| residual shift, 18 copies | 3,656 |
| two band projections | 2,192 |
| chunk order and zeroing | 1,480 |
| match count (group counts and sums) | about 860 |
| extraction | about 850 |
| token stages (road box, road bits) and control | about 940 |
| window, information, pair and queue LUT RAMs | 722 |

## What changed

The band projection multiplies by the ratio less 1.0, so that each projected edge is `zc + (x * (rho - 65536)) >>> 16` and the edge offsets drop out. Each edge row is then one add of `z - M` or `z + M` and a shift, and the row-set bounds are 8-bit offsets from the base decoded by shifted constants. It keeps the 11 multipliers per layer and takes about 1,100 cells instead of 2,000.

The store words are registered once and the chunks are put in window order into a register whose synchronous reset zeroes a chunk with a stale tag, an absent row or a port outside the row. Yosys does not absorb a register behind the DP16KD output (its ECP5 block RAM map has no output register option), so the first register stays in the fabric. The reset maps to the flip-flops' own LSR input (1,342 flip-flops with `LSR_OVER_CE` in run 1). The chunk reorder itself still costs one LUT per bit.

The copy pairs are folded per z0 bin with the constant envelopes, so only the 48 wired pairs of the 80 reach the partner windows. The partner windows and the road matches sit in one stage, without the road finder's partner register.

The extraction keeps the loaded match vector unchanged and works on a 16-road copy of the current group, with the next group and the rest as one-hot registers. It replaces the 21 per-group lowest-road and single-road registers with their next and load values (about 3,000 cells in run 1). Tokens read the road box per group, the window RAMs and the hit information at the last stage, so the token stages hold no hit data.

## Timing

Run 2 failed on the load path into the work register, from `vec_groups` through the group priority chain and the 21-to-1 group select (8.83 ns). Run 3 picks the first two groups in the vec stage, and then failed on the road-bit select from the window RAMs:

```
Info:   clk-to-q  0.40  0.40 Source u_road_search.x2_b_TRELLIS_FF_Q_2.Q
Info:    routing  2.12  2.51 Net u_road_search.x2_b[2] (59,56) -> (55,27)
Info:    routing  2.06  5.62 Net u_road_search.windows3_ram.0.104_DO[3] (55,27) -> (32,19)
Info:      setup  0.00  8.70 Source u_road_search.x3_rows3_TRELLIS_FF_Q_8.DI
```

Run 4 splits that select over two token stages, and then failed in the band projection, where the OR of the band clip over all bins followed the row-set decode (8.64 ns). Run 5 registers a clip flag per bin and gathers them a cycle later, so `clip` now leaves the projection one cycle after its other outputs and the clip count takes it with the hit in the next stage. Run 5 reaches 130.3 MHz with seed 1 and 128.2 MHz with seed 2. The slowest path of seed 1 is the road logic, from a layer-3 window bit through the partner OR and the road AND-OR into the match register:

```
Info:   clk-to-q  0.40  0.40 Source u_road_search.d_window3[0]_TRELLIS_FF_Q_23.Q
Info:    routing  2.26  2.66 Net u_road_search.d_window3[0][23] (32,24) -> (49,15)
Info:    routing  1.98  6.38 Net u_road_search.f_match_TRELLIS_FF_Q_187_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[3]
Info:      setup  0.00  7.68 Source u_road_search.f_match_TRELLIS_FF_Q_187.DI
Info: 1.48 ns logic, 6.20 ns routing
```

Seed 2 ends on the match count, from the partial sums through the total into `vec_two` (7.80 ns). A partner register between the windows and the roads, as in the road finder, would remove it for about 720 flip-flops (the partner windows and a copy of the layer-1 windows). We did not add it, because area counts more than margin now and both seeds are at least 6% above the 120 MHz core clock.

## Why the area targets are not met

Keeping the match vector and the 18 copy windows only in the last stage, and stalling the front end there, cannot give one token per cycle across layer-2 hits: the first road of a hit must be known, with its `a` and `b`, in the cycle after the hit is loaded, and the count of its matches one cycle earlier for the registered advance. Both need the match vector registered at least two stages before the extraction, while the windows are needed for the road bits after it. We therefore kept the road finder's count stages (three copies of the match vector plus the extraction copy) and a 16-entry window RAM indexed by the hit, about 410 cells. A bubble per hit with matches would cost about 30 cycles at full occupancy, and the dense event could no longer reach its budget before the forced stop.

The three datapath parts are already about 8,840 cells (road logic 3,704, shift 3,656, chunks 1,480), and the two projections 2,192. These are close to the LUT4 floor of their logic: two 4-to-1 multiplexers per shifted bit, and 17 inputs per road. So 10,500 cells cannot be reached in this structure. Fewer or narrower copies, or a shift shared by the two layers when W1 equals W3, would be needed.

## Not checked

* Runs 4 and 5 were placed with seeds 1 and 2, the others with seed 1 only. Hold was not looked at.
* The full image was not built with `road_search`.
* The projection is exact for ratios below 3.0 (rho below 196,608). A larger table value wraps in the multiplier input, and the band clip count does not flag it.
* `clip_count` is not compared with the model, because the search core has no port for it.

## Second pass with wide LUTs

The full image with the road search in four sectors did not fit the device's logic cells. A large share of the road search was LUT RAM, because nextpnr places each `TRELLIS_DPR16X4` in four RAM LUTs and uses two more LUT positions of a third slice for its write port (`TRELLIS_RAMW`). We cut the LUT RAMs first and then the count and chunk logic. Every step was measured as the full flow synthesizes, without `-nowidelut`, and with nextpnr at 125 MHz:

```
yosys 0.69: read_slang -D SYNTHESIS <engine RTL> --top search_core --keep-hierarchy
            synth_ecp5 -top search_core -noflatten; stat
nextpnr-ecp5 0.11.1 --out-of-context --85k --package CABGA554 --speed 8 --freq 125 --seed 1
            --placer static --timing-allow-fail
```

Logic cells below are LUT4 + 2 x CCU2C + 4 x DPR16X4 of the road search and its two projections, which is how nextpnr fills LUT sites. The projections were not changed (887 LUT4 and 688 CCU2C together). `TRELLIS_COMB` and `TRELLIS_RAMW` count the whole search core.

| Step | Commit | Logic cells | LUT4 | CCU2C | DPR16X4 | FF | EBR in unit | TRELLIS_COMB | TRELLIS_RAMW | Fmax (MHz) |
|---|---|---|---|---|---|---|---|---|---|---|
| before | cfe2d87 | 15,609 | 11,570 | 166 | 361 | 7,523 | 0 | 17,970 | 361 | 132.8 |
| hit information in block RAM | 3d77936 | 15,180 | 11,497 | 166 | 272 | 7,656 | 4 | not run | not run | not run |
| copy pairs in registers | 22282f1 | 15,129 | 11,494 | 166 | 260 | 7,796 | 4 | not run | not run | not run |
| saturated match counts | b26a4d2 | 14,769 | 11,326 | 70 | 260 | 7,740 | 4 | 16,812 | 260 | 136.0 |
| window order inside the shift | c876a67 | 14,589 | 11,146 | 70 | 260 | 7,782 | 4 | 16,632 | 260 | 132.2 (seed 2: 137.9) |
| group flags from the counts | eef576a | 14,498 | 11,055 | 70 | 260 | 7,761 | 4 | 16,541 | 260 | 132.9 (seed 2: 140.1) |

LUT4, CCU2C, DPR16X4 and FF are those of `road_search` alone, with 1,400 projection flip-flops added in the FF column. Over four sectors the cut is about 5,700 `TRELLIS_COMB` and 400 `TRELLIS_RAMW`, less than half of the 12,000 we aimed for. The last commit, 88a3a16, changes only a comment and the declared size of the hit count tree, and gives the same netlist size.

### What changed

* The hit information (word, bases, starts and row sets) is held in block RAM, indexed by the whole 7-bit hit index, so no entry can be overwritten while a token of its hit is still queued. The row set bits outside the copy envelope are cut before the write, which leaves 137 bits and fits four `DP16KD` at 36 bits. The read is made at x2 and registered once more at x4, because the block RAM output is slow. The memory carries `no_rw_check`, because the write and the read never address the same hit. Without it Yosys built a bypass of 280 flip-flops.
* The token row sets are ANDed with the envelope again, so the constant bits also leave the output queue (76 to 49 DPR16X4).
* The 48 wired copy pairs travel with the hit through the store stages instead of waiting in a 16-entry LUT RAM (12 DPR16X4).
* The match count saturates at three per group and over the hit. The two-tokens-left flag is taken from a count of the work register that saturates at four, together with the one-match and two-match flags of the next groups. The 5-bit group counts, the partial sums, the 9-bit total and the count of tokens left are gone (CCU2C 166 to 70). The flag is deliberately not derived from `work_single`, so that the extraction fault check in the testbench still fails on that fault.
* The store ports are registered in port order. They are put in window order inside the shift by fours, which synthesis maps as one eight-to-one selection per bit. Each port now has its own clear term, so the order multiplexer before the chunk registers is gone (LUT4 11,326 to 11,146).
* The groups with a match are taken from the saturated group counts a stage later, instead of a separate OR of each group (LUT4 11,146 to 11,055).

Two further trials made the unit larger and were not kept. A synchronous reset that holds disabled roads at zero added 63 LUT4, because Yosys put an inverter before each reset input. A single 16-way shift instead of the two steps added 364 LUT4.

### Timing

Every run meets 125 MHz. The slowest path of c876a67 on seed 1 is the road logic, as before:

```
Info:   clk-to-q  0.40  0.40 Source u_road_search.d_window3[8]_TRELLIS_FF_Q_12.Q
Info:    routing  2.09  2.48 Net u_road_search.d_window3[8][12] (67,90) -> (90,81)
Info:      setup  0.00  7.57 Source u_road_search.f_match_TRELLIS_FF_Q_229.DI
Info: 1.68 ns logic, 5.88 ns routing
```

At b26a4d2 the slowest path was the new two-tokens-left flag, from `group_rest` through the lowest-group carry chain into `cur_two` (7.35 ns). At eef576a it runs from `work` through the lowest road into the synchronous reset of `x1_road` (7.53 ns).

### What is left

The layer-1 and layer-3 window RAMs are 211 of the 260 DPR16X4 (about 1,270 LUT sites with their write slots). They cannot move to block RAM, because the windows of one hit are 842 bits written in one cycle, and four `DP16KD` take 144 bits. Holding them in registers until the token stages read them would take about 5,900 flip-flops per sector (seven stages from the road logic to x2). The road logic (about 4,060 LUT4), the shift of 18 copies (about 5,000 LUT4) and the 196-bit output queue (49 DPR16X4) are close to the floor of this structure.

### Not checked

* c876a67 and eef576a were placed with seeds 1 and 2, the other steps with seed 1 only. Hold was not looked at.
* The full image was not rebuilt.
* The search testbench runs with every road enabled. We ran it once by hand against a copy of the table package and the case generator with every third road disabled (road index 1 modulo 3). All 48 events matched the model without and with output stalls, with fewer matches (35 to 22 in event 2). This run is not part of `make tb-engine`.
* The block RAM read is checked only in simulation of the RTL. The RAM model of the netlist was not simulated.
