# SDRAM, spy ring and replay

The unit owns the 32-bit SDR SDRAM. On the system clock it runs the controller, the spy ring writer, the replay fill engine, the spy and replay registers and the bulk port of the host. On the core clock it taps the link entries and the record symbols of every eighth event and injects replayed frames in place of the link parsers' output. `sdram_system` holds all of it except the pin registers, which are in `sdram_pads` so that the rest can be timed out of context. What the host sees (registers, spy record and replay event formats, the freeze and replay rules) is specified in the board interface note, "Spy ring" and "Replay".

## Ports of `sdram_system`

| Port | Dir | Width | Clock | Meaning |
|---|---|---|---|---|
| `clk_sys`, `rst_sys` | in | 1 | | system clock and its synchronous reset |
| `core_up` | in | 1 | sys | core out of reset, the `core_up` output of `clocks` |
| `reg_valid`, `reg_write`, `reg_addr`, `reg_wdata` | in | 1, 1, 16, 32 | sys | register access, held until `reg_ready` |
| `reg_ready`, `reg_rdata`, `reg_error` | out | 1, 32, 1 | sys | one-cycle acknowledge with data, error for an unmapped address or a read-only write |
| `bulk_cmd_*` | in, out | see below | sys | `SPY_READ` and `REPLAY_WRITE` |
| `spy_frozen`, `replay_active` | out | 1 | sys | `STATUS` bits 5 and 6 |
| `clk_core`, `rst_core`, `ev` | in | 1, 1, `event_ctrl_t` | core | core clock, reset and slot state |
| `live_valid`, `live_entry`, `live_ready`, `live_frame_end` | in, in, out, in | 6, 6 x 34, 6, 6 | core | frame entries of the six link parsers |
| `link_valid`, `link_entry`, `link_ready`, `link_frame_end` | out, out, in, out | 6, 6 x 34, 6, 6 | core | frame entries to the link side, live or replayed |
| `record_symbol` | in | 4 x 12 | core | record symbols of the four sectors |
| `replay_mode` | out | 1 | core | replay flag for the next slot, to the flywheel |
| `empty_slot`, `replay_slot` | out | 1 | core | this slot sends flagged empty records; this slot is not live |
| `spy_overruns` | out | 16 | core | spy records that lost words |
| `sdram_cke` ... `sdram_dq_oe`, `sdram_dq_in` | out, in | | sys | to and from `sdram_pads` |

A frame entry is `{start, stop, word}` (`frame_entry_t`). The bulk port is the one of the host request engine: `bulk_cmd_valid`, `bulk_cmd_ready`, `bulk_cmd_write`, `bulk_cmd_address[22:0]`, `bulk_cmd_count[8:0]`, then `bulk_verdict_valid` for one cycle with `bulk_verdict_status` (0 `OK`, 6 `NOT_FROZEN`, 7 `BUSY`), then `count` words on `bulk_rdata` or `bulk_wdata` with valid and ready. The request engine checks the address range.

`sdram_pads` takes the controller side of these signals and `clk_sdram`, and drives the SDRAM pins, `sdram_dq` being the only bidirectional port.

## Wiring in the top level

* Replace `system_idle`'s SDRAM part by `sdram_pads`, and remove the `sdram_dq` assignment of `top`. The pads drive `sdram_dq` themselves.
* `core_up` and `rst_sys` come from `clocks`.
* The six link entry streams are cut between each `link_rx` FIFO output and its consumer: `live_valid = hit_valid`, `live_entry = {hit_start, hit_end, hit_word}`, `hit_ready = live_ready`, `live_frame_end = frame_end`. The consumer takes `link_valid`, `link_entry`, `link_frame_end` and returns `link_ready`.
* `record_symbol[s]` is the `symbol` output of sector engine `s`.
* `replay_mode` goes to the flywheel's `replay_mode` input. `empty_slot` must make every sector send a flagged empty record for the slot, the way a lost link does, and the flywheel's `ctrl.replay` then carries the replay flag.
* `spy_frozen` and `replay_active` are `STATUS` bits 5 and 6. The register bus sends addresses `0x0400` to `0x0415` to `reg_*`.
* `clocks` places `clk_sdram` at 108 degrees (2.4 ns after `clk_sys`): `CLKOS_CPHASE 3` and `CLKOS_FPHASE 4` against `CLKOP_CPHASE 2`. The pin and bank plan derives this phase.

