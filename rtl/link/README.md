# Link layer

The link layer turns the six input links into three lanes of converted hits, one per layer, and drives the four output links. Each input link has its own `link_rx`. The two links of a layer meet in a `lane_merge`, and a `hit_convert` after each merge looks up the module table. Each sector has one `output_link`. Frames, symbols, the CRC and the conversion arithmetic are those of the "Data formats and arithmetic" note.

## Input link

A lane goes through a DELAYF into an IDDRX1F on the forwarded 240 MHz clock, which gives two bits a cycle, the rising-edge bit first. The last ten bits of each lane are kept, and a symbol is taken on every second link cycle from one nibble per lane. The symbols cross to the core clock through a 16-entry gray-pointer FIFO. When the FIFO holds 10 or more entries the write side drops idle symbols, so a link clock faster than the core clock is absorbed between frames. A link clock that is slower simply leaves empty cycles, which the parser skips.

Training runs on the core clock (`link_train`). The link side (`link_capture`) only measures on request and reports back through a toggle.

- Sweep. All three delays start at tap 0 and step through the 128 taps. At each tap the link side watches a window of 16 link cycles. A lane is clean when every bit pair is the complement of the one before, which holds for the four rotations of the idle nibble `0011` and nothing else. Its signature is the pair seen on even cycles. A window that is unclean on all three lanes is taken for a passing frame and repeated, up to 96 times a tap and 384 times a sweep. The first other window decides every lane, so a lane near an edge gets no second chance to look clean. LOADN stays low until the tap 0 window has come back, which proves that the link clock saw it.
- Eye. For each lane the longest run of clean taps with one signature is the eye, and the delay is set to its centre. The signature changes at every bit boundary, so the edges are found even without jitter. An eye shorter than 16 taps restarts the sweep.
- Alignment. On an even cycle lane 0 takes the offset from 2 to 5 at which it reads `0011`, and lanes 1 and 2 take the nearest such offset from two bits before to one bit after that of lane 0. This tolerates a lane skew of about one bit on top of the trained delays. The choice must then read idle on every lane for 32 link cycles.

LOADN and the tap steps come from the core domain as a level and a toggle per step. The link side re-times them and turns each step into one MOVE cycle, because the IOLOGIC samples these pins on the link clock.

The parser (`link_parser`) takes a frame from the symbol `0xB0C` in idle. It checks the sync word, the link number against the `LINK` parameter and the zero low half of the count word in the header, and the end word, the repeated hit count and the CRC in the trailer. Hits are passed on before the trailer arrives. While `expected_valid` is high, a frame whose event number differs from `expected_event` is parsed and counted, but its hits are not passed on. The flywheel holds `expected_valid` low from a lock until the first header has set the event number, because that header arrives after the parser has compared it. The lane merge still checks every start entry against the slot. A header that does not parse sends the parser to hunt for the next idle symbol.

The parser feeds a 64-entry FIFO of 34-bit entries, held in one DP16KD with a two-register output. Besides the hits it carries a start entry for every frame and an end entry with `crc_ok` for every trailer. When a link goes down inside a frame, an end entry with `crc_ok` low closes the frame. The link never waits on this FIFO. A full FIFO drops the entry and counts an overflow.

`link_up` rises after 16 idle symbols in a row once the link is trained. It falls, and a retraining starts, after 1 us (120 core cycles) without a symbol that fits the parser state, after three frames in a row with a format error, or on `retrain_request`. A clock that stops counts as 1 us without symbols. In the testbench the links come up 27 us after reset and come back 48 us after a cut link returns while frames of 250 hits keep arriving, with or without 200 ps of peak-to-peak jitter on every lane edge. When the three lanes of a link have the same skew, their edges fall on the same taps and look like a frame, so jitter makes training wait out its sweep budget. That case took 70 to 80 us.

