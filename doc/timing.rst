Event timing and the mark flywheel
==================================

Events come at 125 kHz, so the 120 MHz core has 960 cycles per event. Cycle 0 of an event slot is the core cycle in which the flywheel starts the slot on its mark. The fitters run in lockstep, so every sector's record must start at one fixed latency after the mark, whatever the occupancy. The specification's bar is the first seed symbol at the pins within 8 us (960 cycles) of the mark. The record's first symbol leaves the core at cycle ``L = 936``.

Every frame is ordered by layer. A link first sends its layer-1 and layer-3 hits, then its layer-2 hits, with the layer-2 hits of its section interleaved over the four sectors. A sector searches once its layer-1 and layer-3 hits are binned and takes its layer-2 hits as they arrive, two cycles per hit. The slot therefore has two input deadlines and no fixed search start.

Latency
-------

==========================================  =========  ==============================================================
Step                                        Cycle      Derivation
==========================================  =========  ==============================================================
Mark launched at the pins                   -3         captured, registered in the fabric, then the slot starts
Slot starts                                 0
Frame start at the pins, latest             32         ``FRAME_START_WINDOW``
Layer-1/3 section at the pins, latest       512        section allowance
Last layer-1/3 hit arrival                  536        ``SECTION_DEADLINE``, 24 cycles of receive path
Whole frame at the pins, latest             720        frame allowance of 6.0 us
Link frontiers taken for the cut            738        ``INPUT_DEADLINE - CUT_LEAD``, six cycles ahead
Cut key known                               741        three cycles later
Last layer-2 hit released by the merge      744        ``INPUT_DEADLINE``
Every search started                        748        ``SEARCH_START``, latest drain at 731, first hit issued by 734
Last kept layer-2 hit listed                776        one sector's 112 hits all last, one a cycle
Last token of a full-occupancy search       917        worst case below
Forced stop of the road search              927        ``STOP_CYCLE = L - 9``
Closing token taken, at the latest          929        search flushed at 928, token taken a cycle later
``search_done``, at the latest              930        a cycle after the closing token
Closing token counted, at the latest        931        two cycles after it is taken
Record builder starts                       934        event number and empty flags taken
Last token that the record counts           935        ``L - 1``, six cycles after the closing token
Builder frozen                              936        ``L``, record's first symbol out of the core
Record counters taken                       937        header step 3
Record start at the pins                    939        output register and gearbox
First seed symbol at the pins               947        after the 8 header symbols, 950 cycles after the launch
Next slot's first hit word at the pins      976        960 + 16, header and first block
Last symbol of a 64-seed record             1,591      936 + 656 symbols, ending at 1,592
Next record starts                          1,896      960 + 936
==========================================  =========  ==============================================================

The mark passes a fixed input delay, is captured in the input register of its pin and is registered once more in the fabric, because the route from the I/O register into the fabric took 3.6 ns in a routed stand-in image. The slot therefore starts in the cycle that begins at the third core edge after the reference edge that launched the mark (the pin and bank plan gives the capture budget). The output register and the gearbox add about three more cycles. In ``make tb-ci`` at commit 834f433 every record left the pins 7,849.0 ns (941.88 core cycles) after the launch of its mark, which is ``L + 5.88``, and its first seed symbol, after the 8 symbols of the record header, 7,915.7 ns (949.88 cycles) after the launch. The 500-event full-length run at commit 652fc6c gave the same figures, every record within 0.5 ns. The bar of 960 cycles therefore needs ``L <= 946``, and ``L = 936`` keeps the first seed 84 ns below it.

The record header holds the seed count, so every seed must exist before the first symbol leaves. The seed unit freezes its builder at cycle 936, and a search that has not finished by then is sent as it stands, flagged truncated. The road search stops in the first of three ways: the seed unit raises ``budget_stop`` one cycle after its last unit, the road search has sent 160 tokens, or the extraction reaches the forced stop at cycle 927. The next cycle flushes every hit and token in flight and loads the closing token, which the seed unit takes in the cycle after (929 after a forced stop). ``search_done`` follows a cycle later, and the engine testbench gives it at cycle 930 after a forced stop. The seed unit counts a token two cycles after taking it and the record takes its counters at 937, so the last token that a record counts is taken at cycle 935. The forced stop is placed nine cycles before ``L``, which leaves six cycles between the closing token and that limit.

