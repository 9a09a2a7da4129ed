# Input link receiver placed and routed, 320 and 160 MHz

One `link_rx` was synthesized inside a small timing wrapper and placed and routed with its pins, a third above its clocks: 320 MHz on the forwarded link clock and 160 MHz on the core clock. The receiver cannot run out of context because nextpnr places DELAYF and IDDRX1F only at a pad. The wrapper therefore gives the unit its three lanes and forwarded clock on left-bank pins (LVDS) and puts the 60 core-side inputs and outputs behind a scan chain of core-clock flops. The lane merge and both hit converter variants were run out of context at 160 MHz.

```
make ooc-link LINK_SEED=<n>
yosys 0.69: read_verilog -lib +/ecp5/cells_bb.v, read_slang, synth_ecp5
nextpnr-ecp5 0.11.1 --85k --package CABGA554 --speed 8 --lpf tb/link/link_rx_timing.lpf --seed <n>
nextpnr-ecp5 0.11.1 ... --out-of-context --pre-pack (clk_core at 160 MHz), for the core-side units
```

## Result

The first placed run had the delay training in the 240 MHz domain and reached 113.6 MHz there. We moved the training state machine to the core clock, which leaves only the sample history, two measurement engines and the symbol gearing on the link clock, and then took the remaining paths down to two LUT levels. The last row is commit 5f6ed6e, which also changed the training rules (see below) and meets both clocks on all four seeds.

| Run | Commit | clk_link (MHz) | clk_core (MHz) | Seed |
|---|---|---|---|---|
| Training on the link clock | 25161c9 (with the FIFO declaration order fixed) | 113.56 | 152.72 | 1 |
| Training on the core clock | 1b88d96 | 177.90 | 161.11 | 1 |
| Pipelined FIFO flags and parser | 0b14bae | 299 to 319 | 145 to 165 | 1 to 4 |
| Delay controls re-timed, nibble pick split | c8a37bc | 314.56 to 370.78 | 167.17 to 176.27 | 1 to 4, seed 2 failed the link clock |
| Frame-aware tap decisions | 5f6ed6e | 346.02 | 167.70 | 1 |
| | | 351.99 | 174.13 | 2 |
| | | 356.89 | 170.04 | 3 |
| | | 327.55 | 172.09 | 4 |

```
Info: Max frequency for clock '$glbnet$clk_link$TRELLIS_IO_IN': 346.02 MHz (PASS at 320.00 MHz)
Info: Max frequency for clock '$glbnet$clk_core$TRELLIS_IO_IN': 167.70 MHz (PASS at 160.00 MHz)
```

At c8a37bc the worst core path ran from the parser's remaining hit count through its block counter (2.65 ns logic, 3.31 ns routing), and the worst link path was the symbol FIFO write pointer.

| Core-side unit (seed 1 to 4) | Fmax (MHz) | LUT4 + CCU2C | FF | Other |
|---|---|---|---|---|
| `lane_merge` (one flag in place of two hit counts, 6c18f8e) | 182.7 to 204.0 | 193 + 20 | 74 | |
| `hit_convert`, layer 1 | 173.9 to 182.9 | 303 + 50 | 414 | 1 MULT18X18D, 20 DPR16X4 |
| `hit_convert`, layer 2 | 182.1 to 191.2 | 468 + 8 | 562 | 40 DPR16X4 |

## Cause and fix

The training kept a run length, best run and target per lane and compared them in one state machine on the 240 MHz clock. Its enables went through up to eight LUT levels. DELAYF has no clock of its own in the primitive list, but nextpnr times LOADN and MOVE against the IOLOGIC clock, so the controls are now driven from the core domain as a level and a toggle per step, re-timed by two flops on the link clock and turned into one MOVE cycle. The link domain only measures a window when asked and reports clean and signature bits, which the core reads after a synchronized done toggle.

A second fault showed once the testbench added lane jitter. A lane near an eye edge was measured again while a frame passed on the other lanes and sooner or later looked clean, which widened its eye. Every lane is now decided on the first window that is not unclean on all three lanes. LOADN is also held until the tap 0 window has come back, because a LOADN pulse sent while the link clock was stopped was lost and the sweep then ran on a delay that was already near the top of its range. These changes are in the last row of the table.

The other fixes were routine: registered FIFO level and full flags (full is raised two entries early), a flat gray-to-binary conversion, one-hot nibble selects with the pick split over two cycles, frame block checks made one symbol early, and a two-register output buffer behind the hit FIFO block RAM, whose 4.26 ns clock-to-out had left too little of the period.

## Resources