## SDRAM controller

Every access is one burst of four words with its own ACTIVE and a read or write with auto precharge. The word address is `{row[11:0], column[8:2], bank[1:0], column[1:0]}`, so consecutive bursts rotate over the four banks and a stream never waits for its own bank. ACTIVE commands are at least one burst apart, the read or write follows its ACTIVE by tRCD, and a bank may be activated again `BANK_CYCLES` (11) cycles after its last ACTIVE, which covers the write recovery and the precharge. A write may start its ACTIVE only `READ_TO_WRITE` (8) cycles after a read's, so that its data leaves one idle bus cycle after the last read word. A stream in one direction therefore moves one word every cycle, and the controller needs no open-row bookkeeping.

The figures below are those of a 256 Mbit x32 device with four banks of 4,096 rows and 512 columns, rated for 143 MHz or more at CAS latency 3. The part is not chosen yet, so every figure is assumed.

| Figure | Assumed | Cycles at 8 ns |
|---|---|---|
| CAS latency | 3 | 3 |
| tRCD | 18 ns | 3 |
| tRP | 18 ns | 3 |
| tRC | 60 ns | 8 |
| tRAS | 42 ns | 6 |
| tRRD | 12 ns | 2 |
| tWR | 2 clocks | 2 |
| tRFC | 70 ns | 9 |
| tMRD | 2 clocks | 2 |
| refresh | 4,096 in 64 ms, 15.6 us each | one every 1,875 cycles (15.0 us) |
| power-up wait | 200 us | 25,000 |
| tAC, tOH | 5.4 ns, 2.5 ns | |
| tIS, tIH | 1.5 ns, 0.8 ns | |

After reset the controller waits 200 us with NOP, precharges all banks, gives eight auto refreshes and loads the mode register (burst length 4, sequential, CAS latency 3). A due refresh takes no new burst, waits until every bank is idle and blocks the banks for tRFC. It therefore comes at most 16 cycles after it is due (the last bank cycle and the burst in flight), 15.13 us after the one before. DQM is held high in reset, so that a write burst cut by a system reset or an oscillator stop writes no further word. A read word reaches the input register `READ_LATENCY` (5) cycles after its command leaves the controller, with `clk_sdram` at 2.4 ns and the board delays of the pin and bank plan.

Every SDRAM pin is registered in its IOLOGIC (OFS1P3DX out, IFS1P3DX in, and an OFS1P3DX on the output enable of each DQ pin), and the clock leaves through an ODDRX1F on `clk_sdram`. Placed alone on the SDRAM pins of the board LPF, `sdram_pads` put all 120 registers and the ODDRX1F into 57 IOLOGIC sites, the three registers of a DQ pin sharing one.

## Spy

The core side (`spy_tap`) opens a spy record at the start of every active slot whose event number is a multiple of 8. After a lock without a candidate number the flywheel starts the first slot on a counted number and replaces it one cycle after the slot's first frame header, raising `resync`. The tap tracks this from the slot state alone (a start without `resync` after a cycle without active slots, or after such a slot that saw no header), gathers that slot from its start and holds every FIFO write until `resync` or the deadline. It then keeps the record under the new number if that is spied and drops it otherwise. The first start entry of any link that is up sets the number, so only that link has sent words while the writes are held, and its group holds them. Each link's entries are taken from its first start entry in the slot to its end entry or to the entry of cycle 744 (`INPUT_DEADLINE`). The header's count word, which the parser marks with both entry flags, is left out, so a link's words are the start entry, the hit words and the end entry. Each sector's record from its first header symbol after the deadline, for 16 + 10 x seed count symbols. Record symbols are packed eight to three words. Six groups of four words gather the words of one source each (sector s reuses the group of link s, because records start after every frame has ended), and a full group goes into the spy FIFO as one chunk of one SDRAM burst. A flushed group is padded with zero words. The FIFO takes four words a cycle, against 2.25 a cycle when all six links send at once.

