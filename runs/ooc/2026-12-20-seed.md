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

## Not checked

* Only the unit was timed. Its inputs and outputs are not constrained out of context, so the path from the engine's token register into `in_rows` (about four LUT levels) is not covered.
* The `ifndef SYNTHESIS` port assertions in `seed_unit` are checked in simulation only.
