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

No pair of margins serves the whole range of 362 to 384 mm. The default geometry of the model therefore keeps the layer-2 modules between 364 and 382 mm, and the default tables have ``M_1 = 0`` and ``M_3 = 1``. With 9 and 11 copies at ten z0 bins the whole range would take margins up to ``M_1 = 8`` and ``M_3 = 7``, at 16 more EBRs. The design review lists this as an open finding.

After the change to eleven z0 bins the span is 22 cm and the copies become 9 and 11. The generator then accepts the default geometry with ``M_1 = M_3 = 2``, and the eleven-bin model run (seed 8, 1,000 sector events at full occupancy) seeds 99.46% of tracks in acceptance with at most 147 work units.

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

A frame is 16 symbols of header and trailer plus 8 symbols for every three hits. With the frame starting at the pins in the mark's cycle and a receive path of 24 cycles, a link delivers up to 258 hits before the binner deadline at cycle 720.

The full-occupancy model run (model statistics with seed 7, 10,000 events for the frames) gives at most 251 hits and 680 symbols to the last hit on any link, and no frame past cycle 696. Its generator places exactly 102 random hits per layer and sector, however, so the sliver counts have no spread.

The sliver hits do vary from event to event in the detector. On layer 3 each neighbouring sector contributes a binomial number of hits, with 112 trials at 0.258, so a layer has ``448 + Bin(224, 0.258)`` hits. The busier link exceeds 258 hits when the layer has 517 or more, which happens in 5.3% of full-occupancy events. Its last block of three hits is then dropped as late and counted. A sliver of 2.92 degrees, which the layer-2 modules at 362 mm would need, raises that to 33%. A model run with a binomial sliver count is still needed to confirm this. Until then we take the upstream to send the requirement's slivers.

Search load
-----------

The same model run measures the search against its budgets over 2,000 sector events at full occupancy. It seeds 99.35% of 18,533 tracks in acceptance, against the specification's 98%, and no record is truncated.

===========================  ======  ================  =====  ======
Per sector event             Mean    99th percentile   Max    Limit
===========================  ======  ================  =====  ======
Layer-2 hits listed          111.95  112               112    112
Work units                   121.02  134               142    176
Extraction stalls            8.30    20                29
Seeds sent                   33.56   53                64     64
Row-list overflow            0.47    3                 5
===========================  ======  ================  =====  ======

The largest loss is the row list of four hits, which misses 0.55% of tracks. The fake seeds (24.3 per sector event on average) have no target in the specification and are reported only.

Output record
-------------

A seed is 112 bits and is sent as ten 12-bit symbols with eight zero bits in front, so that every seed starts on a symbol boundary. A record of 64 seeds is 8 + 640 + 8 = 656 symbols. The plan packed seeds without padding and counted 604 cycles. We keep the padded record of the formats note because it still ends at cycle 1,592 of its slot, before the next slot's search at 1,684 and the next record at 1,896. An output link is busy for at most 656 of every 960 cycles.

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

The spy buffer of 4 EBRs (73,728 bits) takes the input burst of 8.64 Gb/s. With replay running, the spy drain is 2.8 - 1.49 = 1.31 Gb/s. An event at the input allowance then leaves 51,840 - 7,860 = 43,980 bits in the buffer at cycle 720, and 65,900 bits when its last record ends, which is 89% of the buffer. The buffer empties long before the next spied event eight slots later.

The ring takes 31 MiB (260,046,848 bits) of the 32 MiB device, which holds 3,467 spied events of 75 kbit, or 3,279 of our worst-case full-occupancy events. The last 1 MiB holds the replay events, 175 at full occupancy. The replay buffer of 3 EBRs (55,296 bits) holds one replay event up to the input allowance (51,840 bits).

Device resources
----------------

The pattern stores are the largest block. A search of one layer-2 hit per cycle reads 18 copies of 4 chunks, which is 72 reads of 18 bits per cycle per sector. An EBR gives two, so each sector needs 36 EBRs and the board 144.

========================================  ===========  ==================  ===============
Unit                                      EBRs         EBRs, eleven bins   Multipliers
========================================  ===========  ==================  ===============
Pattern stores, 4 x (8 + 10) x 2          144          160                 0
Binner write logs, 8                      8            8                   0
Row lists and seed buffers, 4 sectors     24 at most   24 at most          0
Hit converters, layers 1 and 3            0            0                   2
Projection, 4 sectors                     0            0                   8 to 88
Spy buffer                                4            4                   0
Replay buffer                             3            3                   0
MAC buffers                               3            3                   0
Total                                     186          202                 10 to 90
========================================  ===========  ==================  ===============

The EBR budget uses 89% of the device now and 97% after the change to eleven bins. The multiplier count depends on whether the projection forms the constant edge term with adders (2 multipliers per sector) or with one multiplier per edge (22 per sector), which the formats note allows either way. Link symbol FIFOs, module tables and road enables sit in distributed RAM and registers.

The plan estimates 60,000 LUTs (72% of the device), dominated by the road finder's residual shifters and road arrays. Synthesis figures will replace this estimate once a synthesis run of the whole image is recorded.

The specification's own estimate is 53,000 LUTs, 140 RAMs and 96 multipliers. The pattern stores alone need 144 EBRs, more than that estimate's total, because one layer-2 hit per cycle needs 18 window reads per cycle per sector. The specification names its LUT and RAM figures as estimates, so we keep the device's capacity as the limit and record the difference here.
