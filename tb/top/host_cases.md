# Host cases of the top-level testbench

The host cases run the top-level testbench of `tb_top.sv` with a board around the top (`host_board.sv`): the FPGA, its SDRAM (the model of `tb/sdram`, with 4.5 ns and 1.7 ns of board delay) and the host behind its PHY (the peer of `tb/host/peer`). `tb_top.sv` drives the reference, the marks and the links and checks every record against the model as in the other top-level cases. The host program (`host_cases.svh`, `host_case_tasks.svh`) talks to the board over RGMII and checks the answers, the registers and the spy ring. A case passes when both `tb_top` and the host program pass and no line of the log reports an error.

`host_cases.py` builds each case with the model into `build/hostcases/cases/<case>/`: the link frames and expected records, the pin schedule and the host plan (`host.txt`), which gives the program its times, table values, expected counters and expected spy records. The board's MAC and IPv4 addresses are taken from the interface note ("Host protocol") for the testbench's `board_id` of 5.

| Command | Purpose |
|---|---|
| `make tb-host-status` | which cases can run, and why the others cannot |
| `make tb-host-cases` | every case that can run, two at a time |
| `make tb-host-faults` | every case with its planted fault, each of which must fail with its named message |
| `python3 tb/top/host_cases.py prepare` | builds the case folders only |

The ring of the note needs about 3,200 spied events at the input allowance, 205 ms of board time, to wrap. The ring case therefore runs on a second build, whose SDRAM package is a copy with a ring of 0x1000 words, and the build stops if the copy does not differ from the package.

A case needs parts of the design that are reached from `top`: the host port, the SDRAM controller, the spy ring or the replay engine. A case whose parts are missing is printed as `NOT RUN` with the missing parts, and so is a case without the board's addresses in the note. A case that cannot run is never counted as passed, and the target fails when no case passed.

## Cases

| Case | What the host does | Checked | Planted fault |
|---|---|---|---|
| `host_access_after_system_reset` | stops its PHY clock five times and starts a write 0 to 4 edges after the clock is seen again; five oscillator stops in mid-traffic, each with a request in flight and a request a few receive edges after the system PLL locks; holds the core in reset with `CONTROL` bit 0 and searches the launch time of a table read, and then of a table write, after the release to one system cycle | every frame that starts after a release is answered at once, the system reset gives `NO_SESSION` in the next boot and leaves tables and core alone, a refused core access is `CORE_RESET` and changes nothing, the first taken read returns the table as last written and the first taken write lands, and the accesses two system cycles either side of each boundary are refused and taken | the access after the boundary is sent before it |
| `output_links_in_core_reset` | holds the core in reset with `CONTROL` bit 0 for about 25 us in mid-traffic, between two records | every output link sends its forwarded clock (at least 95% of 480 edges a microsecond) and idle symbols (95% of 120 a microsecond) for 20 us of the hold, records exact again after the release | twice the idle symbols asked for |
| `host_reference_stop_in_core_access` | writes four road enable words and stops the reference at the core edge that applies the second, then reads 16 sector counters at `0x0300` and stops it at the fifth acknowledge, each time for 30 us | `CORE_RESET` within 5 us of the stop with no more words done than the core acknowledged and at most one fewer, `BOARD_ID` and `STATUS` answered at the first attempt and `EVENT_NUMBER` refused while the reference is away, the road enables read back after both stops | the cut access is expected to be answered `OK` |
| `host_system_reset_keeps_counters` | clears the core counters once, lets six slots run and stops the oscillator for 10 us | `SLOTS`, `RECORDS[0]` and `LINK_FRAMES[0]` each rise by the slots run across the system reset, one counter clear reaches the core | two clears expected |
| `host_system_reset_keeps_link` | clears the core counters twice, retrains link 2, and stops the oscillator for 10 us two slots after the retrain window | link 2 up and `LINK_RETRAINS[2]` unchanged across the system reset, one retrain reaches the core, every record after the stop equal to the model | two retrains expected |
| `host_mdio_registers_system_reset` | reads register 1 of the absent PHY 1, writes `0x0465BEEF` to `MDIO_COMMAND`, and stops the oscillator for 20 us | `MDIO_DATA` reads `0xFFFF` from the pull-up and `MDIO_COMMAND` the command before the stop, both read 0 after it | the values before the stop expected after it |
| `host_retry_not_executed_twice` | loses the answer of a map write; retries a 12-entry road enable write while it is applied | the core takes every entry once, retries during the write are dropped and counted in `MAC_RX_DROPPED` | retries take a new sequence number |
| `host_late_response_previous_boot` | holds the answer of a write in the network, the system resets, the host opens the next boot at the same sequence number and the held answer arrives first | the held answer is ignored, the new write lands | the host ignores the boot number |
| `host_old_sequence_other_op` | sends the last executed sequence number with another op, another address and another count, then the true retry | three `OLD_SEQUENCE` with the last executed number, `HOST_REJECTS` up by 3, the entry written once | the true retry is expected to be rejected |
| `host_link_sector_map` | loads link 3 to sectors 1 and 2, then link 3 is lost | records of the model with that map, read back, `STATUS` bit 4 low | map loaded as 0xE |
| `host_road_disabled_through_reference_loss` | disables the road that fires most often, the reference drops for 1 ms | `CORE_RESET` during the loss, records of the model with the road disabled after it, the enable word read back | road write left out |
| `host_access_during_losses` | reads registers and freezes and reads the spy ring during a 20 us reference loss and a 23 us loss of link 2 | system registers, `CLOCK_PRESENT`, `STATUS` and `LINK_STATUS` as the note gives them, `CORE_RESET` for core registers during the reference loss only, the spy record equal to the model | one expected spy word changed |
| `host_counters_against_model` | reads every counter of the specification's limits table before and after seventeen events with a seed limit, row and layer-2 overflows, a work budget cut, late hits, wrong-section hits and a CRC error, and reads each running-slot counter at the end of one slot | each cumulative counter's rise, in 16 bits, equals the model's count, and each running-slot counter, taken by the bridge in cycles 938 to 959, equals the model's count of that slot | one expected count raised by one |
| `spy_reference_loss_after_mark` | the reference drops 6 us after a spied mark, then freezes and reads the ring | the freeze completes, earlier records equal the model, the cut record is flagged truncated, `SPY_TRUNCATED` is 1 | one expected spy word changed |
| `spy_event_at_allowance` | spies an event at the input allowance with 64 seeds in every sector | the record equals the model, nothing truncated or skipped | one expected spy word changed |
| `spy_ring_wrap` | spies events until the ring has wrapped more than twice, then freezes and reads it, on a build with a ring of 0x1000 words | the wrap bit, the records left are the newest spied events, complete, in order and equal to the model, the oldest ones are gone | one expected spy word changed |
| `spy_freeze_readout_release` | freezes during live traffic, reads, releases, freezes again | records equal the model and in event order, the event spied while frozen skipped and counted | one expected spy word changed |
| `spy_first_slot_after_lock` | no frame while the flywheel is a candidate, so the first slot's header sets event 1000, then a freeze after the third spied event and a readout | the ring holds events 1000, 1008 and 1016 and nothing else, each equal to the model | one expected spy word changed |
| `replay_switch_empty_slot` | loads two replay events and replays them once at a spacing of 4 | empty records flagged replay (`0x11`) in the switch slot and the replay slots without an event, flagged empty alone (`0x01`) in the slot back to live, `STATUS` bits 19:16 low in every system cycle of those slots, replayed records equal the model's records of the replay events, `REPLAY_WRITE` refused with `BUSY`, `REPLAY_INJECTED` | every hit word of link 0 in the first replay event changed |
| `replay_30khz_with_spy` | loops four replay events at a spacing of 4 (31 kHz) for 40 slots with the spy running | replayed records equal the model, spy records of replay slots with the replay flag and equal to the model | every hit word of link 0 in the first replay event changed |
| `replay_reference_stop` | loops two replay events at a spacing of 4, stops the reference for 60 us once the engine holds the event after the second injection, disables replay and rewrites the first event while it is away, and runs the list once more from slot 36 | while the reference is away, each at the first attempt: `REPLAY_WRITE` refused with `BUSY` while replay is enabled, `REPLAY_STATUS` bit 0 low after the disable, the rewrite answered `OK`, a freeze, a `SPY_READ` of the oldest record's header and a release; after the return the list ends, `REPLAY_INJECTED` rises by two and the replayed records equal the model | the rewrite is expected to be refused with `BUSY` |
| `sdram_bandwidth` | spies full-occupancy events, then adds replay at 31 kHz, then reads 4,096 words of the frozen ring as fast as the protocol allows | words at the SDRAM pins over each window and the readout rate; the spy alone above 1.0 Gb/s, spy with replay and replay with readout each within 2.8 Gb/s; records exact, nothing truncated | a bar of 1.0 Gb/s |

