Event timing and the mark flywheel
==================================

Events come at 125 kHz, so the 120 MHz core has 960 cycles per event. Cycle 0 of an event slot is the core cycle that samples its timing mark. The fitters run in lockstep, so every sector's record must start at one fixed latency ``L`` after the mark, at most 8 us (960 cycles), whatever the occupancy. We fix ``L = 956`` cycles (7.97 us).

Latency
-------

The slot is divided into an input phase, a search phase and the record. Each boundary is a fixed cycle, so no phase waits for data.

====================================  =========  =================================================
Step                                  Cycle      Derivation
====================================  =========  =================================================
Mark sampled                          0
Last frame symbol at the pins         720        input allowance of 6.0 us
Last hit accepted by a binner         744        24 cycles of receive path
Search starts                         748        4 cycles for the last binner write to land
Search and seed building end          924        748 + 176 budget units, one unit per cycle
Record header leaves the core         956        32 cycles for the road finder and builder pipelines
Last symbol of a 64-seed record       1,611      956 + 656 symbols, ending at 1,612
Next slot's search starts             1,708      960 + 748
Next record starts                    1,916      960 + 956
====================================  =========  =================================================

The record header holds the seed count, so every seed must exist before the first symbol leaves. The budget therefore ends the search at cycle 924 at the latest, and the pipelines behind it must finish within the 32 cycles that follow. The engine and seed unit time their own pipelines against this figure.

A 64-seed record ends at cycle 1,612, which is 96 cycles before the next slot's search can write a seed and 304 cycles before the next record. One seed buffer per sector is therefore enough. The 4 cycles between ``L`` and the 8 us limit are the only slack in the latency.

The budget of 176 units is one unit for each of the 112 layer-2 hits that a sector can list plus 64 units for further matches and seeds. A hit with one match of one seed costs the same single unit as a hit without a match, so a full event is truncated only when its matches and seeds beyond one per hit need more than 64 units.

Input allowance
---------------

The specification's allowance of 6 us (720 cycles) is counted at the board pins. The upstream must deliver the last symbol of every frame, trailer included, by cycle 720. The receive path behind the pins (capture, the symbol FIFO, the frame parser, the lane merge and the hit converter) is allowed 24 cycles, so a hit word at the pins by cycle 720 reaches its binner or the layer-2 list by cycle 744. A frame of ``n`` hits is ``16 + 8 * ceil(n / 3)`` symbols long, so a frame that starts at the mark carries up to 264 hits within the allowance. "Sizes and margins" compares this with the load at full occupancy.

Hits that reach the binners or the layer-2 list after cycle 744 are dropped and counted as late. The engine does not wait for the trailer of a frame, so a frame that overruns the allowance by its trailer alone loses no hit.

Mark flywheel
-------------

The timing mark is launched by the 40 MHz reference every 320 reference cycles, which is exactly 960 core cycles. It is captured by the core clock in the input register of its pin, as the one synchronous input of the board. The core PLL is fed back from the core clock itself, so the core clock has one phase against the reference after every lock, and the mark is sampled in the same core cycle every time.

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

On every lock the flywheel takes the event number from the first frame header received in the first slot, from the lowest-numbered link that is up. That slot and its records carry the resynchronisation flag. If no link is up, the count simply continues, and the next lock with a link up sets the flag again.

A frame whose event number differs from its slot's number is dropped and counted as a mismatch on its link. The sectors fed by that link then get flagged empty records for the slot, as for a lost link.

Replay slots and mode switches
------------------------------

In replay mode the replay engine injects host-loaded events in place of the link hits, in flywheel slots, so replayed events have exactly the live timing and latency. A replay event is injected at most every fourth slot (31.25 kHz), and the slots between carry flagged empty records with the replay flag.

A switch between live and replay takes effect at a slot boundary and leaves one empty slot. The records of that slot are flagged empty and carry the replay flag of the mode being entered. The empty slot discards any live frame that started before the switch and any replay event that the engine had buffered, so no slot ever mixes live and replayed hits. Event numbers count on through both modes.

The replay engine is specified but not built.
