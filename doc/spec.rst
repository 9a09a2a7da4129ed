Seeding board design
====================

The board seeds track segments for four adjacent 10-degree sectors of a three-layer barrel and sends each sector's seeds to the fitters a fixed time after the event's timing mark. Six LVDS input links bring the hits of an event. Each sector has its own engine, which bins layer-1 and layer-3 hits into bit patterns and then searches the patterns in two cycles per layer-2 hit with the Tiny Triplet Finder method (see *The Tiny Triplet Finder as a Versatile Track Segment Seeding Engine for Trigger Systems*, sections I and II). Each engine drives one LVDS output link. A 256 Mbit SDRAM keeps a ring of spied events and a set of replay events, and a gigabit Ethernet port carries register, table and spy traffic for the host.

Every format and every piece of integer arithmetic that the RTL and the Python model share is fixed in the "Data formats and arithmetic" note.

Geometry and acceptance
-----------------------

The barrel has three layers at nominal radii of 250, 375 and 525 mm in a 4 T solenoid field, 240 cm long in z. Each layer is built of modules, and every module has its own radius, which the host loads as a ratio in the module table. Layer-2 modules lie between 362 and 384 mm. Layer-1 and layer-3 modules have a small stagger around their nominal radius.

Nine boards cover the barrel. A board owns 40 degrees of layer-2 phi, split into four sectors of 10 degrees. A sector owns every layer-2 hit in its 10 degrees and looks at layer-1 and layer-3 hits in a window of 16 degrees, from 3 degrees below the sector to 3 degrees above it. Board-local phi and z, the sector windows and the bin numbering are defined in the "Data formats and arithmetic" note.

A track is in acceptance when all of the following hold:

* transverse momentum above 2 GeV/c,
* ``|z0| <= 10 cm``, with the vertex displaced transversely by up to 2 mm,
* one hit on each of the three layers, all within the 240 cm of the barrel,
* its layer-2 hit in one of the board's four sectors.

Seeding efficiency is counted over these tracks only. The bend of such a track between layer 2 and the other layers sets the window half-widths ``W_L``, which "Sizes and margins" derives.

Input and hit conversion
------------------------

Every link carries hits of every layer. The upstream deals the hits of each layer round-robin over the six links and orders each frame by layer: first the layer-1 and layer-3 hits in any mix and order, then the layer-2 hits, interleaved over the four sectors. The frame header and trailer give both section lengths. The frame start window and the two section allowances are interface figures that the upstream must meet, and "Event timing and the mark flywheel" derives them.

Each link's hit converter looks up the hit's module. Layer-1 and layer-3 hits get a row referred to the nominal radius through the module ratio ``sigma``. Layer-2 hits keep their raw phi and z and carry ``rho1`` and ``rho3`` of their own module to the projection. The router then sends a hit to every sector whose window holds it, which is at most two. A hit from an absent module, a hit whose row falls outside the barrel and a hit in the wrong section of its frame are dropped and counted.

Every result depends only on the frame contents, never on the arrival times of the links. The layer-2 hits of a sector are merged in the order of their keys (hit index, then link), and the merge holds back a link that is ahead. The layer-1 and layer-3 hits reach the binners in whatever order they arrive, up to six in a cycle, and binning is made independent of that order. The formats note defines the keys and both rules.

Binning and the pattern store
-----------------------------

Each sector keeps two pattern stores, one for layer 1 and one for layer 3, with 0.125-degree bins over its 128-bin window and 1 cm rows over 240 rows. A store is split into banks by row, 9 banks for layer 1 and 11 for layer 3 (9 and 12 at eleven z0 bins), so that any band of that many consecutive rows lies in different banks. Each bank is one EBR in 1K x 18 true dual-port mode and holds four address pages.