The closing token does not empty the seed builder. The tokens that it took before are still worked on, one budget unit a cycle, and a single item of the queue can cost 16 units. The builder can therefore still hold work at the freeze. It spends its last unit at 936, the seeds of that unit are in the store by 939, and the layer-2 hits that it has not finished are counted in ``l2_unsearched`` together with those of the closing token. Such a record is a cut of the model's record. The rule that the record needs is that the search has ended by cycle 935, so the seed unit's assertion "search not finished at the record freeze" fires when the freeze comes with the builder not finished and no closing token taken before it.

A 64-seed record ends at cycle 1,592, which is 304 cycles before the next record. The builder is frozen at 936 and the next slot's first hit word reaches the pins at cycle 976 at the earliest, so the row lists are free before the next event writes them. The next slot's search can start before the record ends, as early as cycle 993 when the frames have no layer-1/3 hits, so the seed unit needs a seed store that the next event can write while the record is still being sent.

Input frames and allowances
---------------------------

The specification bounds the input frame only as a whole: a full event takes under 6 of the 8 us, so every frame must end at the board pins by cycle 720. The upstream deals the hits of every layer round-robin over the six links. At full occupancy the board receives 496 layer-1, 448 layer-2 and 506 layer-3 hits, so a link carries 1,002 / 6 = 167 layer-1/3 hits and at most 75 layer-2 hits (448 = 6 x 74 + 4). Five standard deviations above full occupancy the board receives 1,500 hits. The layer-2 hits stay at 448 because 112 per sector is the specification's own limit, and the sliver hits of layers 1 and 3 vary (``Bin(224, 0.215)`` and ``Bin(224, 0.258)``, one standard deviation of 9.0 hits together). A link then carries ``ceil(1,052 / 6) = 176`` layer-1/3 hits and 75 layer-2 hits.

A frame is 8 header symbols, one block of 8 symbols for every three hit words, and 8 trailer symbols. A hit word is taken when its whole block has arrived, so word ``j`` of a frame that starts at cycle ``S`` is at the pins by ``S + 8 + 8 * (floor(j / 3) + 1)``.

=========================  ============  =====================  ======================
Link load                  Hits (1/3+2)  Layer-1/3 section end  Frame end
=========================  ============  =====================  ======================
Full occupancy             167 + 75      ``S + 456``            ``S + 664``
Five standard deviations   176 + 75      ``S + 480``            ``S + 688``
=========================  ============  =====================  ======================

The frame allowance of 720 cycles leaves a frame of five standard deviations 32 cycles to start, so the start window is 32 cycles. The layer-1/3 section of that frame then ends at cycle 512, which is the section allowance. These three figures are interface rules that the upstream must meet:

* the first symbol of every frame reaches the pins by cycle 32 (``FRAME_START_WINDOW``),
* the last layer-1/3 word reaches the pins by cycle 512,
* the last symbol of the frame reaches the pins by cycle 720.

A frame that meets all three carries at most 177 layer-1/3 hits and 252 hits in all when it starts at cycle 32, and up to 264 hits when it starts at the mark. A frame of full occupancy that starts at cycle 32 ends its layer-1/3 section at 488 and its frame at 696, 24 cycles inside both allowances. The plan allowed a start up to 59 cycles after the mark, which was reckoned from a full-occupancy frame of 661 cycles. With the padding to whole blocks that frame is 664 symbols, and a five-standard-deviation frame started at cycle 59 would end at cycle 747, past the specification's 6.0 us. We keep the 6.0 us and narrow the window.

The receive path behind the pins (capture, the symbol FIFO, the frame parser, the hit converter and the router) is allowed 24 cycles. A layer-1/3 hit at the pins by cycle 512 therefore arrives by cycle 536 (``SECTION_DEADLINE``), and a layer-2 hit at the pins by cycle 720 is released by the merge by cycle 744 (``INPUT_DEADLINE``). Later hits are dropped and counted as late. A layer-2 hit is released when the merge's hold-back lets it go, that is when every other link that is up has delivered all its hits with a lower key. The merge then hands the sector one hit per cycle, so a released hit may reach the layer-2 list after cycle 744 (up to cycle 776 when one sector's hits all come last) and is never dropped for it.

