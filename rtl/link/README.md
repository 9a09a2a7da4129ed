# Link side

The link side receives the six input links and delivers their hits to the four sector engines. Each link has its own receiver (`link_rx`), module table lookup (`hit_convert`), hit FIFO (`hit_fifo`) and router (`link_route`). A router sends a layer-1 or layer-3 hit straight to the binners of every sector whose window holds it, and puts a layer-2 hit into the link's waiting register for the sector that owns its phi. The four merges (`l2_merge`) pass the layer-2 hits of their sector in ascending key order. `link_hits` holds everything behind the parsers, and `link_side` adds the six receivers with the replay injection and the spy taps. Each sector also has one `output_link`. Frames, symbols, the CRC and the conversion arithmetic are those of the "Data formats and arithmetic" note.

## Input link

A lane goes through a DELAYF into an IDDRX1F on the forwarded 240 MHz clock, which gives two bits a cycle, the rising-edge bit first. The last ten bits of each lane are kept, and a symbol is taken on every second link cycle from one nibble per lane. The symbols cross to the core clock through a 16-entry gray-pointer FIFO. When the FIFO holds 10 or more entries the write side drops idle symbols, so a link clock faster than the core clock is absorbed between frames. Hit words and CRCs can hold the idle value `0x333`, so a symbol is dropped only while the parser reports that it waits between frames (`between_frames`) and the last 32 symbols written were idle. The parser's report lags the writes by at most 22 symbols, so it always describes one of those idles. A link clock that is slower simply leaves empty cycles, which the parser skips.

Training runs on the core clock in one engine for all six links (`link_train`, in `link_side`). The link side of each receiver (`link_capture`) only measures on request and reports back through a toggle. The engine visits link `n` in every sixth cycle and keeps each link's context in LUT RAM: the state, delay step, visit timer and retry counts in one RAM, and the current and best run of each lane in RAMs of their own that are written only when they change. The context and the link's answers are read into registers a cycle ahead of the visit and written back at its end, so the engine needs two links at least. The requests, delay controls and `run` and `aligned` stay in per-link flops. A step takes about five visits (31 cycles), because the wait for the link side's window dominates, and the steps of the centring go out one a visit.

