Seeding board design
====================

The board seeds track segments for four adjacent 10-degree sectors of a three-layer barrel and sends each sector's seeds to the fitters a fixed time after the event's timing mark. Six LVDS input links bring the hits of an event. Each sector has its own engine, which bins layer-1 and layer-3 hits into bit patterns and then searches the patterns once per layer-2 hit with the Tiny Triplet Finder method (see *The Tiny Triplet Finder as a Versatile Track Segment Seeding Engine for Trigger Systems*, sections I and II). Each engine drives one LVDS output link. A 256 Mbit SDRAM keeps a ring of spied events and a set of replay events, and a gigabit Ethernet port carries register, table and spy traffic for the host.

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

Links 0 and 1 carry layer 1, links 2 and 3 layer 2, and links 4 and 5 layer 3. The upstream deals the hits of a layer alternately onto its two links, so each link carries half of its layer. Each pair of links is merged into one lane in the merge order of the formats note (hit index, then link number). The merger holds back the link that is ahead, so the lane order and therefore every record depend only on the frame contents, never on the arrival times of the two links. This holds while every hit reaches its binner by cycle 744. A held hit leaves only after the other link's hit of the same index, so a large skew between the two links can make it late (see the design review).

After the merge, the hit converter looks up the hit's module. Layer-1 and layer-3 hits get a row referred to the nominal radius through the module ratio ``sigma``. Layer-2 hits keep their raw phi and z and carry ``rho1`` and ``rho3`` of their own module to the projection. A hit from an absent module, a hit whose row falls outside the barrel and a hit whose layer field does not match its lane are dropped and counted.

Binning and the pattern store
-----------------------------

Each sector keeps two pattern stores, one for layer 1 and one for layer 3, with 0.125-degree bins over its 128-bin window and 1 cm rows over 240 rows. A store holds one copy per band row: 8 copies for layer 1 and 10 for layer 3. Every copy holds the whole layer pattern, and copy ``i`` is read at row ``base + i`` during the search.

A copy is two EBRs in 1K x 18 true dual-port mode, one for the even chunks of a row and one for the odd chunks. A stored word is 16 data bits and a 2-bit epoch tag. The four ports of a copy read four consecutive chunks in one cycle, and 4 chunks of 16 bits cover any 49-bit window whatever its start.

The binner writes each accepted hit into every copy of its layer by read-modify-write. Back-to-back hits to one word are forwarded through an address compare, so none is lost. Up to 256 hits per layer and sector are written per event, and later hits are dropped and counted. Each written word address goes into a write log, which the scrub uses later.

The epoch tag clears the store between events in one cycle. The epoch steps once per event slot, and a word whose tag differs from the current epoch reads as zero. Because the tag has only four values, every word that event ``e`` wrote must be zeroed before event ``e + 4`` can write. The scrub walks the write log of ``e`` and zeroes each word through the binner's own read-modify-write path, only while the word's tag still equals ``e`` modulo 4. A word that a later event has already rewritten keeps its new hit. The scrub shares the binner's pipeline, one read-modify-write per cycle, in the cycles that hit writes and the search leave free. The input phase alone leaves at least 488 such cycles (744 cycles less at most 256 hit writes), and an event logs at most 256 words, so the scrub of one event ends within the next slot, two slots before its epoch returns.

After any core reset every word is zeroed with tag 0. The clear uses both ports of every EBR and takes 480 cycles for the 960 words. The engine's ``ready`` stays low until the clear is done, and no event is accepted before.

Projection and windows
----------------------

For each layer-2 hit the engine projects the eleven z0 bin edges (twelve after the change to eleven bins) onto layers 1 and 3 with the ratios of the hit's own module. The projected interval of every z0 bin is widened by the margin ``M_L``. The margin covers the remainder left by the stagger of the layer-1 and layer-3 modules after their z has been referred to the nominal radius, and the spread of the displaced vertex. The lowest row of the intervals is the band base, and each z0 bin has a mask of the copies that its interval covers (its row set).

The window of each layer starts ``W_L`` below the layer-2 phi and is 49 bins wide. All copies of a layer are read at the same four chunk addresses, so one residual shift of 0 to 15 bits per copy aligns every window to the layer-2 hit.

The band must fit in the copies for every layer-2 module and every z2. The table generator checks each module against the copies and rejects a table that would clip the band. "Sizes and margins" shows why this check is needed at the ends of the layer-2 radius range.

Not every copy can serve every z0 bin. The table generator derives, for each bin, the copies that its row set can cover for any layer-2 radius from 362 to 384 mm (in steps of 0.25 mm), any margin from 0 to 3 and any z2, leaving out the positions whose band does not fit the copies. It writes this copy envelope into the generated table package (``ENVELOPE1``, ``ENVELOPE3``). The road search wires only the copies inside it, which leaves 48 of the 80 (layer-1 copy, layer-3 copy) pairs, and the model cuts its row sets in the same way. A row-set bit outside the envelope is dropped and counts as a band clip. The generator rejects a module table or margin that would put a row outside the envelope, so only a host table that the generator would refuse can cause such a cut.

Roads and extraction
--------------------