Each binner has a FIFO in block RAM that holds 256 hits (``BINNER_FIFO_DEPTH``) in two banks of 128. Bank 0 takes one hit a cycle from links 0 to 2 and bank 1 one from links 3 to 5, so the FIFO takes up to two hits a cycle, and the banks keep no order between them because binning does not depend on it. The binner takes one hit a cycle from it and sets the hit's bit by read-modify-write in the one bank that holds its row. Back-to-back hits to one word are forwarded through an address compare, so none is lost. A hit that the FIFO does not take in its cycle, because another link of its half was chosen or the bank is full, waits at its link (``bin_ready`` low). Six busy links bring up to 2.25 hits a cycle, so part of a burst waits in the links' own hit FIFOs. The engine testbench's burst of 336 hits on six links fills the FIFO to 172 entries.

The store is cleared between events in one cycle by stepping the address page. Each event slot writes and searches its own page, and during the slot a scrub zeroes the whole page that the next slot will use, which the event three slots earlier wrote. The scrub writes through a port that neither the binner nor the search uses in that cycle. It needs no write log and puts no limit on the number of hits of an event. The search of a slot waits until both scrubs have ended. A scrub that has not ended when the next slot starts is abandoned and sets a sticky overrun flag (the formats note gives the rule). "Sizes and margins" shows that this cannot happen within the specification.

After any core reset every word of every page is zeroed. The clear uses both ports of every EBR and takes 512 cycles. The engine's ``ready`` stays low until the clear is done, and no event is accepted before.

Projection and windows
----------------------

For each layer-2 hit the engine projects the eleven z0 bin edges (twelve after the change to eleven bins) onto layers 1 and 3 with the ratios of the hit's own module, layer 1 in the first cycle of the hit and layer 3 in the second, with one multiplier per edge in each sector. The projected interval of every z0 bin is widened by the margin ``M_L``. The margin covers the remainder left by the stagger of the layer-1 and layer-3 modules after their z has been referred to the nominal radius, and the spread of the displaced vertex. The lowest row of the intervals is the band base, and each z0 bin has a mask of the band rows that its interval covers (its row set).

The window of each layer starts ``W_L`` below the layer-2 phi and is 49 bins wide. Every bank of a layer is read at the same chunk addresses of its rows in the band, both ports in both cycles, which gives four chunks of 16 bits. Four chunks cover any 49-bit window whatever its start, and one residual shift of 0 to 15 bits per bank aligns every window to the layer-2 hit. The row sets are rotated into bank order inside the engine, never the data.

The band must fit in the band rows for every layer-2 module and every z2. The table generator checks each module against the band rows and rejects a table that would clip the band. "Sizes and margins" derives the number of band rows from the layer-2 radius range of 362 to 384 mm.

Not every band row can serve every z0 bin. The table generator derives, for each bin, the band rows that its row set can cover for any layer-2 radius from 362 to 384 mm (in steps of 0.25 mm), any margin up to the larger of 3 and the largest generated margin of either layer (one limit for both layers), and any z2, leaving out the positions whose band does not fit. It writes this row envelope into the generated table package (``ENVELOPE1``, ``ENVELOPE3``). The road search wires only the band rows inside it, and the model cuts its row sets in the same way. A row-set bit outside the envelope is dropped and counts as a band clip. The generator rejects a module table or margin that would put a row outside the envelope, so only a host table that the generator would refuse can cause such a cut.

Roads and extraction
--------------------

For each z0 bin the windows of the band rows in its row set are ORed into one layer-1 window and one layer-3 window. Each window pair is ANDed against one shared set of roads, a fixed box of (a, b) window-bit offsets written by the table generator, with a host-loaded enable per road. A road fires in bin ``k`` when it is enabled and both of its bits are set in bin ``k``. The OR over the bins gives the road's match.

The search takes two cycles per layer-2 hit. The shifters and the projection multipliers serve layer 1 in one cycle and layer 3 in the other, and the road array takes half of the layer-1 banks in each cycle. A sector's search starts once every link has passed its on-time layer-1/3 hits to the binner FIFOs (at cycle 748 at the latest), the sector's binners have drained and both page scrubs have ended, and it takes the layer-2 hits in list order as they arrive. Matches of a hit are extracted in passes of two cycles, up to two a pass in ascending road index, so a hit with ``k`` matches takes ``2 * ceil(k / 2)`` cycles of the extraction and holds the search for whole passes. Each match carries its fired bins and the band rows that hold its layer-1 and layer-3 bits (``rows1``, ``rows3``). The same phi bin can be set in several rows of a band, and only this row information lets the seed builder find the right hits.