The link side applies this deadline as a cut key. At cycle 738 it takes from each link the key of the first word position that has not reached its hit FIFO, and at 741 the lowest of the six is known. Every layer-2 hit below the cut has been released by 744 and is kept, and every hit at or above it is dropped at the merge output and counted in ``LATE2``. The merges keep passing hits while the cut is computed, because a hit chosen before it lies below every link's frontier. ``l2_done`` rises once no link can send a hit below the cut and the merge holds none, so the search waits for the kept hits. The hit FIFO runs 4 to 10 cycles ahead of the arrival that the model counts (link testbench), and ``CUT_LEAD`` is set to six, so a block that reaches the pins within about three cycles of cycle 720 can be kept by one and dropped by the other. The formats note gives the rule.

A frame counts as delivered once its trailer has been parsed, and a link whose frame is not delivered by cycle 744 flags its sectors for the event (see "Lost links" below). A frame whose trailer alone overruns the allowance therefore loses no hit, but its sectors send flagged empty records. The receiver's capture path holds the last symbols of a frame until the forwarded clock moves them on, so the upstream must send the 16 idle symbols behind every trailer before it stops a link.

A layer-1/3 hit in the layer-2 section, or a layer-2 hit in the layer-1/3 section, is a section error. It is dropped and counted.

Binner backlog
--------------

Six links deliver at most 2.25 hits a cycle, six in a cycle in three of every eight cycles. The binner FIFO of one sector and layer takes up to two of them a cycle, one from links 0 to 2 and one from links 3 to 5, and its binner writes one hit a cycle into the store. A hit that the FIFO does not take waits at the head of its link, with the rest of the frame in the link's hit FIFO. All of the hits that reach the layer-1/3 sections can be for one binner, because the order inside a section is free.

The specification limits a layer to 112 hits in each 10-degree sector and says nothing of how they spread inside it. A binner's window is 16 degrees wide and overlaps its own sector and 3 degrees of each neighbour, so the largest load that the specification allows on one binner is 3 x 112 = 336 hits, all at one edge of the neighbours. Those hits arrive in 149 cycles. The binner then works for 336 cycles from the first of them, because the FIFO never runs empty while hits wait at the links, so after a last hit at the section deadline it needs at most 191 cycles more, and its last write lands four cycles after that, at cycle 731. Every search has therefore started by cycle 732, which ``SEARCH_START`` rounds up to the input deadline. Taking six hits a cycle, the FIFO would peak at 191 hits, so ``BINNER_FIFO_DEPTH`` is 256.

At two a cycle the links hold part of the backlog. The FIFO takes the 336 hits in 168 cycles, so its last hit enters near cycle 555, after the section deadline. With the load shared evenly by the two halves of the links it holds at most 168 entries, 84 in each bank. The banks are read in turn, so a bank grows by at most half a hit a cycle, and only while the other bank also holds entries, which takes half a hit a cycle there as well. At most 224 of the 336 hits can therefore go into such growth, and a bank peaks at 112 entries, 16 below its 128. A full bank would only keep hits waiting at the links for longer. The engine testbench's burst of 336 hits on six links filled the FIFO to 172 entries.

The link side applies the section deadline as a cut on each link, as it does the layer-2 deadline. At cycle 530 (``SECTION_DEADLINE - CUT_LEAD``) each router notes how many hit words have their whole block in its hit FIFO. Before the cut a layer-1/3 hit waits until its whole block has arrived. From the cut on, a hit within that count is on time and is kept however long it waits for its FIFO, and a hit beyond it goes to the binner FIFOs marked late, where it is dropped and counted at once. Lateness is therefore decided once, by arrival, and a burst for one binner that ends every section at the allowance loses no hit. A block that reaches the pins within about three cycles of 512 can be decided differently by the board and the model.

Because on-time hits can still wait at a FIFO after cycle 536, the searches wait for ``section_done`` and not for the section deadline. It rises once every link has passed all of its on-time layer-1/3 hits to the binner FIFOs, and it is common to the four sectors because a hit for one sector can stand behind another sector's hits in a link. A silent link, or one whose remaining hits are all late, holds it back only until the cut. A hit that is still waiting at the FIFO intake at ``SEARCH_START`` is dropped and counted late as well, so every search starts by cycle 748 even when a binner's load is above the specification's. Within the specification's load no hit waits that long, because a binner has drained by cycle 731.

At full occupancy a 16-degree window holds 1.6 x 112 = 180 hits on average. When they come last in every link's section, they arrive in 80 cycles, and with six taken a cycle the FIFO would peak at 106 hits, so the binner drains 105 cycles after the section ends. In a random order the backlog is small: over the 2,000 random orders of the sections that the check below draws, the FIFO peaks at 9 hits.

