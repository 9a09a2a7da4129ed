# Spy ring: the core's return after a cut record, lost words, cut records and the first slot

Two faults of the spy path were reported from runs at the top level. After a reference loss inside an open spy record, the datapath came back only once the SDRAM controller had taken the bursts that close the cut record, which after a system reset or at power-up is more than 200 us. Records that lost words or were cut carried wrong counts, wrong flags or words of another event, and the first slot after a lock was not spied. We wrote a case for each before the mend, saw it fail on main, and saw it pass after.

## Core reset and the ring writer

**Cause.** When a core reset cut an open record, `spy_ring` raised `core_hold` and dropped it only after the closing directory and header bursts had been taken by the controller. `top` ORed `core_hold` into the core reset request, so `clocks` released the core only after the SDRAM had done its part.

**Fix (7a37cea).** `core_hold` is gone from `spy_ring`, `sdram_system` and `top`. The writer keeps a reset that it sees in any state (`reset_seen`) until its state machine reaches a state that handles it, and drops the entries that it had already popped. A reset that ends while the writer waits for the controller outside its record state therefore still cuts the record before any entry of the new FIFO contents is read. The rest of the rules are unchanged: the cut record is closed at once as truncated, a freeze never waits on the core, and both sides of the spy FIFO are reset together by their handshake.

The new `make tb-ci` case `ref_loss_spy_record_open` stops the reference for 5 us, 5 us into the slot of event 1008 of the directed base case. That event is spied, its record is open, and the controller is still in its power-up wait. The reference returns at 178,675 ns, and the case requires every record to be exact from 278,675 ns. On main at abaaa07:

```
tb_top: window 165675 to 278675 ns: exact in every sector from the slot at 288675 ns
ERROR out0 event 1022: symbol 5 of 16 is 300, expected 00a of 116 (header 0003fe03 00000000)
tb_top: directed-ref_loss FAILED with 4 errors
```

With the fix the records are exact from 240,675 ns, 62 us after the reference returned, against 110 us before.

The unit scenario `core_reset_busy` of `make tb-sdram` stops the arbiter in the cycle the writer enters a directory write with a chunk still to hand over, and loses the reference for 8 us. The writer of main, with or without its hold (which it never raised outside its record state), lost the record opened after the core's return. The same happens with `reset_seen` forced low, which is the scenario's planted fault:

```
FAIL at 512756.0 ns: event 000110, spied after the core reset, is not in the ring
```

With the fix:

```
core out of reset 68 system cycles after the reference returned, controller still busy
PASS tb_sdram_system core_reset_busy: 5 records checked
```

## Lost words, cut records and the first slot

Each case is a scenario of `tb_sdram_system`. The testbench reads the ring back and checks every record against the interface note: a whole record equal to what was spied, a cut record with its link words as spied up to the cut and zero sector counts, and a record flagged truncated and words lost with every source holding the first words that it sent and the count of exactly those. The expected link words of a slot are now taken when its number is final, at the deadline or at a core reset.

**Words lost.** `words_lost` runs full-occupancy events while the arbiter takes no burst for 24 slots, as in the controller's power-up wait, so the spy FIFO fills. We found four causes:

* `spy_fifo` gated every write with its full flag, but the tap decides a write a cycle ahead on that flag, so the entry decided just before the flag rose was dropped without a trace. Open and close entries and chunks went missing, and a record that lost its close entry was closed as a cut.
* The tap cleared a pending open entry only in its link phase, so an open entry that met a full FIFO through the whole link phase was written again in every later phase.
* A word that met a full group was dropped while later words of the source were kept, and the close entry carried the symbols that each sector sent.
* The drain phase lasted until the groups were empty, for as many slots as the FIFO stayed full. The sectors then took the next record header of whatever event, because the 1,024-cycle limit was an equality tested only in the sector phase.

The FIFO now takes every write outside its reset, with the full flag four entries early. The open entry is cleared wherever it is written. A source keeps its words up to the first one that it loses, a sector block of three words goes into its group only when the group has room for all three, and the close entry carries the symbols of the blocks kept. Link words still waiting at cycle 928 are dropped and flagged, and a sector record must start before cycle 1,024.

**Cut after the sector records.** `cut_after_sectors` stops the reference 10 to 50 cycles after the last record symbol of a spied slot of light events, while the record is still open in the writer. The writer added every chunk's words to its source's count, sectors too, and wrote those counts on a cut. It now counts link chunks only and takes the sector counts from the close entry.