The spy FIFO (`spy_fifo`) is four block RAMs of 512 x 36, so it holds 2,048 words, less than one spied event at the input allowance, which is why the ring writer has the first claim on the SDRAM. Its full flag is raised four entries early, because the tap decides a write a cycle before it makes it, and the FIFO takes every write outside its reset. A full group that finds its ready register still taken loses the next word of its source and every later one, and the record is then flagged. A sector block goes into its group only when the group has room for its three words without a grant, and after a dropped block the sector keeps nothing. Link words still in the groups at cycle 928 (`LATENCY` - 8) are dropped, so the groups are free before the first record symbol. The tap writes an open entry before the first chunk and a close entry, with the symbols of the blocks that each sector kept, after the last. A sector record is taken only if it starts before cycle 1,024 of the slot.

The ring writer (`spy_ring`) reserves four header bursts at the next burst of the ring, writes each chunk to the next burst, adds a directory chunk after every 32 chunks and after the last, and writes the header when the close entry arrives. It counts the words of the link chunks itself and takes the sector counts from the close entry, so a cut record has zero sector counts. Before it writes over the first burst of the oldest complete record, it reads that record's length and moves `SPY_OLDEST` past it. The rules for freeze, release, skipping and a core reset are those of the interface note.

## Replay

The system side (`replay_fill`) reads the listed events, one at a time, and sends their link blocks through a 32-entry LUT RAM FIFO to the core. The core side (`replay_inject`) writes them into a buffer of two banks of 1,024 x 34 (four block RAMs), each bank holding three links in regions of 341 entries.

A link block holds no count word, but the link side needs one for its section lengths. The fill leaves the entry after the start entry free and writes `{n13, n2}` there, with both flags, when the block ends. It takes `n13` as the hit words before the first layer-2 word (bits 31:30 equal to 2) and `n2` as the rest. A frame that carried a hit in the wrong section is therefore replayed with other section lengths than it was sent with. The 340 entries of a block and the count word fill a region. When the buffer holds an event and the slot is a replay slot due for injection, each link's entries are read at up to one every other cycle and offered on the link side in place of the parser's entries, the start entry carrying the slot's event number. The parsers' entries are taken and dropped in every slot that is not live. The injection ends with its slot, and the core then reports the buffer consumed, after which the next event is filled. A buffered event that was not injected when the board returns to live is dropped and reported as such, so `REPLAY_WRITE` stops answering `BUSY`.

The slot mode follows the replay flag that the flywheel takes for each slot from `replay_mode`: live, the empty entry slot, replay slots, and the empty leaving slot.

## Clock crossings

| Crossing | From, to | Kind | Bound |
|---|---|---|---|
| spy FIFO, 512 x 144 | core, sys | gray FIFO, both sides reset together | pointer bits 8.0 ns |
| replay fill FIFO, 32 x 36 | sys, core | gray FIFO (`async_fifo`), both sides reset together | pointer bits 8.0 ns |
| spy and fill FIFO reset requests and acknowledges | both | two flops, four-phase | request held until acknowledged |
| replay enable | sys, core | two flops, quasi-static | taken at slot starts only |
| injected and dropped toggles | core, sys | two flops on toggles | each toggle held for at least one slot |
| replay slot flag | core, sys | two flops, quasi-static | status only |
| `core_up` | core reset, sys | two flops in `clocks` | quasi-static |
| `clk_sdram` | sys PLL, pin only | no crossing | the SDRAM budget of the pin and bank plan |

The data word of a gray FIFO is read only after its write pointer has crossed, so only the pointer bits are bounded. The SDRAM is timed by the interface budget, not as a crossing, because both directions are launched and captured on `clk_sys`.

