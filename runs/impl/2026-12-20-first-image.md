# First synthesis and pack of the whole image

We ran `make synth pack` on a clean export of commit 612458b, the first commit in which every unit of the core exists. Synthesis took 15.4 minutes of wall time. Packing finished, and the utilisation check of `make pack` then failed, because the image needs a third more logic cells than the device has.

```
pack: TRELLIS_COMB uses 112661 of 83640
make: *** [mk/impl.mk:51: .../impl/pack.ok] Error 1
```

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 after synthesis | 83,598 | | |
| CCU2C after synthesis | 7,034 | | |
| TRELLIS_COMB after packing | 112,661 | 83,640 | 134% |
| TRELLIS_FF | 68,353 | 83,640 | 81% |
| DP16KD | 190 | 208 | 91% |
| MULT18X18D | 90 | 156 | 57% |
| IOLOGIC | 35 | 224 | 15% |
| TRELLIS_IO | 123 | 365 | 33% |
| EHXPLLL | 2 | 4 | 50% |

The 35 IOLOGIC cells are the 18 input DDR registers, the 16 output gearboxes and the input register of the mark. An earlier trial on a working tree with uncommitted engine files gave 116,400 LUT4 and 169,093 logic cells (202%). It is not reproducible from a commit, so it only shows the trend.

The excess is in the core units, which their out-of-context records size one by one. The top level, clocks and flywheel add a few hundred cells. No place and route of the whole image was run, because it cannot place.

Note that packing alone does not reject an image that is larger than the device. nextpnr reports 202% or 134% and finishes normally, so `make pack` reads the utilisation table of the pack log and fails on any resource above 100%, and also when the table is missing.

## Flow check on a stand-in image

To check the rest of the flow, we built the same top with the sector engines replaced by an idle stand-in (not committed) and ran `make synth pack pnr bit` with the release seed. The image holds the real links, lane merges, hit converters, output links, clocks and flywheel, 10,477 logic cells and 7,199 flip-flops.

The first routed run failed in the router, because nextpnr has no route from the REFCLK output of the core PLL, which fed the reference monitor. The monitor is now clocked from the reference pin. The second run routed, and `clk_core` missed 120 MHz on a path from the input register of the mark through the flywheel. The route from the I/O register into the fabric alone took 3.6 ns. Keeping the slot cycle compare off the path was not enough, so the mark is now registered once more in the fabric, and slots start one core cycle later.

| Run | Change | `clk_core` after routing | Worst `clk_core` path |
|---|---|---|---|
| 1 | first stand-in image | not routed | REFCLK net unroutable |
| 2 | reference monitor on the pin | 108.66 MHz | mark register to flywheel, 9.20 ns |
| 3 | cycle compare off the mark path | 109.57 MHz | mark register to flywheel, 9.13 ns |
| 4 | mark registered in the fabric | 131.82 MHz | hit FIFO read into a lane merge, outside the top level |

In run 4 every clock met its constraint. The link clocks reached 262 to 353 MHz against 240 MHz, and `clk_sys` 166 MHz against 125 MHz. The largest routed crossing delay into `clk_core` was 3.61 ns, from `clk_sys`.

```
Info: Max frequency for clock '$glbnet$clk_core': 131.82 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock '$glbnet$link_in_clk[2]$TRELLIS_IO_IN': 262.26 MHz (PASS at 240.04 MHz)
Info: Max frequency for clock '$glbnet$clk_sys': 166.42 MHz (PASS at 125.00 MHz)
```

The picture step of run 4 did not finish. ImageMagick spent more than 8 minutes of CPU on the 347,605 rectangles of the placement SVG and was stopped. `make pnr` now draws the filled rectangles (the placed cells) straight into a 640-pixel PNG with a short Python script, which takes about one second. Run 5 repeated the place and route of run 4 on the same netlist with that script, and `make bit` then wrote a 459,740-byte bitstream. Only the place and route ran again, so the content stamps held.

## Not checked

* The whole image was not placed or routed, so no figure here holds for it.
* nextpnr does not time the mark against the reference, and it does not model how the PLL compensates the feedback branch. The mark budget in the pin plan rests on assumed figures.
* Only the release seed was run on the stand-in image.
