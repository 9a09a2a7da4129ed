# Search core out of context, 160 MHz

The search core holds one sector's two pattern stores (8 and 10 copies), the layer-2 list, both projections and the road finder with its extraction, which is the part of the engine that the requirements name as the hard path. Every run uses `make ooc-search_core` with its own `OOC_BUILD` folder: Yosys 0.69 `read_slang` and `synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11.1 `--out-of-context --85k --package CABGA554 --speed 8 --freq 160 --seed 1 --placer static`. The road box is the generated default of 330 roads. Only seed 1 was run.

| Run | Commit | Fmax (MHz) | Logic cells | FF | EBR | MULT18 | LUT RAM | Critical path |
|---|---|---|---|---|---|---|---|---|
| 1 | 4736152 | 104.6 | 23,776 | 12,008 | 38 | 22 | 283 | advance net into the store enables |
| 2 | ef7145d | 110.6 | 23,385 | 13,428 | 38 | 22 | 283 | window start and chunk decode |
| 3 | 94072d4 | 111.2 | 23,354 | 13,402 | 38 | 22 | 283 | window start and chunk decode |
| 4 | 488038e | 122.4 | 23,323 | 13,392 | 38 | 22 | 283 | extraction: lowest road, single flag, group mask |
| 5 | a08aa5e | 118.6 | 23,453 | 13,563 | 38 | 22 | 283 | extraction: group pick into the road masks |
| 6 | c086be0 | 123.9 | 24,874 | 13,920 | 38 | 22 | 283 | extraction: group pick into the group mask |
| 7 | fa946e0 | 111.8 | 24,914 | 15,181 | 38 | 22 | 283 | ratio register to a far multiplier |
| 8 | 6a87c5d | 117.2 | 24,930 | 15,202 | 38 | 22 | 283 | count compare into the advance copies |
| 9 | 323c6e8 | 129.8 | 24,908 | 15,202 | 38 | 22 | 283 | stop and emit into the group pick chain |
| 10 | 7de36c2 | 116.1 | 24,928 | 15,206 | 38 | 22 | 283 | output skid and emit into the finished-hit compare |
| 11 | 89f03d4 | 125.1 | 25,010 | 15,206 | 38 | 22 | 283 | seed unit ready into the advance copies |
| 12 | 66b4db6 | 123.7 | 24,994 | 15,206 | 38 | 22 | 283 | road bit select to the far window RAM |
| 13 | f085c58 | 121.8 | 24,856 | 14,603 | 38 | 22 | 360 | token queue go into the advance copies |
| 14 | 9276fc2 | 126.9 | 22,996 | 13,558 | 38 | 22 | 333 | layer-2 list RAM into the centred z |
| 15 | 08f5a7f | 131.3 | 22,944 | 13,508 | 38 | 22 | 333 | road bit select to the far window RAM |

Logic cells are nextpnr's `TRELLIS_COMB`, which counts a LUT4 or one half of a carry cell.

## Run 1: the advance net

The front-end advance was a LUT of the extraction state and fanned out to every front-end register, the list and store block RAM enables and the multiplier registers, about 12,000 loads. Its path ran through two more LUTs that synthesis had shared between store copies:

```
Info:   clk-to-q  0.40  0.40 Source u_road_finder.cur_last_TRELLIS_FF_Q.Q
Info:    routing  2.47  3.73 Net u_road_finder.cur_last_LUT4_C_Z[2] (93,63) -> (64,52)
Info:    routing  3.19  7.11 Net list_read (64,52) -> (30,21)
Info:    routing  1.45  9.31 Net u_store3.g_copy[0].g_half[1].en_b (30,21) -> (55,22)
Info:      setup  0.26  9.56 Source u_store3.g_copy[3].g_half[1].u_ebr.mem.0.0.CEB
Info: 1.37 ns logic, 8.19 ns routing
```

Run 2 computes the advance a cycle ahead from the next state and registers it, with a simulation assertion that it equals the advance of the current state. The store read data is registered before the tag check, because the block RAM output takes 4.26 ns. Run 3 gave every wide register a bare enable (the flush of the valid bits was part of the enable before) and ran the store reads free outside the search, so no logic sits on the enable path. The endpoints within 0.25 ns of failing fell from about 2,200 in run 2 to about 600 in run 3.