Seed building
-------------

The seed builder keeps, for every row of layers 1 and 3, a list of the four hits of that row with the lowest keys, in key order. Every further hit of the row still sets its bit in the store but is not listed, and counts as a row overflow. The list therefore does not depend on the order in which the hits arrived.

For a match, the builder visits the pairs of band rows (layer-1 row ``i``, layer-3 row ``j``) that hold the match's bits and share a fired bin. Within a pair it takes every listed layer-1 hit of the road's bin, and for each of those every listed layer-3 hit of the road's bin. Each combination is one seed of 112 bits. The order of pairs and hits is fixed by the formats note. A (road, pair) is visited once per layer-2 hit, so a triplet cannot be sent twice and no separate de-duplication is needed.

A record holds at most 64 seeds. The search and the seed builder share one work budget of 160 units per event. A layer-2 hit without a match costs one unit. A match costs one unit for each of its band-row pairs, or one per seed for a pair that gives several, so a pair whose lists give no seed still costs one. When the next unit would exceed the budget, the search stops, the record is flagged as truncated and the unfinished layer-2 hits are counted. Seeds beyond 64 still spend budget, so the contents of a record never depend on the pipeline.

Every token that the road search sends costs the builder at least one unit, and a match with several pairs or seeds costs more. The road search therefore stops when the seed unit signals that the budget is spent (``budget_stop``), after 160 tokens, or at its forced stop nine cycles before ``L``, and then sends one closing token for the layer-2 hits that it has not finished. The closing token has ``match`` low and ``last`` high, its ``l2_index`` is the first unfinished hit and its ``road`` field holds the number of unfinished hits. The seed unit adds that number to ``l2_unsearched`` and flags the record truncated. A forced stop while budget is left also truncates the record. The event timing note shows that no full-occupancy event within the interface figures reaches the forced stop.

Output records
--------------

Every sector sends exactly one record per event slot, starting exactly ``L = 936`` core cycles after the slot starts on its mark. The only slots without records are those of a flywheel that is not locked and those after a core reset whose event number is still unknown at cycle 744. The record holds a header block, the seeds at ten symbols each, and a trailer block with four per-event counters and a CRC. A record is flagged empty when a link in the sector's entry of the link-to-sector map has not delivered its frame of the slot (the rules are in "Event timing and the mark flywheel"), when the slot ran without a mark, in the empty slot of a mode switch, and in a replay slot that gets no replay event. An empty record still has its header, trailer and CRC, so the fitters count every event.

Limits and counters
-------------------

Every limit drops what exceeds it and counts it, or holds it without loss. The four counters that the fitters need per event are in the record trailer. The others are registers of the interface note. The link counters and ``LATE2`` count on over the slots in 16 bits and wrap, while the engine's counts (``L2_OVERFLOW``, ``LATE1``, ``LATE3``, ``BAND_CLIP``) belong to the running slot, are cleared at its start and saturate at 255.

=================================  ======================================================  ==============================
Limit                              What happens                                            Counted in
=================================  ======================================================  ==============================
Layer-2 list, 112 hits             layer-2 hits beyond 112 per sector are dropped          trailer ``l2_overflow``,
                                                                                           ``L2_OVERFLOW[s]``
Section deadline, cycle 536        layer-1/3 hits that arrive later (a hit word at the     ``LATE1[s]``, ``LATE3[s]``
                                   pins after cycle 512) are dropped
Input deadline, cycle 744          layer-2 hits that the merge has not released by then    ``LATE2[s]``
                                   are dropped
Frame section                      a hit whose layer does not belong to its section is     ``LINK_SECTION_ERRORS[n]``
                                   dropped
Binner FIFO, 256 hits              a hit that the FIFO does not take waits in the link     not counted
                                   side