## Readings of the note

Where the interface note leaves a detail open, the cases take one reading. A case that fails on one of them points at the note as much as at the design.

* The chunk count in word 3 of a spy record counts the data chunks, without the directory chunks.
* A link's end entry is `{n13 + n2, 15'b0, 1}` for a frame with a good CRC.
* A replay event is padded with zero words to a multiple of four, and its length word leaves out the padding.
* A replay switch takes effect at the slot boundary after the `REPLAY_CONTROL` write, that slot is empty with its records flagged empty, and the first replay event goes into the slot after it. In `replay_switch_empty_slot` the slot after the last injection is the one that returns to live. The other replay cases do not check the slots between injections, nor the slot after the last injection or the disable.
* The counter case draws events without row-range or absent-module hits, and expects zero in `LINK_ROW_RANGE`, `LINK_ABSENT` and `LINK_STALE_HITS`. The trailer counters of the limits table are checked in the records themselves.
* `L2_OVERFLOW`, `LATE1`, `LATE3` and `BAND_CLIP` hold the running slot's count and are cleared at its start, so the counter case reads each of them once, at the end of the slot where the model counts most for it, and never compares them over the case. The host aims each read at cycle 948 with the latency of a first read, and the core cycle at which the bridge takes the value (two cycles after the count it returns) is checked. A late layer-1 or layer-3 hit is counted in every sector whose window holds its phi, because it reaches the binner FIFO of each.
* A case that reads the spy ring runs until the readout can have ended. On the wire a `SPY_READ` request is 86 bytes and its response 82 bytes plus four a word, preamble and gap included, and the host reads a record's first three words before the record. With up to 2 us of turnaround per request and 20 us for the freeze, the run end follows from the records that the ring holds at the freeze.
* `CORE_RESETS` and the other system-domain counters restart at a system reset, so the core resets of the reset case are counted from the start of the core phase.

## Spy record reader

The host reassembles a spy record's sources from its chunk directories (`host_spy_decode.svh`). `make tb-host-spy-reader` runs the reader on records that the generator writes with the chunks of two model events in a random order, 32 to a group, and must see a changed expected word caught.