## Runs 2 and 3: the window decode

The window start (`phi - W`, shift, sector offset), its chunk index and the chunk range checks formed one chain of six carry cells in one stage:

```
Info:   clk-to-q  0.40  0.40 Source u_road_finder.u_projection3.q0_phi_TRELLIS_FF_Q_3.Q
Info:      logic  0.33  2.00 Source u_road_finder.u_projection3.window_next_CCU2C_S1_A1_CCU2C_S1$CCU2_COMB0.F
Info:      logic  0.33  3.46 Source u_road_finder.u_projection3.odd_chunk_CCU2C_S1$CCU2_COMB0.F
Info:      logic  0.33  8.18 Source $nextpnr_CCU2C_17$CCU2_COMB0.F
Info:      setup  0.00  9.04 Source u_road_finder.u_projection3.q1_window_TRELLIS_FF_Q_3.DI
Info: 4.16 ns logic, 4.88 ns routing
```

The start is now registered before the chunk decode. The projection has stages to spare, so the latency does not change.

## Runs 4 to 6: the extraction loop

With the window decode split, the extraction became the worst path. In run 4 a group's remaining roads went through its lowest-road chain, the single-road compare and the group mask update in one cycle (8.17 ns). Run 5 added 24 kept copies of the advance register, each enabling a few hundred registers. Its Fmax is lower than run 4, but its critical path is again in the extraction, so the difference is placement. Run 6 keeps each group's lowest road and single flag in registers and prepares their next values from registers. The group pick itself, a 21-bit priority chain, was then still in the loop:

```
Info:   clk-to-q  0.40  0.40 Source u_road_finder.group_left_TRELLIS_FF_Q_6.Q
Info:      logic  0.33  2.82 Source u_road_finder.group_pick_LUT4_Z_13_D_CCU2C_S1$CCU2_COMB0.F
Info:    routing  1.26  5.43 Net u_road_finder.cur_count_TRELLIS_FF_Q_CE_LUT4_D_1_C[0] (91,23) -> (112,21)
Info:    routing  1.26  6.87 Net u_road_finder.cur_count_TRELLIS_FF_Q_CE_LUT4_D_1_Z[2] (112,21) -> (92,23)
Info:      setup  0.29  8.07 Source u_road_finder.group_left_TRELLIS_FF_Q_11.LSR
Info: 2.50 ns logic, 5.57 ns routing
```

Below that path the slack histogram of run 6 has a few endpoints between -0.7 and -0.35 ns and about 140 between -0.35 and 0 ns.

## Runs 7 to 9: multipliers, advance copies and the pick again

Run 7 also took each group's road bits from its lowest road in the first token stage and read the slot RAMs a stage earlier. It failed on a multiplier input instead. One ratio register fed all eleven multipliers of a layer, and the placer put some of them far from it:

```
Info:   clk-to-q  0.40  0.40 Source u_road_finder.u_projection3.q1_rho_low_TRELLIS_FF_Q_10.Q
Info:    routing  3.53  3.92 Net u_road_finder.u_projection3.q1_rho_low[10] (85,71) -> (27,58)
Info:      logic  3.07  6.99 Source u_road_finder.u_projection3.q1_x[5]_MULT18X18D_B9.P23
Info:    routing  1.96  8.94 Net u_road_finder.u_projection3.q1_x[5]_MULT18X18D_B9_P9[23] (27,58) -> (27,83)
```

Run 8 registered the group pick (computed from the next group mask), and its worst path became the match count compare (`cur_count == 2`, four LUTs) in front of the advance copies, which sit all over the core (2.15 ns for the last hop). Run 9 gave each multiplier its own kept copy of the ratio register and reached 129.8 MHz, where the worst path ran from the stop register through the emit decision into the pick chain (7.7 ns, 3.7 ns of it routing). In run 9 about 200 endpoints fail by 0.05 to 0.4 ns and a few by up to 0.75 ns, so the next limit after the extraction is near 142 MHz.

