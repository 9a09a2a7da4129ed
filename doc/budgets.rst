Sizes and margins
=================

We derive each main size of the design once here. Figures measured by a run are marked with the run that made them. Everything else is arithmetic from the geometry, the "Data formats and arithmetic" note and the device (83,640 LUTs, 208 EBRs and 156 multipliers).

Windows
-------

A 2 GeV/c track in 4 T has a radius of curvature of 1.667 m. Its phi at radius ``r`` is ``asin(r / 2R)`` from the vertex direction, and a transverse vertex displacement ``d0`` adds about ``d0 / r``. The bend from layer 2 is largest with the layer-2 module at the end of its range that is farthest from the other layer.

=========  =================  ===============  ================  ==================
Layer      Layer-2 radius     Bend, d0 = 0     Bend, d0 = 2 mm   Half-width needed
=========  =================  ===============  ================  ==================
1          375 mm             2.16 degrees     2.31 degrees      148 units
1          384 mm             2.31 degrees     2.47 degrees      158 units
3          375 mm             2.60 degrees     2.69 degrees      172 units
3          362 mm             2.83 degrees     2.92 degrees      187 units
=========  =================  ===============  ================  ==================

The half-width ``W_L`` is in 1/64 degree. With ``W_L <= 192`` the window from ``(p2 - W_L) >>> 3`` spans at most 49 bins, which is the 49-bit window. The sector window reaches 3 degrees beyond the sector on each side, so a window at the edge of the sector never needs a bin outside it. The default tables use ``W_1 = W_3 = 192``.

Band rows
---------

The ten z0 bins span 20 cm. On layer ``L`` they project onto a band of height ``20 cm x |1 - R_L / r2|``, widened by ``2 M_L``. A band of height ``D`` can touch ``floor(D / 1 cm) + 2`` rows when its edges fall inside rows, and the floors of the fixed-point projection can add one unit of 1/16 cm.

* At ``r2 = 375 mm`` the layer-1 band is 20 cm x (1 - 250/375) = 6.7 cm and the layer-3 band 20 cm x (525/375 - 1) = 8.0 cm. They touch at most 8 and 9 rows with small margins.
* At ``r2 = 384 mm`` the layer-1 band is 20 cm x (1 - 250/384) = 6.98 cm. Eight copies hold it only with ``M_1 = 0``.
* At ``r2 = 362 mm`` the layer-3 band is 20 cm x (525/362 - 1) = 9.0 cm, in fact 9.006 cm. With ``rho3 = 95045`` and ``z2 = -74.8 cm`` (``z2c = -1197``) the intervals run from row 6 to row 16, which is 11 rows, with no margin at all. Row 16 belongs to z0 bin 0 only, and copy 9 is the last.

This is why the table generator checks every module against the copies, and why a module table that would clip the band is rejected. Its band check, applied to one layer-2 radius at a time, gives the largest margins (in 1/16 cm) that 8 and 10 copies allow:

=============  =====  =====  =====  =====  =====  =====  =====
``r2`` (mm)    362    364    366    370    375    380    384
=============  =====  =====  =====  =====  =====  =====  =====
Largest M_1    6      5      5      4      2      1      0
Largest M_3    none   1      2      4      8      10     13
=============  =====  =====  =====  =====  =====  =====  =====

No pair of margins serves the whole range of 362 to 384 mm. The default geometry therefore keeps the layer-2 modules between 364 and 382 mm, the default tables have ``M_1 = 0`` and ``M_3 = 1``, and the table generator rejects any module table whose band needs more rows than the copies. The design review keeps the full range as an open finding.

After the change to eleven z0 bins the span is 22 cm and the copies become 9 and 11. The generator then accepts the default geometry with ``M_1 = M_3 = 2``, and the eleven-bin model run (seed 8, 1,000 sector events at full occupancy, commit 1cfebce) seeds 99.48% of tracks in acceptance with at most 147 work units. That run counted one unit per match or per seed, against the budget of 176 units of the time. The same band check at eleven bins gives:

=============================  =====  =====  =====  =====  =====  =====  =====
``r2`` (mm)                    362    364    366    370    375    380    384
=============================  =====  =====  =====  =====  =====  =====  =====
Largest M_1, 9 copies          9      8      8      6      5      3      2
Largest M_3, 11 copies         0      2      3      6      9      12     15
Largest M_3, 12 copies         8      10     11     14     17     20     23
=============================  =====  =====  =====  =====  =====  =====  =====

Nine and eleven copies take the whole range only with ``M_3 = 0``, which leaves no room for the stagger of the layer-3 modules. With the default margin of 2 the module at 362 mm needs 12 layer-3 copies. Stores of 9 and 12 copies take 4 x (9 + 12) x 2 = 168 EBRs, and with the other block RAMs of "Device resources" the board needs 240 EBRs, more than the 208 of the device. Even 9 and 11 copies need 232. The change to eleven bins therefore needs some of the other block RAMs moved to distributed RAM first.