For each z0 bin the windows of the copies in its row set are ORed into one layer-1 window and one layer-3 window. Each window pair is ANDed against one shared set of roads, a fixed box of (a, b) window-bit offsets written by the table generator, with a host-loaded enable per road. A road fires in bin ``k`` when it is enabled and both of its bits are set in bin ``k``. The OR over the bins gives the road's match.

We search one layer-2 hit per cycle. Matches of a hit are extracted one per cycle in ascending road index, and the search stalls while a hit has more than one match. Each match carries its fired bins and the copies that hold its layer-1 and layer-3 bits (``rows1``, ``rows3``). The same phi bin can be set in several rows of a band, and only this row information lets the seed builder find the right hits.

Seed building
-------------

The seed builder keeps, for every row of layers 1 and 3, a list of the first four hits written to that row in the event. A fifth and later hit still sets its bit in the store but is not listed, and counts as a row overflow.

For a match, the builder visits the pairs of copies (layer-1 copy ``i``, layer-3 copy ``j``) that hold the match's bits and share a fired bin. Within a pair it takes every listed layer-1 hit of the road's bin, and for each of those every listed layer-3 hit of the road's bin. Each combination is one seed of 112 bits. The order of pairs and hits is fixed by the formats note. A (road, pair) is visited once per layer-2 hit, so a triplet cannot be sent twice and no separate de-duplication is needed.

A record holds at most 64 seeds. The search and the seed builder share one work budget of 160 units per event. A layer-2 hit without a match costs one unit. A match costs one unit for each of its copy pairs, or one per seed for a pair that gives several, so a pair whose lists give no seed still costs one. When the next unit would exceed the budget, the search stops, the record is flagged as truncated and the unfinished layer-2 hits are counted. Seeds beyond 64 still spend budget, so the contents of a record never depend on the pipeline.

Every token that the road search sends costs the builder at least one unit, and a match with several pairs or seeds costs more. The road search therefore stops when the seed unit signals that the budget is spent (``budget_stop``), after 160 tokens, or at its forced stop in cycle 941, and then sends one closing token for the layer-2 hits that it has not finished. The closing token has ``match`` low and ``last`` high, its ``l2_index`` is the first unfinished hit and its ``road`` field holds the number of unfinished hits. The seed unit adds that number to ``l2_unsearched`` and flags the record truncated. A forced stop while budget is left also truncates the record. The model has no such stop, so such a record would differ from the model.

Output records
--------------

Every sector sends exactly one record per event slot, starting exactly ``L = 950`` core cycles after the slot starts on its mark. The only slots without records are those of a flywheel that is not locked and those after a core reset whose event number is still unknown at cycle 744. The record holds a header block, the seeds at ten symbols each, and a trailer block with four per-event counters and a CRC. A record is flagged empty when a link in the sector's entry of the link-to-sector map has not delivered its frame of the slot (the rules are in "Event timing and the mark flywheel"), when the slot ran without a mark, and in the empty slot of a mode switch. An empty record still has its header, trailer and CRC, so the fitters count every event.

Limits and counters
-------------------

Every limit drops what exceeds it and counts it. The four counters that the fitters need per event are in the record trailer. The others are cumulative 32-bit registers described in the interface note.

==========================  ======================================================  ====================
Limit                       What is dropped                                         Counted in
==========================  ======================================================  ====================
Layer-2 list, 112 hits      layer-2 hits beyond 112 per sector                      trailer ``l2_overflow``
Store, 256 hits             layer-1 or layer-3 hits beyond 256 per sector           register
Input deadline, cycle 744   hits reaching a binner or the layer-2 list later        register
Row list, 4 hits            list entries beyond 4 per row (bit still stored)        trailer ``row_overflow``
Work budget, 160 units      layer-2 hits not finished, record flagged truncated     trailer ``l2_unsearched``
Record, 64 seeds            seeds beyond 64                                         trailer ``seeds_over``
Band clip                   rows above the last copy or outside the envelope        register
Module table                hits of an absent module                                register
Row range                   layer-1 or layer-3 hits outside rows 0 to 239           register
Lane layer                  hits whose layer field differs from their lane          register
Frame CRC                   nothing dropped, frame counted                          register
Frame event number          all hits of a frame with the wrong event number         register
Link hit FIFO, 64 entries   entries that arrive while the FIFO is full              register
==========================  ======================================================  ====================

Trailer counters saturate at 255. The band clip, including a cut to the copy envelope, cannot happen with a table that the generator accepts, so a non-zero count means a table was loaded that the generator would have rejected.

A CRC error does not drop hits, because the hits of a frame reach the binners before its trailer. The error is counted, and the record is sent as usual. A frame with a wrong event number, and a frame not delivered by cycle 744, flag the sectors of their link instead.

Build state
-----------

The SDRAM controller with the spy ring and replay, the Ethernet host port and the register bus are specified here and in the interface note but not built. Until they are, the tables keep their default values and the SDRAM and PHY pins are held idle.

The core units exist, but the whole image does not fit the device yet. Its first synthesis and pack (commit 612458b) needed 112,661 logic cells of the 83,640, and "Sizes and margins" follows the area work since then.