The page scrub takes no binner cycles, because it would otherwise add to the backlog. It writes a bank through a port that the binner and the search leave free in that cycle ("Sizes and margins" gives its budget). The reset clear ends before the first event is accepted.

Search end
----------

The search of a sector can start once every link has passed its on-time layer-1/3 hits to the binner FIFOs (``section_done``, or ``SEARCH_START``), the sector's two binners have drained and both page scrubs have ended. The engine registers this condition a cycle later and issues its first layer-2 hit two cycles after that, so the first hit is issued three cycles after the condition holds. A burst for one binner delays ``section_done``, and with it the other sectors' starts, by the cycles that its FIFO needs beyond the burst's arrival, about 10 for the 180 hits of a full-occupancy binner and 19 for 336 hits. The engine then issues its layer-2 hits in list order, one every two cycles, never before the hit has reached the list. The extraction takes a hit's tokens two a pass, so a hit with ``k`` tokens takes ``2 * ceil(k / 2)`` cycles, which is at most ``k + 1``. The road search sends at most 160 tokens (``WORK_BUDGET``), so ``n`` layer-2 hits take at most ``n + 160`` cycles, 272 at ``n = 112``. The seed unit's ``match_ready`` holds a token that costs several units, and its units obey the same budget, so the bound also holds with those stalls. A hit's first token reaches the seed unit 26 cycles after the hit is issued (engine testbench).

The layer-2 hits of a sector are interleaved with those of the other three sectors, so they arrive at 2.25 / 4 = 0.56 a cycle, a little faster than the search takes them. Once the search has started behind the first layer-2 hits, its end is set by the start and the work, not by the last arrival.

The worst full-occupancy event within the interface figures has all of the following:

* every frame starting at cycle 32, each with 167 layer-1/3 and 75 layer-2 hits, so the last layer-1/3 hit reaches its FIFO at cycle 512 and the first layer-2 hits reach the list at 521,
* the 180 hits of one of the sector's binners last in every section, so that binner's last write lands at 617 and the first hit is issued at 620, with 57 layer-2 hits already listed,
* the sector's layer-2 hits last in every round of the interleave, the last one listed at cycle 716,
* 112 layer-2 hits and the whole work budget, so the search issues its last hit at 620 + 222 = 842 and spends 48 further cycles on tokens.

Its last token reaches the seed unit at cycle 620 + 224 + 48 + 26 - 1 = 917, 10 cycles before the forced stop. The same event with its layer-1/3 hits in any spread order issues its first hit at 515 and ends its search at 822.

================================================  ===========  ==========  ================
Event                                             First issue  Search end  Against stop 927
================================================  ===========  ==========  ================
Full occupancy, spread order                      515          822         105 before
Full occupancy, one binner's hits last            620          917         10 before
Five standard deviations, one binner's hits last  644          941         cut, 14 after
One sector's layer-2 hits all last, whole budget  515          962         cut, 35 after
One binner at the specification's 336 hits        734          1,031       cut, 104 after
================================================  ===========  ==========  ================

The last three rows reach the forced stop. Their latency is kept, the hits not finished are counted in ``l2_unsearched`` and the record is flagged truncated. Five standard deviations of load together with one binner's hits last and the whole budget loses at most eight layer-2 hits, and the specification's largest binner load 53. The case of one sector's layer-2 hits all coming last breaks the interleave rule. Its 112 hits reach the merge in the last 56 cycles of the frames and are listed from cycle 665 to 776. At two cycles a hit they are all issued by 887 and their tokens are out by 914, inside the stop, so only work beyond two tokens a hit is lost. With the whole budget spent on the first hit, the stop at 927 leaves 18 hits unsearched.

The seed unit keeps pace with the budget count. It spends its first unit nine cycles after the first token and then one unit in every cycle in which it holds an item, and every token costs at least one unit, so its holds of ``match_ready`` never stretch the work beyond the count above. In the seed unit's testbench, with the first token at cycle 618 and no idle cycles, every event that spends the whole budget spent its 160th unit at cycle 786 and had finished by cycle 797.

``tools/event_budget.py`` recomputes this section and the two before it from the package constants, with the measured start delay of three cycles and the 26-cycle token path, and fails when a constant breaks one of the bounds. ``tests/test_event_budget.py`` runs it on the package, checks the table's first, second and fourth rows, and runs it on bad copies of the constants, one of which moves the forced stop onto the full-occupancy worst case.