## Runs 10 to 12: control paths and placement

Run 10 decoded the match count into last and two-left flags a stage early. Its worst path then ran from the output skid through the emit decision into the sum and compare that end the search (`finished + 1 == hit_total`). Run 11 prepared both candidates of the next group pick from registers, and its worst path came from `match_ready`, an input in this run, through the skid's next state into the advance copies:

```
Info:   clk-to-q  0.40  0.40 Source u_road_finder.match_valid_TRELLIS_FF_Q.Q
Info:    routing  2.26  2.65 Net match_valid (80,32) -> (51,50)
Info:    routing  2.24  5.07 Net match_ready_LUT4_C_Z[2] (51,50) -> (82,32)
Info:    routing  2.24  8.00 Net u_road_finder.cur_last_next_LUT4_D_Z (83,32) -> (73,59)
Info: 0.94 ns logic, 7.06 ns routing
```

In the full core `match_ready` comes from the seed unit's own logic, so this path crosses two units. Run 12 takes the end-of-search sums and compares from registers only. Its worst path is a placement one, the road bit select of the token stages routed 4.48 ns to the window RAM of the other end of the core:

```
Info:   clk-to-q  0.40  0.40 Source u_road_finder.x2_b_TRELLIS_FF_Q_1.Q
Info:    routing  4.48  4.87 Net u_road_finder.x2_b[1] (110,55) -> (28,69)
Info:      setup  0.00  8.09 Source u_road_finder.x3_part3[9]_TRELLIS_FF_Q_2.DI
Info: 1.29 ns logic, 6.79 ns routing
```

From run 9 on, every worst path is mostly routing (5 to 7 ns of 8), between control registers that the placer spreads over a core of 25,000 cells. The slack histograms of runs 10 to 12 have about 100 to 200 endpoints within 0.4 ns of the worst.

## Run 13: token queue

Run 13 replaces the output skid by a four-token queue whose `go` is decided without `match_ready`, which removes the path between the two units. The queue sits in LUT RAM (77 more RAM cells, 600 fewer FFs). The worst path is again routing between the queue's write enable and the advance copies:

```
Info:   clk-to-q  0.40  0.40 Source u_road_finder.go_q_TRELLIS_FF_Q.Q
Info:    routing  2.19  2.59 Net u_road_finder.go (98,51) -> (64,61)
Info:    routing  2.38  5.15 Net u_road_finder.push (64,61) -> (98,51)
Info:    routing  1.17  8.21 Net u_road_finder.go_next_LUT4_D_Z (84,50) -> (68,50)
Info: 1.12 ns logic, 7.10 ns routing
```

## Run 14: copy envelope

Run 14 cuts every row set to the generated copy envelope, as the model now does. Copy pairs that no bin can share drop out of the partner windows, which saves about 1,900 logic cells and 1,000 FFs. Its worst path is the layer-2 list block RAM output (4.10 ns) into the subtraction of the centred z:

```
Info:   clk-to-q  4.10  4.10 Source u_layer2.mem.0.1.DOA10
Info:    routing  2.57  6.67 Net list_data[46] (75,22) -> (75,60)
Info:      setup  0.00  7.88 Source u_road_finder.u_projection3.q0_zc_TRELLIS_FF_Q_12.M
```

Run 15 registers the raw z and subtracts 1920 together with each edge in the next stage. It reaches 131.3 MHz, and its worst path is the road bit select of the token stages again (3.38 ns of routing to the window select, 7.62 ns in all).

## Result

The search core does not meet 160 MHz. From run 4 on it reaches 116 to 131 MHz, so the 120 MHz core clock itself is met in most runs but without margin. The last run (15, commit 08f5a7f) is also the best at 131.3 MHz. The remaining worst paths are short in logic and long in routing, between the extraction, advance and token-queue registers. The next steps would be local copies of `go`, `push` and the stop flag for each cluster of their loads, a floorplan region for the extraction and token stages, and seeds other than 1, none of which were tried.

The core takes 23,000 to 25,000 logic cells and 13,500 to 15,000 FFs, so four sectors need more than the device's 83,640 cells. This holds for every run above.