Link load
---------

At full occupancy a sector has 112 hits per layer. The upstream sends each layer's hits in the board's 40 degrees, plus the slivers of the neighbouring boards that a sector window needs. With the requirement's slivers of 2.15 degrees on layer 1 and 2.58 degrees on layer 3, the board receives on average 496, 448 and 506 hits on layers 1, 2 and 3, which is the requirement's 1,450. The hits of a layer are dealt alternately onto its two links.

=========  ==============  =================  ==============================
Layer      Hits per link   Frame (symbols)    Symbols to the last hit word
=========  ==============  =================  ==============================
1          248             680                672
2          224             616                608
3          253             696                688
=========  ==============  =================  ==============================

A frame is 16 symbols of header and trailer plus 8 symbols for every three hits. The upstream must end every frame at the pins by cycle 720, which allows 264 hits on a link. The receive path then has 24 cycles to the binner deadline at cycle 744, so a hit is late only when its own word reaches the pins after cycle 720, which takes 268 hits or more on one link.

The sliver hits vary from event to event. On layer 3 each neighbouring sector contributes a binomial number of hits, with 112 trials at 0.258, so a layer has ``448 + Bin(224, 0.258)`` hits and the busier link half of them, rounded up. The busier link exceeds 264 hits, so that its trailer passes cycle 720, when the layer has 529 or more (0.04% of full-occupancy events). Its trailer is then not parsed by cycle 744, and every sector that the link feeds sends a flagged empty record for the event, which with the default map is all four. Hits are lost only at 535 or more (0.001%). Layer 1, with 0.216 per trial, passes 264 hits in fewer than one event in a million.

The full-occupancy model run (model statistics at commit 714cc7e, seed 7, frames of 10,000 events with binomial sliver counts) gives a mean of 241.16 hits per link frame and a longest frame of 265 hits, whose hit words end at symbol 720 and whose trailer ends at 728. None of its hits is late. That frame is the one of 60,000 over the allowance, so one event in 10,000 at full occupancy is sent as flagged empty records. The model run does not apply this flag, so its efficiency below leaves that loss out.

Search load
-----------

The same model run measures the search against its budgets over 2,000 sector events at full occupancy. It seeds 99.27% of 18,481 tracks in acceptance, against the specification's 98%, and no record is truncated. The run was made before the budget became 160 units charged per copy pair, and it counted one unit per match, or one per seed, against 176 units.

===========================  ======  ================  =====  ======
Per sector event             Mean    99th percentile   Max    Limit
===========================  ======  ================  =====  ======
Layer-2 hits listed          111.94  112               112    112
Work units                   120.97  132               139    176
Extraction stalls            8.25    19                24
Seeds sent                   33.64   51                56     64
Row-list overflow            0.52    3                 5
===========================  ======  ================  =====  ======

Its largest event took 139 units, which is also under the present 160. Under the present count every match costs at least as much, so the work units above are lower bounds until the run is repeated.

The largest loss is the row list of four hits, which misses 0.37% of tracks. Hits referred beyond row 0 or 239 cost another 0.27%. The fake seeds (24.47 per sector event on average) have no target in the specification and are reported only.

Output record
-------------

A seed is 112 bits and is sent as ten 12-bit symbols with eight zero bits in front, so that every seed starts on a symbol boundary. A record of 64 seeds is 8 + 640 + 8 = 656 symbols. The plan packed seeds without padding and counted 604 cycles. We keep the padded record of the formats note because it still ends at cycle 1,606 of its slot, before the next slot's search at 1,708 and the next record at 1,910. An output link is busy for at most 656 of every 960 cycles.

SDRAM
-----

The SDRAM is 32 bits wide at 125 MHz, 4.0 Gb/s at its pins. The specification's 70% efficiency leaves 2.8 Gb/s for spy writes, readout and replay.

=====================================  ===============  ===========================================
Traffic                                Bits per event   Rate
=====================================  ===============  ===========================================
Spied input frames, full occupancy     47,808           3,984 symbols on six links
Spied records, 64 seeds per sector     31,488           four records of 656 symbols
Spied event                            79,296           every eighth event, 1.24 Gb/s
Spied event at the input allowance     83,328           six links busy for 720 symbols
Replay event, full occupancy           47,808           every fourth slot at most, 1.49 Gb/s
=====================================  ===============  ===========================================