The forced stop at ``L - 9`` and ``L = 936`` are chosen together. ``L`` may not exceed 946 because of the latency bar, and the forced stop must lie after the full-occupancy worst case at 917. ``L = 936`` puts 10 cycles of margin on the search side and 10 cycles on the latency side.

Mark flywheel
-------------

The timing mark is launched by the 40 MHz reference every 320 reference cycles, which is exactly 960 core cycles. It is captured by the core clock in the input register of its pin, as the one synchronous input of the board, and registered once more in the fabric. The core PLL is fed back from the core clock itself, so the core clock has one phase against the reference after every lock, and the mark is sampled in the same core cycle every time.

The flywheel holds the slot timing. It has three states.

=========  ===============================================================================
State      Behaviour
=========  ===============================================================================
Search     No slots run and no records are sent. A mark starts a candidate.
Candidate  A mark exactly 960 cycles after the candidate locks the slot, and that mark is
           cycle 0 of the first slot. A mark at any other distance restarts the candidate
           from itself.
Locked     Slots run back to back, 960 cycles each.
=========  ===============================================================================

While the flywheel is locked:

* a mark in cycle 0 of a slot confirms the slot,
* a mark in any other cycle is out of slot. It is counted and ignored, and it never starts a slot or moves the slot timing,
* a slot without its mark still runs, with the missing-mark flag set, and every sector sends a flagged empty record for it,
* at the third missing mark in a row the flywheel drops the slot, sends no record for it, counts a slot loss and goes to search.

Two missing marks in a row therefore cost two flagged empty records, and the third costs the slot. A mark that moves permanently, for example by 10 reference cycles, is out of slot from then on. The flywheel sends two flagged empty records, drops the slot at the third, starts a candidate on the next moved mark and locks on the one after. The first slot on the new timing starts 2,910 cycles (24.3 us) after the first mark was missed, and its records follow ``L`` later, 32.2 us after the move.

Event numbers
-------------

Records are numbered by the flywheel. Each slot takes the previous slot's number plus one, so the numbers stay aligned with the fitters through missing marks and empty slots.

The flywheel takes the event number from frame headers, always from the lowest-numbered link that is up:

* a header received while the flywheel is a candidate gives the number of the candidate's event, so the first slot after the lock takes that number plus one,
* without such a header, the first header received in a slot before cycle 744 sets the number of that slot,
* until one of these has happened, the count simply continues from its last value.

The slot whose number was set from a header, and its records, carry the resynchronisation flag. After a core reset the count has no value to continue from, so a slot whose number is still unknown at cycle 744 sends no record.

The link parsers compare each header with the slot's number only while the number is known. The header that sets the number arrives after the parser has compared it, so the hits of the first slot after a lock would otherwise be dropped. A slot loss leaves the number known, so while the flywheel searches or holds a candidate the parsers compare every header with the number of the last slot that ran, and the frames that arrive before the next lock count as mismatches. A frame whose event number differs from its slot's known number is dropped and counted as a mismatch on its link, and the sectors fed by that link get flagged empty records for the slot.

Lost links
----------

Every sector in a link's entry of the link-to-sector map sends a flagged empty record (empty, link lost) for a slot in which that link did not deliver its frame. A link has not delivered when, in that slot:

* its first frame carries another event number,
* it goes down before its trailer has been parsed,
* at cycle 744 it has not sent a frame, or its frame is still open.

A link that goes down after its trailer has been parsed does not flag the event. The layer-2 merges still take the hits that they had held back, and any of them released after cycle 744 are dropped as late.

Replay slots and mode switches
------------------------------

In replay mode the replay engine injects host-loaded events in place of the link hits, in flywheel slots, so replayed events have exactly the live timing and latency. A replay event is injected at most every fourth slot (31.25 kHz), and the slots between carry flagged empty records with the replay flag.

A switch between live and replay takes effect at a slot boundary and leaves one empty slot. The records of that slot are flagged empty and carry the replay flag of the mode being entered. The empty slot discards any live frame that started before the switch and any replay event that the engine had buffered, so no slot ever mixes live and replayed hits. Event numbers count on through both modes.

The replay engine takes the replay enable into the core and hands it to the flywheel, which makes it the replay flag of a slot only at the slot start ("Clocks, crossings and resets").