## Resets

A system reset restarts the controller with its power-up sequence, empties the ring (`SPY_NEXT` and `SPY_OLDEST` back to 0, the SDRAM contents are kept but no longer listed), clears the registers to their reset values, resets both sides of both FIFOs, and stops replay. The core runs on. A core reset resets the tap and the injector. Both FIFOs are then reset on both sides through their request and acknowledge pairs, the ring writer closes the open record as truncated without holding the core, and the fill engine drops the buffered event and fills it again once the core is back.

## Verification

`make tb-sdram` runs every case in Icarus Verilog and takes about five minutes with two jobs. The SDRAM model (`tb/sdram/sdram_model.sv`) is written from the figures above. It checks tRCD, tRP, tRC, tRAS, tRRD, tRFC, tMRD, the write recovery, the refresh interval, the power-up sequence, commands to open or closed banks, bus contention, and setup and hold at its pins, and it drives read data from tAC to tOH. `sdram_memory` puts the board between the pads and the model: 4.5 ns from a register to the SDRAM pins, 1.7 ns back.

| Testbench, case | What it shows |
|---|---|
| `tb_sdram_ctrl` | 200 us power-up, 3,128 single and random bursts over the whole device with every write mask and same-bank conflicts, 18,120 words read back, 32 refreshes with the longest gap 15.1 us, streams of 0.99 words a cycle each way and 0.66 alternating |
| `spy` | ring of 16,384 words that wraps, full occupancy, an event at the input allowance with 64 seeds a sector, freeze while a record is open (frozen after it closes), spied events skipped while frozen, readout of every record between `SPY_OLDEST` and `SPY_NEXT` equal to what was spied, release, spying again |
| `core_reset` | reference lost 6 us after a spied mark with words in the FIFO: freeze completes with the core clock stopped, the record is flagged truncated, and after the core returns the following records are whole |
| `core_reset_busy` | reference lost for 8 us while the writer waits for a held controller in a record's directory write: the core leaves reset with the controller still held, the record opened after its return waits in the FIFO and reaches the ring, the cut record is the only truncated one |
| `words_lost` | full occupancy with the arbiter taking no burst for 24 slots, as in the controller's power-up wait: the FIFO fills, the records of that time are flagged truncated and words lost, every source holds the first words that it sent and the count of exactly those |
| `cut_after_sectors` | light events, the reference lost 10 to 50 cycles after the last record symbol of a spied slot: the record is cut with zero sector counts and its link words as sent |
| `first_slot` | two locks without a candidate number, whose headers set the numbers in cycle 30: 000200 replacing a counted number is spied, the spied counted 000208 replaced by 000281 is not |
| `idle_loss` | reference lost while the writer is idle: frozen 3 cycles after the request |
| `skip_release` | release while a skipped event is still arriving: the next record begins at a record start |
| `busy_freeze` | freeze in an open record with the controller held: frozen only after the closing header was written |
| `replay_switch` | three events of 97 to 202 entries a link, replayed with the loop bit: every injected frame equals the loaded one, one empty slot each way |
| `replay_rate` | replay at 31.25 kHz with the spy running |
| `replay_busy` | enable cleared during a fill, `REPLAY_WRITE` at once: `BUSY` until the engine is idle |
| `replay_core_reset` | core reset in an injection: injection resumes after the reset |
| `bandwidth` | every spied event a replayed one at full occupancy with 64 seeds a sector, replay at 31.25 kHz, then the ring read back: 2.77 Gb/s moved, data bus busy 68.9%, controller occupied 79.5% (requests waiting or the controller not ready), no overrun, spy records of 2,560 words, 3,174 of them in the full ring, no gap between auto refreshes above 15,128 ns |