**First slot after a lock.** `first_slot` makes the flywheel stand-in lock twice without a candidate number, with the header setting the number in cycle 30 of the first slot. The tap decided at the slot start, from the counted number. It now follows the flywheel's open number from the slot state, gathers such a slot from its start with every FIFO write held, and keeps the record under the header's number if that is spied. The first start entry of any link that is up sets the number, so while the writes are held only that link has sent words, and its group holds them.

The top-level host case `spy_first_slot_after_lock` has no frame while the flywheel is a candidate, so the header of the first slot sets event 1000. It freezes after the third spied event and reads the ring. On main at 7a37cea:

```
ERROR host: the ring starts with event 1008, expected event 1000 of the first slot
ERROR host: spy record of event 1000 missing
FAIL spy_first_slot_after_lock fails (57 s)
```

With the tap change it passes in 40 to 47 s and fails on its planted fault (one expected spy word changed). It runs in `make tb-host-ci`.

Before and after (unit scenarios on main at abaaa07 with the new testbench, then with the change):

```
FAIL at 549468.0 ns: event 000108 source 6: 112 words in chunks for count 416
FAIL at 549468.0 ns: event 000108 source 6 word 298: 000008e5, spied 000008e0 (found at -1)
FAIL tb_sdram_system words_lost: 916 failures
FAIL at 447812.0 ns: cut record of event 000108: sector 0 count 28
FAIL tb_sdram_system cut_after_sectors: 4 failures
FAIL at 451572.0 ns: event 000200, numbered by its first header, not spied
FAIL at 451572.0 ns: event 000281 spied under its counted number 000208
FAIL tb_sdram_system first_slot: 12 failures
```

```
1 records lost words, 1 spy overruns counted
PASS tb_sdram_system words_lost: 4 records checked
reference stopped 46 cycles after the last record symbol of event 000108
PASS tb_sdram_system cut_after_sectors: 4 records checked
PASS tb_sdram_system first_slot: 4 records checked
```

## Results

All runs used two cores. The core reset change was checked on abaaa07 and again on 401592b before it landed as 7a37cea. The other changes were checked on 7a37cea, again on main at 9c8f489, and the top-level runs once more on main at 5eef949, where other engineers had added host cases and changed the link parser, the output links and `top`.

| Check | Before | After |
|---|---|---|
| `ref_loss_spy_record_open` (`make tb-ci`) | fail at abaaa07, exact from 288,675 ns | pass, exact from 240,675 ns |
| `make tb-ci` | 23 of 23 at abaaa07 without the new case | 24 of 24 at 7a37cea (5 min 26 s with the build), 25 of 25 on 9c8f489, 26 of 26 on 5eef949 (3 min 58 s with the build) |
| `core_reset_busy` | fail at abaaa07 | pass, planted fault caught |
| `words_lost`, `cut_after_sectors`, `first_slot` | fail at abaaa07 | pass, `first_slot` catches its planted fault |
| `make tb-sdram` | every scenario passes at abaaa07 | every scenario and planted fault passes with the core reset change alone (3 min 15 s), with all changes on 7a37cea (5 min 5 s) and on 9c8f489 (3 min 38 s) |
| `spy_first_slot_after_lock` | fail at 7a37cea | pass |
| host cases | 11 of 15 at fa495f3 | the 15 of the board build on 7a37cea and on 9c8f489 (6 min 52 s, 6 min 7 s), all 20 of the board build on 5eef949 (7 min 2 s), `spy_ring_wrap` on the small-ring build on 7a37cea (86 s) |
| `make lint` | clean | clean |
| `tb-host-ci` cases on main at 317d99d, two jobs | | 11 of 11 (3 min 2 s) |
| `make synth` on main at 317d99d | | passes (10 min 47 s), SDRAM, spy and replay at 5,682 LUT4 equivalents and 6,305 flip-flops against 5,703 and 6,260 at f9d47e7 |

## Not checked

- The Murphi models `spy` and `spy_pipe` let the core leave reset only once the writer had handled the cut when these changes landed. They were brought up to this RTL afterwards, in d42acce, and pass with a planted fault for the new hazard caught in each (protocol model results).
- The SDRAM unit was not placed and routed again. The tap has 4 x 12 more flip-flops for the kept symbol counts, a lost flag per group, the block test in front of each sector's group and the held-number logic, and its group shift enables now also depend on the lost flag.
- The planted faults of the host cases were run for the five spy cases of the board build only, on main at 317d99d, and each was caught. `make coverage` was not run. `make tb-sdram` was not run again on 5eef949, whose commits change no file that it compiles.
- A first slot whose number no header sets before cycle 744 is decided at the deadline on the counted number. No case covers it.
