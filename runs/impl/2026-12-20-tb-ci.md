# Top-level testbench CI cases after the first image

We ran `make tb-ci` on clean exports of each commit below. Before the changes, 1 of the 15 cases passed. Every failing case failed on event 1000, the first slot after the flywheel locks. Its four records carried the resynchronisation flag and no seeds, while the vectors expect the seeds.

```
ERROR out0 event 1000: symbol 5 of 16 is 000, expected 00b of 126 (header 0003e820 00000000)
```

## First slot after a lock

The candidate mark of a case has no frames, so the flywheel locks without an event number. It keeps counting, and the first header of the slot then sets the number with the resynchronisation flag, as the event timing note describes. The header arrives too late for the frame parser, though. `link_parser` compares every header with `expected_event` and passes on no hit of a frame whose number differs. In the first slot every link compares with the counted number, so every hit of event 1000 is dropped before the lane merge. The lane merge itself sees the start entry a few cycles after the flywheel has taken the number, so its own compare passes.

The top level cannot supply the right number before the first header has been parsed. The fix needs an input of the link receiver that turns the compare off until the flywheel holds a number. We tried it on a scratch copy (not committed, because the link receiver is not ours):

* `link_parser` and `link_rx` get an input `expected_valid`, and `event_differs` is set only while it is high,
* the flywheel drives `number_valid`, which is low from the lock until a header has set the number, and the core wires it to every receiver.

With that change, 12 of the 14 run cases pass. A header that arrives in the cycle when the flywheel takes the number from another link is not compared by the parser, and the lane merge compare then still drops it if its number differs.

## Lost-link flag

The core flagged a sector for a link that was down at the record start, also when the link had delivered its frame. The sectors now follow `slot_missing` of the lane merges alone, which is set when a link is down before its trailer or has no frame by the input deadline.

The `lost_link` case still fails on event 1002. Link 4 stops its clock two symbols after the trailer of its 256-symbol frame. The last symbols are then still in the capture path, which needs further edges of the forwarded clock to reach the parser. The parser sees no trailer, and the link goes down inside the frame, so the lane merge sets `slot_missing`.

```
120825000 link4 frame_start 1002
123875000 link4 down
ERROR out0 event 1002: symbol 5 of 16 is 300, expected 00d of 146 (header 0003ea03 00000000)
```

The lines with `link4` come from a debug print in a scratch copy of `link_rx`. The model counts the frame as delivered. Either the receiver must flush its capture path when the clock stops, or the data formats note must ask for clock edges after the trailer (for example the 16 idle symbols that separate frames) and the vectors must keep the clock running that long.

## Results

| Commit | Tree | Passed | Failed | Not run |
|---|---|---|---|---|
| a4c21df | committed | 1 | 14 | 0 |
| 81c8cda | committed | 1 | 13 | 1 |
| 81c8cda | scratch, with the parser input | 12 | 2 | 1 |

The host access case is now counted as not run, because the host port is not built. In the scratch tree the two failures are `lost_link`, as above, and `dense_budget`, which stops on an assertion of the seed unit in sector 2 of event 1000:

```
%Error: seed_unit.sv:142: Assertion failed in tb_top.dut.u_core.g_sector[2].u_engine.u_seed: seed_unit: search not finished at the record freeze
```

In every case of both trees the first record started 7,966.667 ns (956.00 core cycles) after its mark at the pins, and no later record moved from that by more than 0.5 ns. That is within `LATENCY` (950) to `LATENCY + 8` cycles and under the specification's 8 us. The testbench takes both limits from `tsf_pkg`, and the testbench build depends on the package file.

## Run at 2934755

The first slot's numbering (commit 5f06f79), the lane-merge flags (44a3a2f), the 16-symbol idle gap after a lost link's last trailer, and the road search's budget stop (2934755) closed both failures. `make tb-ci` on the committed tree at 2934755:

```
tb-ci: 14 passed, 0 failed, 1 not run (host port not built)
```

| Case | Result | Exact in every sector again from |
|---|---|---|
| short_frames, decoy_row, store_reuse, dense_budget, extra_and_missing_mark, lost_link | pass | |
| crc_error | pass | the slot at 128,675 ns |
| link_loss_and_return | pass | the slot at 192,675 ns |
| frame_at_link_return | pass | the slot at 200,675 ns |
| ref_loss_in_phase | pass | the slot at 216,675 ns |
| ref_loss_half_period | pass | the slot at 216,688 ns |
| mark_shift | pass | the slot at 168,925 ns |
| system_reset_alone, rgmii_rx_reset_alone | pass | |
| host_access_after_system_reset | not run, host port not built | |

Every record left the pins 7,966.667 ns (956.00 core cycles) after its mark, and no later record moved by more than 0.5 ns, also after the relocks. Each disturbance case passes only if every record outside its window, which ends 100 us after the disturbance, is exact.

## Not checked

* The parser input was only tried in simulation. Its timing and its effect on the link testbench were not checked.
* A frame whose number differs from the slot, and a frame still open at the input deadline on a link that stays up, ended their link without `slot_missing` in the lane merge at 81c8cda. Commit 44a3a2f flags both, and `make tb-link` covers them since b26089e.
