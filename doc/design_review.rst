Design review
=============

The plan was reviewed twice against the specification before design work started, each time by readers who had no part in it. Each finding was shown with a worked failing case. Findings 1 to 10 come from the first review and 11 to 16 from the second. Findings 17 to 19 came up while the specification was written, and the arithmetic behind them is in "Sizes and margins". Findings 20 and 21 are faults of the first host rules that the protocol models found. A test named with its unit in brackets is not written yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A track with z0 on a bin edge fires one road in two z0 bins. A random layer-1 hit in the same phi bin sits in another band row, under a bin whose layer-3 rows are empty. Once the bins are ORed, a builder that scans the band picks the random hit, and about one track in twenty gets a wrong seed.
     - serious
     - A match carries its fired bins and the copies that hold its bits. The builder takes only copy pairs that share a fired bin.
     - Model tests ``test_decoy_in_another_band_row_is_not_seeded`` and ``test_decoy_alone_gives_no_seed``. Vector case ``decoy_row``. [seed unit testbench]
   * - 2
     - Event ``e`` sets a layer-3 word at epoch 1, and event ``e+1`` sets a track hit in the same word at epoch 2. The scrub of ``e`` then zeroes the word during the input of ``e+1``, and the track is lost.
     - serious
     - The scrub runs through the binner's read-modify-write path with its address compare and zeroes a word only while its tag still names the scrubbed event. No event is accepted before the clear after a reset.
     - Model tests ``test_scrub_keeps_a_word_rewritten_by_the_next_event`` and ``test_scrub_interleaved_with_consecutive_events``. Vector case ``store_reuse``. [engine unit testbench, with the assertion that no word of the current epoch is zeroed]
   * - 3
     - The mark reaches the core through the system clock, which slips one cycle against the reference about every 20 events. After a relock the divided core clock can also sit 4.17 ns from its earlier phase. Either moves the record start.
     - serious
     - The mark is captured by the core clock in its I/O register as a synchronous input, and the core PLL is fed back from the core clock (finding 15).
     - Top-level cases ``ref_loss_in_phase`` and ``ref_loss_half_period``, which check that record start minus mark is one constant in reference time.
   * - 4
     - A glitch mark 360 cycles after mark N starts a second record at cycle 1,296 while record N is still being sent, and its search overlaps the writes of event N+1. A board that numbers records by counting marks is then off by one for good.
     - serious
     - The flywheel ignores and counts out-of-slot marks, runs a slot without its mark as a flagged empty record, numbers events itself and switches replay only at slot boundaries with one empty slot.
     - Top-level cases ``extra_mark`` and ``missing_mark``. Vector case ``marks``. [top-level replay switch cases, with the replay engine]
   * - 5
     - The reference is lost 6 us after a spied mark. The open spy record never completes, so a freeze never takes effect, and the core reset moves only the write side of the spy FIFO, so the reader copies stale words.
     - serious
     - A core reset closes the open spy record as truncated, the spy FIFO is reset on both sides, and a freeze never waits on the core domain.
     - Murphi spy and spy_pipe models, which catch a one-sided FIFO reset and an unclosed record. [top-level case: reference lost 6 us after a spied mark, then freeze, with the spy unit]
   * - 6
     - With the links split by phi, a layer-3 link also carries its share of the neighbour's sliver, binomial with 112 trials at 0.258. Forty-one or more sliver hits, in 0.75% of events per link, push the frame past the input allowance.
     - serious
     - The upstream deals each layer's hits alternately onto its two links, and the router ignores which link a hit came on.
     - Full-occupancy model run, frames of 10,000 events with binomial slivers: longest link frame 265 hits, hit words ending at symbol 720. [full-length run without late hits]
   * - 7
     - At ``r2 = 372 mm`` the layer-3 band is 8.23 cm and touches 10 rows. A track with ``z0 = -9.8 cm`` has its layer-3 hit in the tenth row, which no copy of a 9-copy store reads.
     - moderate
     - The stores have 8 and 10 copies, and the table generator rejects a module table whose band needs more.
     - Model tests ``test_layer2_module_out_of_band_range_is_rejected``, ``test_band_overrun_at_340_mm_is_real`` and ``test_accepted_tables_never_clip_a_band``. See also finding 17.
   * - 8
     - Losing the upper layer-3 link removes about 29 layer-3 hits from sector 1, whose window crosses 20 degrees, while a fixed map flags only sectors 2 and 3. Sector 1 then sends an unflagged record that misses tracks.
     - moderate
     - The link-to-sector map is a host-loaded table. With dealt links its default sends every link to all four sectors.
     - Top-level case ``link_loss`` (link 3). Vector case ``lost_link``. [top-level loss of each of the other five links]
   * - 9
     - A fixed spy slot of 76,800 bits overflows. A full-occupancy event with 64 seeds per sector needs 79,296 bits with our records, and an event at the input allowance 83,328.
     - moderate
     - Spy records have their real length behind a header with the length and event number.
     - [top-level spy case at the input allowance with 64 seeds per sector, with the spy unit]
   * - 10
     - A block write is executed, the system domain is reset before the response leaves, and the cleared sequence memory takes the retry as new. The block is written twice.
     - moderate
     - Every response carries a boot number that changes on each system-domain reset. A stale boot or old sequence number is rejected, a boot closes the session, and crossing FIFOs reset on both sides.
     - Murphi host model, which catches a missing boot check, a missing sequence check, a re-executed retry and a boot number cleared by the reset. [top-level case ``reset_system_alone``, listed as not run because the top has no way to reset the system domain alone]
   * - 11
     - The marks move for good by 10 reference cycles. Every new mark is out of slot and ignored, every slot runs without a mark, and the board sends flagged empty records for ever.
     - serious
     - The flywheel drops its slot at the third missing mark in a row and locks again on two marks exactly 960 cycles apart.
     - Top-level case ``mark_shift``.
   * - 12
     - Windows and roads sized at 375 mm miss tracks on offset layer-2 modules. At 362 mm a 2 GeV/c track from a vertex displaced by 2 mm bends 187 units to layer 3, and a window sized at 375 mm reaches 172.
     - serious
     - Windows and roads are the union over all module radii, and ``W_L`` is at most 192, which a 49-bit window covers.
     - Model test ``test_windows_and_roads_fit``. Full-occupancy model run over staggered radii: 99.35% of tracks in acceptance seeded.
   * - 13
     - The r-z projection ignores the layer-1 and layer-3 module radii. A layer-3 hit on a module at 528 mm, from a track at ``dz/dr = 2``, sits 0.6 cm away from its z at 525 mm, more than half a row.
     - serious
     - The module table refers layer-1 and layer-3 z to the nominal radius (``sigma``), and the z0 intervals are widened by ``M_L``.
     - Model tests ``test_zref_known_answers`` and ``test_module_entries_follow_the_radii``.
   * - 14
     - The two links of a layer arrive with a skew of a few hits. The lane order, the row lists and the seed order then depend on cable length, and the record differs from the model.
     - moderate
     - The lanes merge in the order of hit index, then link number, holding back the link that is ahead.
     - Model tests ``test_order_is_hit_index_then_link`` and ``test_link_ahead_is_held_back``. Link unit testbench merge case. Top-level cases with drifting link clocks.
   * - 15
     - A check of the divider phase against a toggle derived from the reference samples the same values for both divider phases, so it cannot tell them apart.
     - serious
     - The core PLL feedback is taken from the 120 MHz core clock, so only one core phase exists.
     - Top-level cases ``ref_loss_in_phase`` and ``ref_loss_half_period``.
   * - 16
     - The seed builder has no cycle limit. One match with four listed hits in each of two layer-1 and two layer-3 copies gives 64 seeds, and a few such hits push seed building past cycle 956.
     - serious
     - Search and seed building share one budget of 176 units. What is left is dropped and counted, and the record is flagged as truncated.
     - Model tests ``test_budget_stops_after_88_hits_of_two_seeds`` and ``test_budget_stops_inside_a_hit``. Vector case ``dense_budget``. [seed unit testbench]
   * - 17
     - The copies do not cover layer-2 radii of 362 to 384 mm with any margin. At 362 mm the layer-3 band is 9.006 cm, and with ``z2c = -1197`` it spans rows 6 to 16, 11 rows against 10 copies, with no margin at all. At 384 mm eight layer-1 copies allow only ``M_1 = 0``.
     - moderate
     - Open. The default geometry keeps layer-2 modules between 364 and 382 mm with ``M_1 = 0`` and ``M_3 = 1``, and the table generator rejects a module table that needs more rows (the fix of finding 7). At ten bins the whole range needs 9 and 11 copies, 202 EBRs. At eleven bins 9 and 11 copies cover it only with ``M_3 = 0``. The default ``M_3 = 2`` needs 12 layer-3 copies at 362 mm, and 210 EBRs are more than the device has.
     - Model test ``test_accepted_tables_never_clip_a_band``. [generator test that rejects a module at 362 mm]
   * - 18
     - The host disables a noisy road and the reference then drops for 1 ms. The core reset on relock restores the default tables, and the board sends unflagged records with the road enabled until the host reloads.
     - moderate
     - The tables get the generated defaults at configuration and keep the host's contents through a core reset. ``STATUS`` bit 4 stays, and now shows only that no table has been written since configuration.
     - [top-level reference loss case that disables a road, drops the reference for 1 ms and checks that the road stays disabled, with the register bus]
   * - 19
     - The sliver hits vary. At full occupancy 5.3% of events put 259 or more hits on a layer-3 link. A frame that starts at the mark then reaches the binner with its last block at cycle 728, and three hits are dropped as late.
     - minor
     - The 720-cycle allowance is counted at the pins, and the receive path to the binner is allowed 24 cycles. The binner deadline moves to cycle 744, the search starts at 748 and ``L`` becomes 956 (7.97 us). A layer-3 link then loses hits only above 267 hits, in 0.001% of events.
     - Full-occupancy model run with binomial slivers, made with the earlier cut: 2.35% of events had late hits, and its longest frame has no late hit under the new one. [top-level testbench case with every link frame ending at cycle 720 at the pins, no hit counted late]
   * - 20
     - The host writes with sequence 2 and its response is delayed. A system reset follows, the host opens a new session and its next write again has sequence 2. The late response of the old write is taken as the answer to the new one, whose outcome the host never learns.
     - moderate
     - The host matches a response on boot number, op and sequence number.
     - Murphi host model. [host port testbench: a response from the previous boot with the current sequence number is ignored]
   * - 21
     - A delayed ``HELLO`` with sequence 2 is executed after the host has restarted at sequence 1. The host's write with sequence 2 then gets the stored ``HELLO`` response on every retry and never completes.
     - moderate
     - A retry must match the stored op, address and count, and any other request with that sequence number gets ``OLD_SEQUENCE``.
     - Murphi host model. [host port testbench: a request with the last sequence number and another op gets ``OLD_SEQUENCE``]
