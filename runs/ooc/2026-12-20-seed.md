# Seed unit out of context, 2026-12-20

One `seed_unit` (sector 0) was synthesized alone and placed and routed with a 160 MHz constraint, one third above the 120 MHz core clock. The unit does not meet 160 MHz. It meets 120 MHz on all three placer seeds that were run, with 24% to 31% margin.

```
make ooc-seed
yosys 0.69: read_slang -D SYNTHESIS, synth_ecp5 -top seed_unit
nextpnr-ecp5 0.11.1 --out-of-context --85k --package CABGA554 --speed 8 --freq 160 --seed 1
```

## Result

| Placer seed | Max frequency | Target |
|---|---|---|
| 1 | 156.89 MHz | 160 MHz, failed |
| 2 | 149.03 MHz | 160 MHz, failed |
| 3 | 150.72 MHz | 160 MHz, failed |

Seeds 2 and 3 were run by hand with the same netlist and `--seed 2` and `--seed 3`.

| Resource | Used | Plan per sector |
|---|---|---|
| DP16KD | 6 | about 6 |
| TRELLIS_COMB | 2,569 | 900 (seed builder and output link) |
| TRELLIS_FF | 1,953 | |
| TRELLIS_RAMW | 83 | |

The six EBRs are two 512 x 36 lane RAMs (four list lanes of {valid, bin} per row) and two 1024 x 36 word RAMs (the listed hit words, two EBRs each). The seed store for 64 seeds sits in their spare words, so it takes no EBR of its own. The LUTs are about three times the plan's share for this unit, which puts about 6,700 more LUTs on the four sectors than the resource table assumes.

## Cause and fix

The first netlist ran at 100.69 MHz. Its worst paths started at EBR outputs without an output register (4.26 ns clock to output) and ran through the seed-word multiplexer into the record CRC, and through the lane compare into the emit stage. We added a second read register to every RAM, enabled together with the first, so the words stay aligned with their items.

The next limits were the row-state read of the list writer (a 256 x 6 LUT RAM read, the stamp compare and the forward multiplexer in one cycle) and a global stall signal. The stall came from the emit stage and enabled about 700 flip-flops in five stages. We split the list writer into read, update and write stages, and replaced the global stall by a credit-counted queue of eight items in front of the emit stage, so the fetch and compare stages never stall. The emit flags are registered with their item, and the record builder now makes each symbol one cycle before the stage that folds it into the CRC.

The record builder shifted a 108-bit register with three load sources. It now picks each symbol from the header, seed or trailer block by its step, and reads the next seed late enough that one 120-bit register holds it.

The pair matrix that the token stage built for every match (8 x 10 copy pairs through ten z0 bins) cost about 870 LUTs. The pair generator now finds the layer-3 copies of one layer-1 copy at a time from the token's row sets.

| Commit step | Max frequency (seed 1) | LUT4 |
|---|---|---|
| First netlist | 100.69 MHz | 3,065 |
| Two read registers, pipelined row state | 141.76 MHz | 3,106 |
| Row-serial pair generator, item queue, CRC stage | 137.97 MHz | 1,868 |
| Three-stage list writer, masked row sets | 151.88 MHz | 1,945 |
| Queue pointers one bit wider (correctness fix) | 145.16 MHz | 1,951 |
| Record symbols picked by step instead of shifted | 151.81 MHz | 1,880 |
| Closing token at the port, token load on a bare enable, unmasked row sets | 156.89 MHz | 1,863 |

## Remaining path

With the row sets masked when the token was taken, yosys mapped the mask onto the synchronous reset of the token registers, and the reset net hung off the load enable (7.57 ns, 132.07 MHz, on placer seed 3 of an intermediate netlist that already took the closing token). The row sets are now kept unmasked and masked where they are used.

All three seeds now fail inside the pair generator, at the change to the next layer-1 copy: the layer-3 copies of that copy are found through the fired bins and written to `p_cols`.

```
Info:   clk-to-q  0.40  0.40 Source builder.p_next_row_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.37 Source builder.p_cols_TRELLIS_FF_Q_6.M
Info: 1.87 ns logic, 4.50 ns routing
```

We tried to register the last-pair test with the copy state. The flag needs the count of the next copy's columns in the same cycle, and the unit fell to 128 MHz on all three seeds, so that change was taken back. A per-copy column table for each token would remove the path, at about 870 LUTs.

## Area pass at 140 MHz

With `LATENCY` at 950 and the image at 134% of the device's logic cells, the unit is now timed against 140 MHz and sized for area. We ran `make ooc-seed` (now `--freq 140`) and the same netlist with `--seed 2` and `--seed 3` on each commit below. The first row is the seed RTL as it stood at commit 1a431df.