At b26089e, `link_rx` alone (without the wrapper) took 1,016 LUT4, 172 CCU2C, 1,128 FF, 3 DPR16X4 and 1 DP16KD. Counting a CCU2C as two LUTs that is about 1,360 LUTs a link, against the plan's 900 for a link receiver with its share of the conversion. Six links and three converters came to about 9,450 LUTs against 5,400 in the plan, and the whole image does not fit the device.

## Area cut

Two items took most of the space that did no work.

- The parser loaded each finished block into a three-entry queue from a registered 96-bit copy of the block, and stepped its CRC three ways (whole symbol, the low nibble after the sync word, the high nibble before the CRC word). Hit words now go to the hit FIFO as soon as their last symbol is in (symbols 2, 5 and 7 of a block), and the start and end entries at the block end. The CRC register is preset to the state that reaches `0xFFFFFFFF` after the last 20 bits of the sync word, steps by whole symbols over the CRC word as well, and a good frame leaves a zero residue. At the last symbol the check is a 20-bit zero test and a 12-bit compare. The FIFO entries and their order are unchanged, and they arrive up to three cycles earlier.
- Each hit converter kept its module table in LUT RAM behind 64 written flags and a default ROM of 18 bits by 64 per table, so a core reset could bring the defaults back. The interface specification asks for the opposite (the tables keep the host's contents through every core reset). The LUT RAMs now start from the generated defaults at configuration and have no reset, which removes the ROMs and flags.

The training state machine, counter widths and FIFO depths were looked at and left alone. The training counters are sized by its tap and window budgets, the counters are 16 bits at the ports, and the FIFOs are one DP16KD and three DPR16X4.

Synthesis with `synth_ecp5`, the unit alone:

| Unit | Before (b26089e) | After (037416e) |
|---|---|---|
| `link_rx` | 1,016 LUT4, 172 CCU2C, 1,128 FF | 939 LUT4, 172 CCU2C, 910 FF |
| `hit_convert`, layer 1 | 303 LUT4, 50 CCU2C, 414 FF | 125 LUT4, 50 CCU2C, 350 FF |
| `hit_convert`, layer 2 | 468 LUT4, 8 CCU2C, 562 FF | 153 LUT4, 8 CCU2C, 434 FF |
| Six links and three converters, CCU2C as two LUTs | about 9,450 LUTs | about 8,320 LUTs |

Placed and routed timing, seeds 1 to 4, with the constraints of the table above (320 and 160 MHz):

| Unit | Before (b26089e) | After (037416e) |
|---|---|---|
| `link_rx`, `clk_link` (MHz) | 327.55, 329.71, 331.35, 313.28 | 300.57, 347.10, 302.76, 354.23 |
| `link_rx`, `clk_core` (MHz) | 174.13, 172.65, 165.92, 170.82 | 171.82, 174.06, 176.43, 170.94 |
| `hit_convert`, layer 1 (MHz) | 179.31 (seed 1) | 187.16, 179.34, 178.95, 184.84 |
| `hit_convert`, layer 2 (MHz) | 191.17 (seed 1) | 306.75, 300.57, 309.89, 302.94 |

```
Info: Max frequency for clock '$glbnet$clk_core$TRELLIS_IO_IN': 171.82 MHz (PASS at 160.00 MHz)
ERROR: Max frequency for clock '$glbnet$clk_link$TRELLIS_IO_IN': 300.57 MHz (FAIL at 320.00 MHz)
```

The link clock misses 320 MHz on seeds 1 and 3 after the cut, and it missed it on seed 4 before. The worst link path is the same in both trees, the gray-to-binary conversion of the read pointer in the symbol FIFO (1.12 ns logic, 2.21 ns routing on seed 1), which the cut did not touch. Yosys builds it as a chain of four LUTs. Every seed stays above 280 MHz on the link clock and 135 MHz on the core clock, which are the floors for this change, but `make ooc-link` fails on those seeds because it keeps the 320 MHz constraint.

`make tb-link` passed 7,797 checks after the cut. Its core reset check now expects the written layer-2 ratios to survive the reset.

## Not checked

- Only the receiver was placed with pins. The clock and pin plan of the full image (PCLK pins, CLKDIVF, edge clocks) was not part of this run.
- Cross-domain paths are reported by nextpnr but not constrained. The quasi-static measurement results and the gray pointers are the only data crossing, and their delays (2.9 ns worst) were read from the log, not checked against a bound.
- The DELAYF step of 25 ps and its 128 taps are the simulation model's assumptions. They were not checked against the device data sheet, so the training time and eye width in the testbench are only as good as that figure.
- The DPR16X4 cells of the converters carry the default tables as INITVAL in the synthesized netlist. That nextpnr and ecppack carry them into the bitstream was not checked.
- The `link_rx` figures before the cut were taken again at b26089e on this tool version. They differ from the rows of 5f6ed6e above, which came from an earlier tree.