| Port | Dir | Width | Clock | Meaning |
|---|---|---|---|---|
| `clk_link` | in | 1 | | forwarded clock, on a primary clock net |
| `rst_link` | in | 1 | link | synchronous reset of the link side |
| `lane` | in | 3 | | P side of the data pairs, straight from the pins |
| `clk_core`, `rst_core` | in | 1 | core | core clock and its synchronous reset |
| `expected_event` | in | 24 | core | event number of the current slot |
| `expected_valid` | in | 1 | core | `expected_event` is known, else no frame is a mismatch |
| `retrain_request` | in | 1 | core | one cycle starts a retraining |
| `hit_valid` | out | 1 | core | FIFO entry present |
| `hit_word` | out | 32 | core | hit, or start or end entry data |
| `hit_start` | out | 1 | core | entry is a frame start, `hit_word` = `{event, link, flags}` |
| `hit_end` | out | 1 | core | entry is a frame end, `hit_word` = `{hit_count, 15'b0, crc_ok}` |
| `hit_ready` | in | 1 | core | pops the entry |
| `frame_start` | out | 1 | core | one cycle per parsed header |
| `frame_event` | out | 24 | core | event number of that header |
| `frame_end`, `frame_crc_ok` | out | 1 | core | one cycle per trailer, with its check |
| `link_up` | out | 1 | core | trained and receiving |
| `crc_errors`, `format_errors`, `event_mismatches`, `retrains`, `overflows` | out | 16 each | core | saturating counters, cleared by `rst_core` |

`retrains` counts each time a trained link starts over. A reset of either side resets both sides of the symbol FIFO through a request and acknowledge pair that waits for the other clock, so a reset is not lost while that clock is stopped. A core reset also restarts training, which takes about 27 us.

## Lane merge

Each link of a lane is in one of three states per event slot: waiting for its frame, open, or ended. All states return to waiting at `event_ctrl.start`. A start entry opens a waiting link when its event number is that of the slot. An end entry ends an open link. The frame counts as delivered once its receiver has parsed the trailer (`frame_end`), which is usually some cycles before its end entry leaves the FIFO.

A link also ends, and sets its `slot_missing` bit, in these cases:

- its first start entry of the slot carries another event number,
- `link_up` falls before the frame was delivered,
- at the input deadline (cycle 744) it is still waiting or its frame has not been delivered.

A link that goes down after its trailer was parsed stays open and drains the hits that the merge held back. Those hits and the end entry are then taken as usual, and any that reach the binners after cycle 744 are theirs to drop as late.

Hits of an open link are taken in the order hit index, then link number: link 0 goes when it has taken as many hits as link 1, and link 1 when it has taken fewer than link 0. Once one link has ended the other goes alone. A hit whose layer field differs from `LAYER` keeps its place in the count but is dropped and counted in `layer_errors`. Hits that arrive while their link is not open are dropped and counted in `stale_hits`. At most one hit a cycle leaves, one cycle after it is taken.

| Port | Dir | Width | Meaning |
|---|---|---|---|
| `event_ctrl` | in | `event_ctrl_t` | slot state from the flywheel |
| `link_up` | in | 2 | from the two receivers |
| `hit_valid`, `hit_word [2]`, `hit_start`, `hit_end` | in | 2, 2 x 32, 2, 2 | FIFO outputs of the two receivers |
| `hit_ready` | out | 2 | FIFO pops |
| `frame_end` | in | 2 | trailer parsed, from the two receivers |
| `lane_valid`, `lane_word` | out | 1, 32 | merged hits |
| `slot_ended` | out | 2 | link ended in this slot |
| `slot_missing` | out | 2 | link lost, wrong event number, or frame not delivered by cycle 744, in this slot |
| `slot_crc_error` | out | 2 | trailer of this slot failed its check |
| `layer_errors`, `stale_hits` | out | 16 each | saturating counters |

## Hit conversion