| Commit | Change | LUT4 after synthesis | DPR16X4 | TRELLIS_COMB | TRELLIS_FF | Max frequency, placer seeds 1, 2, 3 |
|---|---|---|---|---|---|---|
| 1a431df | starting point | 1,845 | 83 | 2,551 | 1,953 | 147.56, 149.03, 151.52 MHz |
| 91c6b45 | lint fixes, budget stop without a drain, record freeze at `LATENCY` | 1,848 | 83 | 2,528 | 1,841 | 151.93, 146.28, 145.75 MHz |
| a23b23c | one-bit row stamps, bin in every lane, fired bins kept per copy | 1,699 | 51 | 2,197 | 1,832 | 141.14, 140.19, 141.46 MHz |

The unit stays at six DP16KD. The saving is 354 logic cells per sector, or 1,416 on the image.

Every DPR16X4 costs six logic cells after packing (four RAM LUTs and two RAMW LUTs), so the two 256 x 6 row-state RAMs were the largest single item, with 64 of the 83. The slot starts from the flywheel are at least 960 cycles apart, and at most 256 of those cycles carry a list hit, so the idle-cycle refresh reaches every row between two starts. One stamp bit is then enough, and the row state fits 256 x 4 (16 DPR16X4 per layer). A simulation assertion checks the full refresh pass at every slot start. It was seen to fire in a run with an extra slot start 200 cycles into a slot.

The list writer zeroed the bin bits of every lane after the new one. It now writes the bin into all four lanes and clears only their valid bits, which takes 64 LUT4 out of the write-data logic. The pair generator now keeps the fired bins of the current layer-1 copy in a register (`p_reach`) when it loads or steps a copy, and the z0 bin of each pair is found from it, instead of from the row sets through the one-hot copy for every pair (53 LUT4).

The worst path is still in the pair generator, now from `p_cols` through the last-pair test and the load signal into the synchronous reset that yosys made for `p_rows_left`:

```
Info:   clk-to-q  0.40  0.40 Source builder.p_cols_TRELLIS_FF_Q_9.Q
Info:      setup  0.29  7.09 Source builder.p_rows_left_TRELLIS_FF_Q.LSR
Info: 2.32 ns logic, 4.77 ns routing
```

We tried three more changes and did not keep them:

* The record's CRC step written as a masked XOR took about 290 LUT4 off the record synthesized alone, but nothing off the flattened unit, where ABC reaches the same logic from `crc32_next`.
* Write data of the shared RAMs with the unused store bits taken from one source gave no saving (1,703 against 1,699 LUT4).
* A 16-entry item queue fits the same LUT RAM, but did not change the `dense_budget_1001` result with the engine's token timing.

The remaining logic cells sit mostly in the seed builder (about 900 LUT4 synthesized alone, of which the two `columns` evaluations take about 105 each and the pair bins about 120), the record builder (symbol selection and CRC) and the shared RAM port multiplexers in `seed_unit`. The 19 DPR16X4 of the item queue hold 75-bit entries, of which the layer-2 word and road are 44 bits.

## Per-pair budget charge

The seed builder now charges every copy pair, so the drop of pairs without a seed before the queue and the match-level seed flag were taken out. We ran `make ooc-seed` on commit fe2d7fa and the same netlist with `--seed 2` and `--seed 3`.

| Commit | LUT4 after synthesis | DPR16X4 | TRELLIS_COMB | TRELLIS_FF | Max frequency, placer seeds 1, 2, 3 |
|---|---|---|---|---|---|
| a23b23c | 1,699 | 51 | 2,197 | 1,832 | 141.14, 140.19, 141.46 MHz |
| fe2d7fa | 1,734 | 51 | 2,222 | 1,826 | 134.70, 154.08, 150.11 MHz |

Seed 1 misses the 140 MHz target. Its worst path runs from `p_next_row` through the pair item into `p_cols` (1.87 ns logic, 5.55 ns routing), which is the pair generator path of the earlier runs with a worse placement. It still meets the 120 MHz core clock. The 35 extra LUT4 come from synthesis of the smaller builder and were not traced.

## Not checked

* The whole image was not synthesized again after the area pass, so the saving on the image is the unit figure times four.
* The 140 MHz runs pass with 0.2 to 1.5 MHz to spare. A placer seed that misses it by a little would still meet the 120 MHz core clock.
* Only the unit was timed. Its inputs and outputs are not constrained out of context, so the path from the engine's token register into `in_rows` (about four LUT levels) is not covered.
* The `ifndef SYNTHESIS` port assertions in `seed_unit` are checked in simulation only.