- Sweep. All three delays start at tap 0 and step through the 128 taps four at a time (`STEP_TAPS`), so a sweep takes 32 windows. At each step the link side watches a window of 16 link cycles. A lane is clean when every bit pair is the complement of the one before, which holds for the four rotations of the idle nibble `0011` and nothing else. Its signature is the pair seen on even cycles. One window that holds frame symbols can split an eye or stretch it, and no test of the samples tells frame data from idle, because legal hit words can imitate idle on one edge of every pair, or on both in a rotated phase, for hundreds of symbols. The windows are therefore placed by time, and so are the alignments below:
  - Once the flywheel is locked, the core raises `train_window` from slot cycle 720 to 932 (`TRAIN_FIRST`, `TRAIN_LAST`), and the engine asks for a window only then. Every frame is at the pins by cycle 720 and the next one starts at cycle 960, and a request measures what the pins carried 8 to 25 cycles after that count. About seven steps fit into one slot's window, so a sweep takes about five slots at any occupancy.
  - Before the lock, after power-up or a relock, a window counts only when the link has shown no frame sign for 1,472 link cycles before it (`measure_quiet`). A frame sign is both edges of one lane breaking the alternation within 8 cycles. Wherever a lane samples idle, every other boundary of `0011` lies between equal bits, so one edge keeps alternating however much the data jitters, and idle never gives a sign. The sync word gives one on pair 0 within its first two symbols at any sampling phase. A frame that started within those 1,472 cycles has therefore shown its header, and an older one has ended, because a frame is at most 720 symbols. A link that carries frames of full occupancy is never that quiet and waits for the lock. A reset starts the count, so an idle link starts its sweep 6.1 us after reset.

  A window with a sign in it (a frame outside the interface's timing) is measured again, up to 96 times a step before the sweep starts over. LOADN stays low until the window at step 0 has come back, which proves that the link clock saw it.
- Restart. A reset of the link's own domain (`rst_link`, from the clock monitor when the forwarded clock stops) loads every delay to tap 0 and ends whatever the link side was measuring. The symbol FIFO's reset handshake reports it to the engine (`link_restart`), which holds the link at the start of a sweep until the reset has ended and then starts over from step 0, at any point of the training or of running. A running link counts one retraining. The link side's synchronizers of the step and request toggles are not reset, and in reset its copies of them follow the core's, so when the reset ends no MOVE pulse goes out and no window or alignment starts for a toggle from before it. The done toggles are not reset either, so a reset never looks like an answer. The first request after a restart waits 16 visits (0.6 us), by which time a request that the core sent before it saw a reset of a few cycles has been answered, and the engine takes its done toggle after that answer.
- Eye. For each lane the longest run of clean steps with one signature is the eye, and the delay is set to its centre step, which lies less than four taps from the eye's centre. The lanes step back to their centres from the last step of the sweep with DIRECTION high, so no delay jumps after the sweep. The signature changes at every bit boundary, so the edges are found even without jitter. An eye of fewer than five steps (16 taps from its first to its last) restarts the sweep.
- Alignment. On an even cycle lane 0 takes the offset from 2 to 5 at which it reads `0011`, and lanes 1 and 2 take the nearest such offset from two bits before to one bit after that of lane 0. This tolerates a lane skew of about one bit on top of the trained delays. The choice must then read idle on every lane for 32 link cycles, with no frame sign from the request to the end of that check.

LOADN and DIRECTION come from the core domain as levels and the steps as a toggle per step. The link side re-times them and shifts each step out as four MOVE pulses of one cycle, each followed by a low cycle, because the IOLOGIC samples these pins on the link clock. The window skips its first 12 link cycles, which covers the pulses. During the centring the engine steps a link at most every 12 link cycles (every visit with six links, every fourth with two), so the pulses of two steps never overlap.

The parser (`link_parser`) takes a frame from the symbol `0xB0C` in idle. In the header it checks the sync word, the link number against the `LINK` parameter and the count word `{n13, n2}`, and a cycle later that n13 + n2 is at most `MAX_FRAME_HITS`. In the trailer it checks the end word, a count word equal to the header's and the CRC. Hits are passed on before the trailer arrives. While `expected_valid` is high, a frame whose event number differs from `expected_event` is parsed and counted, and only its header and end entries are passed on. The flywheel holds `expected_valid` low from a lock until the first header has set the event number, because that header arrives after the parser has compared it. A frame whose header or count does not parse is dropped whole and passes nothing on. The parser then hunts for the next idle symbol, and the frame's remaining symbols, up to the 720 of the longest frame, count as symbols that fit. A symbol other than idle or `0xB0C` between frames is a format error, and it starts such a dropped frame when the next symbol is `0x1A5`, the second symbol of the sync word. The CRC, format and event mismatch counters take each count a cycle after the parser decides it.

`link_up` rises after 16 idle symbols in a row once the link is trained. It falls, and a retraining starts, after 1 us (120 core cycles) without a symbol that fits the parser state, after three frames in a row with a format error, or on `retrain_request`. A clock that stops counts as 1 us without symbols. Training can end inside a frame, so the parser takes the first 720 symbols after it starts as a dropped frame, and a link that joins a long frame waits for its end instead of training again. In the link side testbench the six links come up 16.6 us after reset while no slots run, and a cut link comes back 38.6 us after it returns while they do.

## Frame entries

The parser sends a frame as a stream of 34-bit entries `{start, stop, word}`, at most one a cycle, and never waits. These are the contract's frame entries `{start, end, word}`, and they are what the spy taps and what replay injects.

| start | stop | word | Sent |
|---|---|---|---|
| 1 | 0 | `{event[23:0], link[3:0], flags[3:0]}` | a cycle after the header block |
| 1 | 1 | `{n13[15:0], n2[15:0]}` | in the next cycle |
| 0 | 0 | hit word | at symbols 2, 5 and 7 of its block, so two hits are at least two cycles apart |
| 0 | 1 | `{hit_count[15:0], 15'b0, good}` | at the trailer, or when the link goes down inside a frame (good low) |

`good` is high when the trailer's words and CRC are right. A frame with a CRC error still delivers its hits, as before.

## Spy and replay hooks

The spy taps (`spy_valid`, `spy_entry`) show the parsers' own entries, one stream per link, ahead of the replay injection. The replay engine passes them on to the spy in live slots and sends its replayed entries to the spy itself. In a replay slot, `replay_active` high, the replayed entries (`replay_valid`, `replay_entry`) take the place of the parsers' entries on all six links, and the links count as up for the slot. The replay engine must switch `replay_active` only at a slot start, send the two header entries back to back as the parser does, and keep two hit entries at least two cycles apart, because a layer-2 hit reads the module table twice. `core` connects the taps and the injection to the replay engine of the SDRAM side.

## Hit conversion

Each pair of links shares one DP16KD that holds the module table in the order of the table bus: sigma1, rho1, sigma3 and rho3, 64 entries of 18 bits each. Link 2p reads port A and link 2p + 1 port B. A layer-1 or layer-3 hit reads sigma of its layer, and a layer-2 hit reads rho1 and then rho3 in the next cycle, only to find an absent module. The merges look the ratios up again from their own copies (see "Layer-2 merge"). A table write takes port A for its cycle. The bus applies writes only between slots, when no lookup runs, and a lookup that meets a write may read either value. The table starts from the generated defaults at configuration and has no reset, so it keeps what the host wrote through a core reset.

The row is `(1920 +- ((|zc| * sigma) >> 16)) >>> 4` with the product's rounding of the formats note. One MULT18X18D a link forms the product, and a single adder with a carry-in gives the row, because a negative product is inverted and rounded through the carry. The row range 0 to 239 is decided from the product alone. The converter takes five cycles and never waits. Its 44-bit entry holds the frame entry with the row and two flags.

| Field | Bits | Meaning |
|---|---|---|
| `start`, `stop` | 2 | as in the frame entry |
| `absent` | 1 | the module entry, or either ratio of a layer-2 hit, is zero |
| `outside` | 1 | layer-1 or layer-3 row outside 0 to 239 |
| `word` | 32 | the entry's word |
| `row` | 8 | row of a layer-1 or layer-3 hit |

## Hit FIFO

The hit FIFO holds 512 entries of 44 bits in two DP16KD, with one output register behind the RAM read. The RAM is read only into an empty or emptying register, so the FIFO gives one entry every two cycles while the RAM holds some, above the link's three hits in eight cycles. While the RAM holds nothing, an entry goes straight to the output register, which saves three cycles. A frame is at most 267 entries, so the FIFO holds a whole frame that its router cannot pass on. At the next slot start the router drops what is left at one entry every two cycles, faster than the link writes, so the link never waits. A full FIFO drops the entry and counts an overflow.

## Routing

The router reads one entry a cycle from the FIFO while its next-hit register is empty, checks it and, if it is a hit that goes on, puts it there. The next hit moves to the head as soon as the head is free, in the same cycle in which the head is taken. A taken head is therefore replaced without any binner or merge decision reaching the FIFO, and a link passes one hit every two cycles. The router keeps, per slot, the link's frame state (waiting, open or ended), the index of the next hit word and n13. All states return to waiting at the slot start, and a hit that meets a state other than open is dropped and counted as stale, as are the hits left in the head, the next-hit and the waiting registers at the slot start.

- A start entry opens a waiting link when its event number is that of the slot. Any other start entry ends the link, and sets its `slot_missing` bit when it was waiting.
- The count entry sets n13, and the end entry ends an open link.
- A hit word gets the next index. It is in the layer-1/3 section when its index is below n13.

A hit goes through these checks in order, and the first that fails drops it and decides its counter: a layer that does not belong to its section (section error), an absent module (absent), no sector window or phi owner on this board (not counted), and for layers 1 and 3 a row outside 0 to 239 (row range). A dropped hit keeps its index.

A layer-1 or layer-3 hit is offered to the binner of its layer in each sector whose window holds it, at most two, as `bin_hit_t` with key `{index, link}`, the row and the local bin of that sector. The head moves on once every one of those binners has taken it, in the same cycle or in different ones. A layer-2 hit moves into the link's waiting register for the sector that owns its phi as soon as that register is free, and the merge of that sector takes it from there.

A link also ends, and sets its `slot_missing` bit, when it goes down before its frame was delivered, or when at the input deadline it is still waiting. A frame that has not been delivered by the input deadline sets `slot_missing` but stays open and drains (see "Layer-2 cut"). A frame counts as delivered once its end entry has passed the parser, which is some cycles before the router reads it. A link that goes down after that stays open and drains its FIFO as usual. Every sector in a missing link's entry of the link-to-sector map gets `sector_lost` for the slot. In a slot that is not live (`replay_active`) the links deliver nothing and `sector_lost` stays low. The map sits at table address 0x1110 + n, starts from the generated defaults and keeps the host's values through a core reset.

## Layer-2 merge

A hit key is `{index[8:0], link[2:0]}`, so keys order hits by index and then by link, and no two hits of a slot share a key. Each link offers its waiting hit for each sector and one floor, the lowest index that it can still send to any sector after its waiting hits: the index of its head while that is a layer-2 hit, else the larger of the head's index plus one and n13, else the index of its next hit, else the larger of its next index and n13. The floor is zero while the link waits for its frame and none once it has ended with nothing left. A floor of none is shown as 511, above every index, so the merges need no separate test for it. It is registered and may lag by a cycle, which only holds a hit back longer. A link's bound for sector s is the index of its waiting hit for s while that is not chosen yet, else its floor. The merge of sector s takes the waiting hit whose key lies below every other link's bound, which at most one hit can do. Bound keys are distinct, so each merge orders its six bounds with one compare per pair of links, 15 a sector.

The waiting registers matter because the upstream deals each link's layer-2 section round-robin over the sectors, and every link may start with the same sector. At a given index all six links then hold a hit of the same sector, which one merge passes one a cycle. With a single head per link the other sectors waited behind those hits, and the six links together passed about one layer-2 hit a cycle against the 2.25 that they deliver. In the unit testbench that left 63 of 110 layer-2 hits a sector on time in a full-occupancy event. With a waiting register per sector a link moves on to its hits of the other sectors, and a merge has to take six hits in the time a link brings four, about eleven cycles.

Each merge keeps a copy of rho1 and rho3 in one DP16KD (64 entries of 36 bits), which the table writes of the two ratios update together with the module tables. It reads the ratios of the chosen hit as the hit moves into the output register, so the waiting registers hold only the index and the word without its layer bits.

The winner is registered as chosen a cycle after the compare. Floors never fall within a slot and a new waiting hit lies above its link's earlier floor, so the choice still holds a cycle later. The chosen hit moves into the merge's output register (`l2_valid`, `l2_hit`) as soon as that is free, and only then is the link's waiting register freed. A hit that is held back therefore waits at its own link, and no queue grows with link skew. While a choice waits, the next winner is found with the chosen link counted at its floor, so a merge passes one hit a cycle when its list takes one a cycle.

The merges cannot deadlock. Take the lowest key among all waiting hits and floors. If it is the waiting hit of link a for sector s, it lies below every other bound for s, so merge s chooses it as soon as its chosen register is free, and the choice moves out as soon as the output is free, which `l2_ready` frees, or the cut when the hit lies above it. If it is the floor of link b, b holds no waiting hit with a lower key, so the hit at b's head, if it is a layer-2 hit, finds its waiting register free and moves in. A layer-1 or layer-3 head waits only for binners, and a link without a head only for its link, which delivers, ends or is lost by the input deadline, or whose floor the cut releases. No merge waits for another, so the lowest key always moves on. The testbench checks the key order of every hit that a list takes.

A list that holds `l2_ready` low fills the waiting registers of its sector, and each link then stops at its next hit for that sector, so the other sectors wait too. The lists must therefore keep taking hits (the engine's list takes one a cycle). A link that is up but sends no frame holds every merge until the input deadline, when it is marked missing, and its sectors are flagged in the map anyway.

## Layer-1/3 cut

The section deadline is applied the same way at each router. At `SECTION_DEADLINE - CUT_LEAD` (cycle 530) the router takes the count of layer-1/3 hit words whose whole block is in its hit FIFO (`arrived_blocks`). Before the cut a hit is released only once its whole block has arrived, because the parser passes the first two words of a block early. From the cut on every head is offered at once. A hit below the count is on time and goes on as usual, however long it then waits for a binner FIFO. A hit at or beyond it is offered with `late` set in `bin_hit_t`, and the binner FIFOs take it in the same cycle, drop it and count it late.

## Layer-2 cut

A layer-2 hit is kept when the merge has released it by the input deadline, that is when every other link had delivered all its words with a lower key by then, and the merges still hand it to the list afterwards, one a cycle. We apply this rule as one key, the cut. Each router keeps an arrival frontier where the converter writes its hit FIFO, ahead of any queue: the key `{index, link}` of the first word position that has not arrived, where n13 counts as arrived with the count entry and a delivered, wrong or lost frame counts as no bound at all. A hit is kept exactly when its key is below every link's frontier at the deadline (its own link's frontier covers its own arrival), so the cut is the lowest frontier key of the six links.

| Step | Cycle |
|---|---|
| frontiers taken, pairwise minimum | `CUT_CYCLE = INPUT_DEADLINE - CUT_LEAD`, with `CUT_LEAD = 6` |
| cut key known (`cut_valid`) | `CUT_CYCLE + 3` |
| hits at or above the cut dropped from the merge output and counted in `late_hits` | from then to the slot end |

The model counts a block of three words as arrived 24 cycles after its last symbol reaches the pins. The frontier therefore counts a block only with its last word (or the frame's last word), and a router offers no layer-2 hit and no floor beyond its own frontier. `CUT_LEAD` is the margin by which the hit FIFO has a block ahead of the model's arrival, which the unit testbench measures at 4 to 10 cycles. A layer-2 word whose block is still incomplete waits at the FIFO output. The spread comes from the fill of each link's symbol FIFO, so a block that reaches the pins within about three cycles of the model's boundary may be kept by one and dropped by the other. Every other hit is decided as in the model.

The merges go on passing hits while the cut is computed. This is safe because a hit passed before `cut_valid` was chosen against floors that still trailed the frontiers that the cut is taken from (a floor reflects the FIFO writes of at least three cycles before, and the router reads no layer-2 word beyond its frontier), so it lies below the cut. The testbench checks every hit that a list takes against the cut.

After the cut a floor at or above it is shown as none, a cycle after the registered compare, and holds nothing back, so the hits above the cut that wait in the links are chosen in key order and dropped. A frame that is still open at the deadline is marked missing but drains like the others, so the hits that it brought before the cut are kept.

## Slot flags

| Signal | High from | Until |
|---|---|---|
| `section_done` | every link has ended, or has read past n13, with no layer-1 or layer-3 hit left in its head or next-hit register; or, from the layer-1/3 cut on, holds and can still read no hit below its count | the next slot start |
| `l2_done[s]` | every link has ended with no layer-2 hit of sector s in its head, next-hit or waiting register, and merge s holds nothing; or, once the cut is known, no link can still send a hit below the cut and no waiting register or merge holds one for sector s | the next slot start |
| `sector_lost[s]` | a link of sector s in the map is missing in this slot, and the slot is live | the next slot start |

`section_done` is the same for all four sectors. A link that is waiting keeps it low until the layer-1/3 cut, and one that is down counts as ended. A link whose frame is open but not yet counted, or which waits for a frame that has begun to arrive, keeps it low until its router reads that far.

## Ports of link_side

All ports are on the core clock except the link pins.

| Port | Dir | Width | Meaning |
|---|---|---|---|
| `clk_link`, `rst_link`, `link_lane` | in | 6, 6, 18 | forwarded clocks, their synchronous resets, lane pins (pair i of link n at bit 3n + i) |
| `retrain_request` | in | 6 | one cycle starts a retraining of link n |
| `counter_clear` | in | 1 | one cycle clears every counter of the link side |
| `event_ctrl`, `number_valid` | in | `event_ctrl_t`, 1 | slot state, and `event_number` is known |
| `slots_locked`, `train_window` | in | 1, 1 | the flywheel is locked, and a training window asked for now falls into the slot's idle time |
| `tbl_we`, `tbl_addr`, `tbl_data` | in | 1, 16, 32 | table bus |
| `spy_valid`, `spy_entry` | out | 6, 6 x 34 | parser entries, ahead of the replay injection |
| `replay_active`, `replay_valid`, `replay_entry` | in | 1, 6, 6 x 34 | replayed frame entries in place of the parsers' |
| `link_up`, `frame_start`, `frame_event` | out | 6, 6, 6 x 24 | link state and parsed headers, for the flywheel |
| `bin1_valid`, `bin3_valid` | out | 4 x 6 | per sector and link, a layer-1 or layer-3 hit for the binner |
| `bin_hit` | out | 4 x 6 x `bin_hit_t` | the hit, shared by both layers |
| `bin1_ready`, `bin3_ready` | in | 4 x 6 | the binner takes it |
| `l2_valid`, `l2_hit`, `l2_ready` | | 4, 4 x `l2_hit_t`, 4 | layer-2 hits of each sector in key order |
| `section_done`, `l2_done`, `sector_lost` | out | 4 each | slot flags |
| `link_counter` | out | 6 x 12 x 16 | counters of each link, in the order of the status map |
| `late_hits` | out | 4 x 16 | layer-2 hits dropped after the input deadline |

## Status read port

`core` registers one status word a cycle after `status_addr`. Counters are 16 bits and wrap. A core reset clears them, and so does `counter_clear`, which the register bus raises for one cycle with a slot start. A count in the same cycle may be kept or lost. Unmapped addresses read zero.

| Address | Contents |
|---|---|
| `0x0100` | event number of the current slot |
| `0x0101` | bits 1:0 flywheel state (0 search, 1 candidate, 2 locked), bits 3:2 missing marks in a row |
| `0x0102` to `0x0106` | slots, marks out of slot, missing marks, slot losses, flywheel locks |
| `0x0200 + 16n + k` | link n: k = 0 link up (bit 0), 1 frames, 2 CRC errors, 3 format errors, 4 event mismatches, 5 losses, 6 retrains, 7 FIFO overflows, 8 section errors, 9 absent modules, 10 row range errors, 11 stale hits |
| `0x0300 + 32s + k` | sector s: k = 11 late layer-2 hits; from the engine's last event, k = 5 layer-2 overflow, 10 late layer-1, 12 late layer-3, 13 band clips, 15 late scrub |

The flywheel's mark counters saturate, as they always have, and `counter_clear` does not reach them.

## Output link

The symbol is registered on the core clock and sent by three ODDRX2F on the 240 MHz edge clock, with `D0` carrying bit `4i+3`. A fourth ODDRX2F sends `1010` as the forwarded clock, so the clock edges are aligned with the data edges and the receiver centres its own sampling. The gearboxes are never reset, so during `rst_core` the link goes on sending its clock and idle symbols.

| Port | Dir | Width | Meaning |
|---|---|---|---|
| `clk_core` | in | 1 | SCLK of the gearboxes |
| `eclk` | in | 1 | 240 MHz edge clock, phase locked to `clk_core` |
| `rst_core` | in | 1 | loads the idle symbol into the symbol register |
| `symbol` | in | 12 | one symbol per core cycle |
| `lane`, `lane_clock` | out | 3, 1 | P sides of the pairs |

## Clock crossings

| Signal | From | To | Method |
|---|---|---|---|
| symbols | link | core | gray-pointer FIFO, 16 entries |
| FIFO reset requests and acknowledges | both | both | two-flop synchronizers, four-phase; the link side's request is also the trainer's `link_restart` |
| measure and align requests, delay steps | core | link | two-flop synchronizers on toggles, not reset, followed by the link side's copies through `rst_link` |
| `run`, LOADN, DIRECTION | core | link | two-flop synchronizers on levels, reset with `rst_link` |
| measure and align done | link | core | two-flop synchronizers on toggles, which `rst_link` does not reset |
| clean, signature and `align_pass` bits | link | core | not synchronized, read only after their done toggle has crossed and held until the next request |

## Verification

`make tb-link` runs the unit testbench in Verilator with six `output_link` transmitters, each with its own clock (up to 250 ppm fast and 230 ppm slow against the core) and lane skews of up to 900 ps. `tb/link/link_vectors.py` builds the frames with the model's frame builder and hit keys and writes, for every sector, the binner hits that it must receive as a set and its layer-2 hits in key order, with every counter. The stand-in sectors take a binner hit with probability 3/4 and a layer-2 hit with 1/2. The twenty events cover:

- training of all six links from power up, table writes in the first cycles after reset (an absent module and the link-to-sector map),
- random frames with start skews up to 32 cycles, one link 150 cycles behind the others, two links 100 cycles apart,
- hits in the wrong section on both sides of n13, a flipped bit (CRC error, hits still delivered), absent modules and rows outside 0 to 239,
- layer-1 and layer-3 hits sent to two sectors (about 1,400 in the run),
- a list paused for 150 cycles with nothing lost, a list held from cycle 99 to 799 whose hits all arrive after the input deadline, a link that sends no frame (every layer-2 hit late, `section_done` at the section deadline),
- a frame on link 3 whose trailer comes after the input deadline, and a long frame on link 0, where the model's merge with hold-back (`event_input`) decides which layer-2 hits are kept and how many are late in each sector; the deadline falls half-way between two blocks of the late frame,
- a link cut in its layer-1/3 section (missing, `sector_lost` from the map, the other links complete) and its return,
- two full-occupancy events (150 layer-1/3 and 75 layer-2 hits a link) with every binner and list ready, which must lose nothing, one of them with every link's layer-2 section dealt round-robin over the sectors from sector 0,
- a frame with another event number on one link (its sectors flagged, the other links complete),
- a core reset between slots with a table write in the first cycle after it, the earlier write kept through the reset, and the links back within 100 us,
- a counter clear at the end, after which every counter of the link side reads zero.

Every accepted layer-2 hit is checked against the previous key of its sector and against the cut, `section_done` and `l2_done` against the hits received so far (`l2_done` also after the deadline), and each slot's `sector_lost`, slot flags, late counts and other counters against the vectors. The last run passed 3,473 checks. With every binner ready a layer-1/3 hit reached its binner at most 26 cycles after the last symbol of its block left the transmitter register. That symbol is complete at the receiver pins about three and a half cycles later (the transmitter's output register, the ODDRX2F input register and the four bit times), so the receive path is about 22.5 cycles against the 24 of the event timing. With link 5 silent `section_done` must rise at cycle 533, three cycles after the layer-1/3 cut.

`make tb-link-mutant` must fail three times: with one expected layer-2 hit moved out of order, with a copy of `link_hits` whose tie-break between equal indices is turned round, and with a copy of `l2_merge` that never drops a hit above the cut. `make tb-link-models` checks the I/O models alone in Icarus and Verilator.

`make tb-link` also runs the receiver testbench (`tb_link_rx`) twice, once with the lane skews above and once with every lane edge moved by its own uniform draw over 300 ps peak to peak and equal delays on the three pairs of each link. Both links must be up within 18 us of the release, and every lane's tap must be a multiple of four, which a step that lost a MOVE pulse would break. Both runs bring them up after 16.0 us. One phase holds link 0's parser, as training does, while the header of a 580-symbol frame goes by and starts it 100 symbols into the frame. The link must come up after that frame without a retraining and take the next frame whole. The last two phases play the core's slots with a frame a slot, with runs of hit words that imitate idle. Each link is retrained six times from different slot cycles, twice through three unlocked slots, and then reset in its own domain seven times: three times in the sweep, in the centring, in the alignment, while running and after a stop of its clock, for 3 link cycles to 2.06 us, seven of them with a request outstanding. After each the link must be up again within 92 us, every lane within four taps of its eye's centre and three slots of frames exact, and no window or alignment may run before slot cycle 720.

The link side testbench does not cover replay injection, a reset of one link (which the receiver testbench covers) or of the core in mid-frame, a host retrain, a wrong link number, a FIFO overflow or jitter on the lanes. The earlier testbench of the single-section frames covered the resets, the retrain and the link number. The training's frame test has changed since, and that testbench was not run on it.
