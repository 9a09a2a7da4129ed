Event timing and the mark flywheel
==================================

Events come at 125 kHz, so the 120 MHz core has 960 cycles per event. Cycle 0 of an event slot is the core cycle in which the flywheel starts the slot on its mark. The fitters run in lockstep, so every sector's record must start at one fixed latency after the mark, at most 8 us (960 cycles) at the pins, whatever the occupancy. The record's first symbol leaves the core at cycle ``L = 950``.

Latency
-------

The slot is divided into an input phase, a search phase and the record. Each boundary is a fixed cycle, so no phase waits for data.

======================================  =========  =====================================================
Step                                    Cycle      Derivation
======================================  =========  =====================================================
Mark launched at the pins               -3         captured, registered in the fabric, then the slot starts
Slot starts                             0
Last frame symbol at the pins           720        input allowance of 6.0 us
Last hit accepted by a binner           744        24 cycles of receive path
Search starts                           748        4 cycles for the last binner write to land
First token from the road search        765        hit 0 issued at 745, 20 pipeline cycles
Last budget unit spent, at the latest   937        first emit by 778, one unit per cycle, 160 units
``budget_stop`` at the road search      938        one cycle after the last unit
Forced stop of the road search          941        ``STOP_CYCLE = L - 9``
Closing token, at the latest            947        six cycles after the stop
``search_done``, at the latest          949        two cycles after the closing token
Builder frozen, record header           950        ``L``
Record start at the pins                953        output register and gearbox
Last symbol of a 64-seed record         1,605      950 + 656 symbols, ending at 1,606
Next slot's search starts               1,708      960 + 748
Next record starts                      1,910      960 + 950
======================================  =========  =====================================================

The mark is captured in the input register of its pin and registered once more in the fabric, because the route from the I/O register into the fabric took 3.6 ns in a routed stand-in image. The slot therefore starts in the cycle that begins at the third core edge after the reference edge that launched the mark (the pin and bank plan gives the capture budget). The output register and the gearbox add about three more cycles. In the ``make tb-ci`` run at commit b50e770 every record left the pins 7,966.7 ns (956.00 core cycles) after the launch of its mark, and no later record moved from that by more than the 0.5 ns that the testbench allows. This leaves 4 cycles (33 ns) below the 8 us limit, which is the only slack in the latency.

The record header holds the seed count, so every seed must exist before the first symbol leaves. The seed unit freezes its builder at cycle 950, and a search that has not finished by then is sent as it stands, flagged truncated. The seed unit takes the first token by cycle 771, spends its first unit seven cycles later, and from then on one unit per cycle. The 160 units are therefore spent by cycle 937, which leaves 13 cycles for gaps in the token stream. The seed unit testbench with this token timing spends the 160th unit at cycle 937 in every event that uses the whole budget. The road search sends its first token earlier, at cycle 765 in the engine testbench, so these cycles are upper bounds.

The road search stops in the first of three ways: the seed unit raises ``budget_stop`` one cycle after its last unit, the road search has sent 160 tokens, or the extraction reaches the forced stop at cycle 941. It then sends one closing token six cycles later and pulses ``search_done`` two cycles after that, and the seed unit sees the search finished one cycle later still. The forced stop is placed nine cycles before ``L`` to cover this delay. A budget spent at cycle 937 thus finishes at 947, and a forced stop at 950.

The forced stop was at cycle 944 before commit 2934755, and the road search did not take ``budget_stop``. A match can cost several units, so the seed unit often spends its budget many tokens before the 160th token. In the ``dense_budget`` case of the top-level testbench the seed unit of sector 2 spent its budget at cycle 933 after 137 tokens, the road search ran on to its forced stop, and the search finished at cycle 953, after the freeze. At commit 2934755 ``make tb-ci`` ends with 14 cases passed, none failed and ``host_access_after_system_reset`` not run, because the host port is not built.

The budget of 160 units is one unit for each of the 112 layer-2 hits that a sector can list plus 48 units for further copy pairs and seeds. A hit whose match has one copy pair with one seed costs the same single unit as a hit without a match, so a full event is truncated only when its extra pairs and seeds need more than 48 units. The full-occupancy model run was made at commit 714cc7e, before the change to 160 units, and it counted one unit per match or one per seed. Its largest event took 139 units, 21 fewer than the budget. The count per copy pair can only be higher, because a match has at least one pair, and that run has not been repeated with it.

A 64-seed record ends at cycle 1,606, which is 102 cycles before the next slot's search starts and 304 cycles before the next record. One seed store per sector is therefore enough.

Input allowance
---------------

The specification's allowance of 6 us (720 cycles) is counted at the board pins. The upstream must deliver the last symbol of every frame, trailer included, by cycle 720. The receive path behind the pins (capture, the symbol FIFO, the frame parser, the lane merge and the hit converter) is allowed 24 cycles, so a hit word at the pins by cycle 720 reaches its binner or the layer-2 list by cycle 744. A frame of ``n`` hits is ``16 + 8 * ceil(n / 3)`` symbols long, so a frame that starts at the mark carries up to 264 hits within the allowance. "Sizes and margins" compares this with the load at full occupancy.

Hits that reach the binners or the layer-2 list after cycle 744 are dropped and counted as late. A frame counts as delivered once its trailer has been parsed, and a link whose frame is not delivered by cycle 744 flags its sectors for the event (see "Lost links" below). A frame whose trailer alone overruns the allowance therefore loses no hit, but its sectors send flagged empty records. The receiver's capture path holds the last symbols of a frame until the forwarded clock moves them on, so the upstream must send the 16 idle symbols behind every trailer before it stops a link.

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

The link parsers compare each header with the slot's number only while the number is known. The header that sets the number arrives after the parser has compared it, so the hits of the first slot after a lock would otherwise be dropped. A frame whose event number differs from its slot's known number is dropped and counted as a mismatch on its link, and the sectors fed by that link get flagged empty records for the slot.

Lost links
----------

Every sector in a link's entry of the link-to-sector map sends a flagged empty record (empty, link lost) for a slot in which that link did not deliver its frame. A link has not delivered when, in that slot:

* its first frame carries another event number,
* it goes down before its trailer has been parsed,
* at cycle 744 it has not sent a frame, or its frame is still open.

A link that goes down after its trailer has been parsed does not flag the event. The lane merge still takes the hits that it had held back for the other link, and any of them that reach a binner after cycle 744 are dropped as late.

Replay slots and mode switches
------------------------------

In replay mode the replay engine injects host-loaded events in place of the link hits, in flywheel slots, so replayed events have exactly the live timing and latency. A replay event is injected at most every fourth slot (31.25 kHz), and the slots between carry flagged empty records with the replay flag.

A switch between live and replay takes effect at a slot boundary and leaves one empty slot. The records of that slot are flagged empty and carry the replay flag of the mode being entered. The empty slot discards any live frame that started before the switch and any replay event that the engine had buffered, so no slot ever mixes live and replayed hits. Event numbers count on through both modes.

The replay engine is specified but not built.