Page scrub                         a scrub not ended at the next slot start is abandoned   ``SCRUB_LATE[s]``, sticky
Row list, 4 hits                   list entries beyond 4 per row (bit still stored)        trailer ``row_overflow``
Work budget, 160 units             layer-2 hits not finished, record flagged truncated     trailer ``l2_unsearched``
Forced stop, ``L - 9``             layer-2 hits not finished, record flagged truncated     trailer ``l2_unsearched``
Record, 64 seeds                   seeds beyond 64                                         trailer ``seeds_over``
Band clip                          rows above the last band row or outside the envelope    ``BAND_CLIP[s]``
Module table                       hits of an absent module are dropped                    ``LINK_ABSENT[n]``
Row range                          layer-1 or layer-3 hits outside rows 0 to 239 dropped   ``LINK_ROW_RANGE[n]``
Frame CRC                          nothing dropped, frame counted                          ``LINK_CRC_ERRORS[n]``
Frame event number                 all hits of a frame with the wrong event number         ``LINK_MISMATCHES[n]``
Frame format                       the rest of a frame whose header or trailer does not    ``LINK_FORMAT_ERRORS[n]``
                                   parse, or whose trailer counts differ from its header
Frame delivery, cycle 744          the link's sectors send flagged empty records           not counted, records flagged
Link hit FIFO, 512 entries         entries that arrive while the FIFO is full              ``LINK_OVERFLOWS[n]``
Slot state of a link               hits that reach the router while the link's frame is    ``LINK_STALE_HITS[n]``
                                   not open, and hits left in the link at a slot start
Spy path, 4 words a cycle          words of a source that its chunks cannot take, spy      ``SPY_TRUNCATED``
                                   record flagged truncated and words lost
Spy ring frozen                    spied events are not written                            ``SPY_SKIPPED``
Host request, one at a time        a request arriving while another is in hand is          ``MAC_RX_DROPPED``
                                   dropped
=================================  ======================================================  ==============================

Trailer counters saturate at 255. The band clip, including a cut to the row envelope, cannot happen with a table that the generator accepts, so a non-zero count means a table was loaded that the generator would have rejected. The forced stop and the work budget share ``l2_unsearched``, and the truncated flag does not say which of them cut the search. No register counts the events that reached the forced stop. The core counts the records, seeds and trailer counters of every sector from the records as they are sent. Which of the registers the status port serves so far is listed in the interface note.

The number of layer-1 or layer-3 hits of an event has no limit. The 256-hit limit of the earlier store bounded its write log, which the address pages no longer need.

A CRC error does not drop hits, because the hits of a frame reach the binners before its trailer. The error is counted, and the record is sent as usual. A frame with a wrong event number, and a frame not delivered by cycle 744, flag the sectors of their link instead.

Build state
-----------

Every unit is built and wired into the top level: the link side, the four sector engines with their seed units and output links, the flywheel and supervision, the host port with the register bus, and the SDRAM controller with the spy ring and replay (commit f06b49d). The host drives the table bus, the status port, the counter clear and the link retrains. The status port serves most of the register map, and table reads are answered from a copy of the tables in the system domain (see the interface note).

* The top-level testbench (``make tb-ci`` at commits 3f6f9da and 5cd605f) passes all 21 cases, with constant latency and the first seed symbol at the pins 7,915.7 ns after the launch of the mark.
* The full-length run of 10,000 events at 834f433 kept its latency and sent 39,950 of 40,000 records exact. The other 50 records, in 14 events, follow from a symbol that one link receiver lost or repeated under drifting link clocks (full-length run record).
* Spy readout, spy contents and replay slots fail at the top level, although the SDRAM unit testbench passes (host cases record).
* The image does not fit: 117,703 logic cells (140%) and 85,359 flip-flops (102%) after packing at commit 344a269, and one sector engine with its seed unit reached 85.4 and 85.9 MHz out of context at commit 2b2e031, against the 120 MHz core clock (whole-image and engine run records).
* Eleven z0 bins are modelled but not built.

This specification describes the layer-ordered frames, the banked stores with address pages and the two-cycle search. The first whole image was built with per-layer links, epoch-tagged copies of the whole pattern and a search of one layer-2 hit per cycle. It packed at 96% of the logic cells at commit 2934755 and placed with every clock at about half its frequency, and "Sizes and margins" follows its area.