The link stand-in of `tb_sdram_system` sends what the parser hands on: the start entry, the count word with both flags, the hit words (the first half layer 1 or 3, the rest layer 2) and the end entry. The expected spy words leave the count word out, and every injected frame must carry the count word that the injector rebuilt. In `tb_sdram_system` the SDRAM model reports any gap between auto refreshes above 1,891 cycles (15,128 ns) instead of the device's 15,625 ns, which is the controller's own bound.

Every counterexample of the protocol models is one of these cases: spy 1 and 2 `core_reset`, spy 5 and spy_pipe 3 `core_reset_busy`, spy 3 and spy_pipe 1 `busy_freeze`, spy 4 `skip_release`, spy_pipe 2 `idle_loss`, replay 1 `replay_busy`, replay 2 `replay_switch` at spacing 5 and `replay_rate` at 4, replay 3 `replay_core_reset`, replay 4 `replay_switch`. The host model's cases belong to the host port.

Each testbench fails on a planted fault, run by the same target: a part with a tRCD of 26 ns and one that needs 8,192 refreshes in 64 ms (`tb_sdram_ctrl`), no oldest-record tracking (`spy`), no close on a core reset (`core_reset`, the freeze never completes), a core reset that the writer forgets when it ends before the writer is back in its record (`core_reset_busy`, the next record is missing), the tap deciding at the slot start (`first_slot`), frozen inside a record (`busy_freeze`), no empty switch slot (`replay_switch`), `BUSY` only while enabled (`replay_busy`) and bursts taken ahead of a due refresh (`bandwidth`, the model reports a refresh gap of 15,128 ns within 24 us).

Not covered: a system reset in mid-record, replay events longer than 340 entries a link, and the pads with the vendor primitives in simulation, whose behavioural stand-in is used instead.

## Resources and timing

Out of context (`make ooc-sdram`, run record of 2026-12-22 for the SDRAM side), `sdram_system` at a5245c6 packs into 6,664 `TRELLIS_COMB`, 6,283 flip-flops, 8 DP16KD, 4 MULT18X18D and 26 LUT RAMs. It reaches 168.3 and 166.0 MHz on the core clock against 160, and 172.8 and 164.1 MHz on the system clock against 167, on placer seeds 1 and 2. The worst core paths run from a replay buffer block RAM output into the injector's output queue, where 4.26 ns of the 5.9 ns are the block RAM's clock to output, and from the replay slot flag into the spy tap's word inputs. The worst system paths run from the arbiter's handshake into the bulk port's read count and from a spy FIFO pointer into the ring writer's read. The pads add 57 IOLOGIC sites and no logic. The module figures below are from 5891627.

| Module | LUT4 + CCU2C | FF | EBR |
|---|---|---|---|
| `spy_tap` | 1,519 + 60 | 2,756 | |
| `spy_ring` | 781 + 247 | 962 | |
| `replay_inject` | 1,100 + 86 | 649 | 4 |
| `sdram_host` | 593 + 81 | 404 | |
| `replay_fill` | 256 + 109 | 242 | |
| `sdram_ctrl` | 266 + 16 | 724 | |
| `spy_fifo` | 48 + 19 | 109 | 4 |

## Known issues

* The unit takes 6,664 logic cells against the plan's 3,000. Most of it is the spy tap's six four-word groups and their select into the FIFO, and the replay injector's per-link queues and output selects, both forced by taking six links at once.
* The spy record packs chunks with a directory, so the ring holds about 3,330 full-occupancy events (3,170 with 64 seeds a sector) instead of about 3,400 for records packed at their length.
* The system clock misses its out-of-context target of 167 MHz on seed 2. The arbiter's handshake into the clients' read counts was left as it was, and a run of the same logic in another source order met 167 MHz on both seeds (run record of 2026-12-22 for the SDRAM side), so the miss is within the spread of placement.
* The SDRAM interface budget leaves 0.4 ns on both setups, on assumed figures for the part, the IOLOGIC paths and the board.
* `tb-sdram` is not part of CI. It takes 5 min 5 s with two jobs.
* The top level ties `link_ready` high, because its link side takes every entry at once, so the injector's back-pressure path is exercised only by this unit's testbench.