`hit_convert` holds the module table of its layer: sigma for layers 1 and 3, rho1 and rho3 for layer 2, 64 entries of 18 bits each in LUT RAM. Each table starts from its default in `tsf_tables_pkg` at configuration and keeps what the host wrote through every core reset, as the interface specification requires. The tables have no reset, so a write on the table bus in the first cycle after a core reset lands. The product `|zc| * sigma` uses one MULT18X18D, and a negative product is rounded up before its sign is restored, which gives the floor of the arithmetic shift. A hit from an absent module (an entry of zero, or either ratio of zero on layer 2) is counted in `absent_errors`, and a layer-1 or layer-3 hit whose row falls outside 0 to 239 is counted in `z_range_errors`. Both are dropped. The latency is six core cycles. A table write and a lookup of the same entry in one cycle may return either value.

| Port | Dir | Width | Meaning |
|---|---|---|---|
| `in_valid`, `in_word` | in | 1, 32 | merged hits |
| `tbl_we`, `tbl_addr`, `tbl_data` | in | 1, 16, 32 | table bus, addresses of the formats note |
| `lane_valid`, `lane_hit` | out | 1, `lane_hit_t` | converted hit, `row` for layers 1 and 3, `rho1` and `rho3` for layer 2 |
| `z_range_errors`, `absent_errors` | out | 16 each | saturating counters |

## Output link

The symbol is registered on the core clock and sent by three ODDRX2F on the 240 MHz edge clock, with `D0` carrying bit `4i+3`. A fourth ODDRX2F sends `1010` as the forwarded clock, so the clock edges are aligned with the data edges and the receiver centres its own sampling. During `rst_core` the link sends idle.

| Port | Dir | Width | Meaning |
|---|---|---|---|
| `clk_core` | in | 1 | SCLK of the gearboxes |
| `eclk` | in | 1 | 240 MHz edge clock, phase locked to `clk_core` |
| `rst_core` | in | 1 | also drives the ODDRX2F resets |
| `symbol` | in | 12 | one symbol per core cycle |
| `lane`, `lane_clock` | out | 3, 1 | P sides of the pairs |

## Clock crossings

| Signal | From | To | Method |
|---|---|---|---|
| symbols | link | core | gray-pointer FIFO, 16 entries |
| FIFO reset requests and acknowledges | both | both | two-flop synchronizers, four-phase |
| measure and align requests, `run`, LOADN, tap steps | core | link | two-flop synchronizers on toggles and levels |
| measure and align done | link | core | two-flop synchronizers on toggles |
| clean, signature and `align_pass` bits | link | core | not synchronized, read only after their done toggle has crossed and held until the next request |

## Verification

`make tb-link` runs the unit testbench in Verilator. `+jitter_ps=N` adds up to 2N ps of uniform jitter to every lane edge and `+equal_skew` gives all lanes a skew of 300 ps. Both are passed in `LINK_TB_ARGS`. Two `output_link` transmitters with their own clocks (250 ppm fast and 230 ppm slow against the core) drive two receivers through lane skews of up to 900 ps, and the lane goes through `lane_merge` and `hit_convert`. The run covers training, merge order with one link ahead, a flipped bit, a wrong event number with the compare on and off, a first slot whose number is set by its first header, a trailer after the input deadline, a wrong layer, a cut link and its return under traffic, a link reset, a host retrain, a core reset in mid-frame that keeps the written tables, with a table write in the first cycle after it, layer-2 tables, a wrong link number, and the layer-1 frames of the `ci` case against the model's merge order and rows. The last run passed 7,777 checks with 0 failures, and the runs with `+jitter_ps=100`, with `+equal_skew`, and with both also passed every check. `make tb-link-mutant` moves one hit out of order in the expectation and must fail. `make tb-link-models` checks the I/O models alone in Icarus and Verilator. Timing is in the input link run record of 2026-12-20.

The testbench does not check the layer-3 or layer-2 lanes through a merge, the output link on its own pins, jitter on the lanes, or a FIFO overflow.
