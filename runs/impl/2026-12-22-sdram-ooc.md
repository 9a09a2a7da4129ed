# SDRAM side out of context after the spy, replay and controller mends

The spy, replay and controller mends left `sdram_system` slower out of context than the figures stated for 9f6f9e9 (`clk_core` 167.4 and 157.6 MHz, `clk_sys` 159.2 and 149.4 MHz on placer seeds 1 and 2). We ran `make ooc-sdram` on main at 91d17f2 as the baseline (Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--out-of-context --freq 167 --placer static`, seeds 1 and 2). The SDRAM RTL there is that of 55fed26, and the run gave its figures to the last digit.

## Cause

The worst paths of the baseline:

```
seed 1 clk_core  143.9 MHz   u_inject.fill_count -> u_inject.g_bank[0].mem.0.1.ADA8           1.68 ns logic, 5.27 ns routing
seed 2 clk_core  158.8 MHz   u_inject.fill_count -> u_inject.g_bank[0].mem.0.1.ADA11          1.68 ns logic, 4.62 ns routing
seed 1 clk_sys   158.7 MHz   u_host.return_word -> u_host.buffer.0.1 WRE                      1.56 ns logic, 4.74 ns routing
seed 2 clk_sys   140.7 MHz   u_ring.core_reset -> u_ring.burst_address CE                     1.48 ns logic, 5.63 ns routing
```

Each is a register a few LUT levels ahead of a wide load. The replay injector compared its fill count with zero and with the region size in front of the select of the bank RAM address (the count word change). The ring writer's states all tested `core_reset || reset_seen` ahead of the burst address, burst data, directory and count loads (the core reset repair). The bulk port compared a 21-bit burst number in front of the return buffer's write enable. nextpnr reports one path a clock, so we listed the routed arrival of every endpoint from nextpnr's net delays with a post-route script (not part of the repository). It showed the same shape in the spy tap, where the slot cycle compares added by the deadline and drain changes, the lost flag and the hold flag sat in front of the group clears, the 128-bit ready registers, the open word and the phase register. The controller's timer compares and the bulk port's read request test were next on `clk_sys`.

## Fix

Every fix moves a compare or a reset test into a register kept with the state it tests, or takes it off a load whose value no valid flag uses.

* Replay injector: every buffer write (bank, address, entry) is registered once more, so port B sees a select of two registers. The fill keeps `fill_open` and `fill_started` with its count. A write still lands before an injection can start, because that waits for `buffer_full`.
* Ring writer: `reset_seen` now rises with `core_reset` and holds until `HALTED` takes it, which equals the old `core_reset || reset_seen` in every cycle. The kept reset and its behaviour in `core_reset_busy` stay. The entry decode adds the open entry and a one-hot link source, and a full directory is tag bit 5.
* Spy tap: `at_link_end`, `at_deadline`, `at_drain_end` and `record_window` are registered with the slot cycle. The ready data loads on a move alone. A lost source stops its `word_valid` when registered. `fill_slots` keeps empty and full flags, and `phase` is one-hot. The FIFO entry is selected by the pick without the FIFO flags, the round-robin picks are LUT logic instead of subtractions, and the open word follows the slot while idle or holding.
* Controller: the bank, slot and turn timers keep zero flags, so no compare sits in front of `accept`.
* Bulk port: the return buffer's last-burst test is registered a cycle late (only words 1 to 3 of a burst use it), the read request tests a `bursts_left` flag, and the burst register follows each written word.

The replay fill engine's `core_up` test in front of its state machine (15687c9) was left as it is. A registered copy would act a cycle later, about when the injector's consumed toggle, reset with the core, reaches the system side, and the engine could then count an injection that never happened.

The testbench change is in the planted faults of the ring writer. `plant_no_close` forces `reset_seen` low as well as `core_reset`, and `plant_no_reset_seen` forces `reset_seen` to follow `core_reset`, which is what the states saw with each fault before. Both still fail with their causes ("not frozen after 2001 cycles", "event 000110, spied after the core reset, is not in the ring").

## Results

`make ooc-sdram` at a5245c6:

```
seed 1 clk_core: 168.3 MHz for 167.0 MHz
seed 1 clk_sys: 172.8 MHz for 167.0 MHz
seed 2 clk_core: 166.0 MHz for 167.0 MHz
seed 2 clk_sys: 164.1 MHz for 167.0 MHz
```

a5245c6 sits on 7dbed47, whose changes since 91d17f2 are in the link side and the top-level testbench, so the sources of `make ooc-sdram` differ from the baseline by this change alone.

| `make ooc-sdram` | 91d17f2 (RTL of 55fed26) | a5245c6 |
|---|---|---|
| `clk_core`, seeds 1 and 2, target 160 MHz | 143.9 and 158.8 MHz | 168.3 and 166.0 MHz |
| `clk_sys`, seeds 1 and 2, target 167 MHz | 158.7 and 140.7 MHz | 172.8 and 164.1 MHz |
| `TRELLIS_COMB`, `TRELLIS_FF` | 6,663, 6,202 | 6,664, 6,283 |
| DP16KD, MULT18X18D, LUT RAM | 8, 4, 26 | 8, 4, 26 |

The worst paths now:

```
seed 1 clk_core  u_inject.g_bank[0].mem.0.1.DOB9 -> u_inject.queue_head[0] DI         4.44 ns logic, 1.50 ns routing
seed 2 clk_core  u_inject.replay_slot -> link_entry select -> u_tap word_valid[0] DI   1.29 ns logic, 4.73 ns routing
seed 1 clk_sys   u_spy_fifo.rd_gray -> u_ring.fifo_read DI                              1.48 ns logic, 4.31 ns routing
seed 2 clk_sys   u_host.req_valid -> take -> u_host.in_flight DI                        1.80 ns logic, 4.30 ns routing
```

On seed 1 the core side ends at the replay buffer's block RAM output, whose clock to output is 4.26 ns of the 5.94. The other three are short in logic and long in routing. The seed 2 `clk_sys` path is the arbiter's combinational handshake into the bulk port's in-flight count, which no change touched. Neither clock falls below the figures stated for 9f6f9e9, the core clock meets its 160 MHz on both seeds, and the system clock misses 167 MHz on seed 2 by 2.9 MHz.

Four runs on the working tree show how the fixes shared the gain, and how far placement alone moves the result. With the injector, ring writer, slot cycle, ready data and return buffer fixes, `clk_core` reached 153.6 and 152.3 MHz and `clk_sys` 150.0 and 149.9, limited by the tap's lost flag into its phase register and the bulk port's read request compare. The controller flags, the lost flag in `word_valid`, the one-hot phase and the LUT picks brought `clk_core` to 169.0 and 160.1 MHz, but the first versions of the bulk port flags put a 21-bit adder ahead of each compare and held `clk_sys` at 155.2. Without the adders `clk_sys` reached 163.1 and 177.1 MHz, and the group flags then gave 168.7 and 170.9 MHz on `clk_core` and 176.6 and 169.4 MHz on `clk_sys`, with 6,670 logic cells. The committed RTL differs from that last run only in the place of the slot cycle block in `spy_tap.sv` and in comments. Synthesis then packed 6 LUTs fewer, and the placement moved `clk_sys` on seed 2 from 169.4 to 164.1 MHz.

We also tried taking the arbiter's handshake off the in-flight counts of the bulk port and the replay fill engine, with the grant selecting between two counts made beforehand. On the working tree that gave 166.3 and 168.8 MHz on `clk_core` and 180.2 and 168.7 MHz on `clk_sys`. The system clock met 167 MHz on both seeds, but placement put the tap's phase register 4.9 ns of routing away from a sector's symbol counter, and `clk_core` on seed 1 fell below the 167.4 MHz stated for 9f6f9e9. That change was not committed.

| Check at a5245c6 | Command | Result |
|---|---|---|
| SDRAM unit testbenches | `make -j2 tb-sdram` | every scenario passes and every planted fault fails with its cause (27 results); bandwidth 2.77 Gb/s, data bus busy 68.9%, controller occupied 79.5%, as before |
| lint | `make lint` | 68 RTL files clean |
| CI cases of the top level | `make TB_JOBS=2 tb-ci` | 30 passed, 0 failed, 1 in `make tb-host-cases`; `ref_loss_spy_record_open` exact in every sector from the slot at 216,675 ns |
| host cases, board and small-ring builds | `make HOSTCASES_JOBS=4 tb-host-cases` | 22 passed, 0 failed, 0 not run; `sdram_bandwidth` 1.358 Gb/s spying live events and 2.601 Gb/s spying and replaying at 30 kHz, as on the RTL of 55fed26 |

Not run: seeds other than 1 and 2, the whole image, the host cases' planted faults, the full-length run, line coverage and the four-state run. No proof of equivalence with the old RTL was made, so the testbenches are the only check that the fixes keep the unit's behaviour.