Spy writes and replay together need 2.73 Gb/s against 2.8 Gb/s. Readout happens only while the ring is frozen, when no spy writes take place, so readout and replay need at most 1.0 + 1.49 = 2.49 Gb/s. The specification gives 75 kbit per spied event with the plan's shorter records, and our padded records raise the worst case to 79.3 kbit. Both round to the specification's 1.2 Gb/s.

The spy buffer of 4 EBRs (73,728 bits) takes the input burst of 8.64 Gb/s. With replay running, the spy drain is 2.8 - 1.49 = 1.31 Gb/s. An event at the input allowance then leaves 51,840 - 7,860 = 43,980 bits in the buffer at cycle 720, and 65,800 bits when its last record ends at cycle 1,606, which is 89% of the buffer. The buffer empties long before the next spied event eight slots later.

The ring takes 31 MiB (260,046,848 bits) of the 32 MiB device, which holds 3,467 spied events of 75 kbit, or 3,279 of our worst-case full-occupancy events. The last 1 MiB holds the replay events, 175 at full occupancy. The replay buffer of 3 EBRs (55,296 bits) holds one replay event up to the input allowance (51,840 bits).

Device resources
----------------

The pattern stores are the largest block. A search of one layer-2 hit per cycle reads 18 copies of 4 chunks, which is 72 reads of 18 bits per cycle per sector. An EBR gives two, so each sector needs 36 EBRs and the board 144.

======================================  ========  ==================  ===========  ===============
Unit                                    EBRs      EBRs, eleven bins   Multipliers  State
======================================  ========  ==================  ===========  ===============
Pattern stores, 4 x (8 + 10) x 2        144       160                 0            built
Layer-2 lists, 4 x 2                    8         8                   0            built
Road search hit information, 4 x 4      16        16                  0            built
Binner write logs, 8                    8         8                   0            built
Seed units (row lists, seed stores)     24        24                  0            built
Link hit FIFOs, 6                       6         6                   0            built
Hit converters, layers 1 and 3          0         0                   2            built
Projections, 4 x 2 x 11                 0         0                   88           built
Spy buffer                              4         4                   0            not built
Replay buffer                           3         3                   0            not built
MAC buffers                             3         3                   0            not built
Total                                   216       232                 90
======================================  ========  ==================  ===========  ===============

The packs of the whole image at commits 612458b and cfe2d87 used 190 EBRs and 90 multipliers. Commit 3d77936 then moved the hit information of the road search into four block RAMs per sector, so the built units now take 206 of the 208 EBRs. This count is arithmetic and has not been seen in a pack yet. The spy, replay and MAC buffers would bring the board to 216, which is 8 more than the device has, and the change to eleven bins to 232. The buffers need 8 EBRs moved to distributed RAM, for example the layer-2 lists. The eleven-bin change needs 24, more than the layer-2 lists and the link hit FIFOs hold together (14). Every projection uses one multiplier per edge. Link symbol FIFOs, module tables and road enables sit in distributed RAM and registers.

Logic is the limit that the design does not meet yet. The plan estimated 60,000 LUTs (72% of the device). The first synthesis and pack of the whole image, at commit 612458b, needed 112,661 logic cells (``TRELLIS_COMB``) of the 83,640, which is 134%, with 68,353 flip-flops (81%), and ``make pack`` fails on it. One search core alone took 23,000 to 25,000 logic cells out of context, so four of them exceed the device. Since that run the units have been cut:

* the copy envelope took about 1,900 logic cells off each search core (search core run 14, commit 9276fc2),
* the seed unit went from 2,551 to 2,222 logic cells per sector (seed unit runs, commits a23b23c and fe2d7fa),
* the input links and hit converters went from about 9,450 to about 8,320 LUTs (link run record, commit 037416e).

With these cuts and the smaller road search and band projection in place, the pack of the whole image at commit cfe2d87 needed 86,395 logic cells of the 83,640 (103%), with 44,620 flip-flops (53%), and ``make pack`` still fails on it. Later commits took about 1,430 more ``TRELLIS_COMB`` off each search core out of context (17,970 at cfe2d87, 16,541 at eef576a), about 5,700 over four sectors. With them and the budget stop, the pack of the whole image at commit 2934755 needs 80,364 logic cells (96%), 44,776 flip-flops (53%) and 206 of the 208 EBRs, and ``make pack`` passes. The placement on four seeds then finished, but at this density nextpnr estimates the core clock at 57 to 65 MHz against 120 MHz, so the logic must come down to about 80% of the device and the engines must be floorplanned.

The specification's own estimate is 53,000 LUTs, 140 RAMs and 96 multipliers. The pattern stores alone need 144 EBRs, more than that estimate's total, because one layer-2 hit per cycle needs 18 window reads per cycle per sector. The specification names its LUT and RAM figures as estimates, so we keep the device's capacity as the limit and record the difference here.
