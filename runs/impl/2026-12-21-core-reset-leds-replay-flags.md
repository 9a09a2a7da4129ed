# Output links in core reset, LEDs without the oscillator, link-lost flag in replay

Three small faults of the top level, each with its own cause. We added a check for each to the top-level testbench or its host cases, ran it on abaaa07's RTL with the new testbench (built from copies of the three files as they were), and then on the mended design. Both builds used two cores.

## Output links in a core reset

`output_link` drove the `RST` of every ODDRX2F from `rst_core`, the forwarded clock's gearbox too. While `CONTROL` bit 0 held the core, and in the microseconds after power-up before the core is released, both pins of every output link sat at 0 and a record in flight was cut mid-symbol. The clocks note and the interface note have the links send idle in a core reset, and the symbol register already loaded idle. The gearboxes are now never reset. The clock plan never resets CLKDIVF either, so SCLK keeps its single phase against the edge clock and the gearboxes need no reset to line up.

The new host case `output_links_in_core_reset` holds the core between two records and counts, with the testbench's own output receivers, the clock edges and idle symbols of each link over 20 us of the hold.

```
before: host: output link 0 in core reset: 0 clock edges and 0 idle symbols in 20000 ns
after:  host: output link 0 in core reset: 9600 clock edges and 2400 idle symbols in 20000 ns
```

## LEDs with the oscillator stopped

`top` registered the LEDs on `clk_sys` with a synchronous reset, so a stopped oscillator froze them and the system PLL LED stayed lit. The register now clears asynchronously on the fall of `sys_locked`, the reset bridge's output, which falls at once when the PLL loses lock. Every LED is then dark until the system PLL has locked again, and the pin and bank plan says so. `rst_sys` itself is not used, because the rest of the system domain takes it as a synchronous reset and lint rejects the mix.

`tb_top` checks at each oscillator stop longer than 1 us that LED 1 is dark 1 us into it.

```
before: ERROR LED 1 (system PLL locked) is 1 1 us into the oscillator stop at 123675.000 ns
```

## Link-lost flag in slots that are not live

In a switch slot and in a replay slot without a replay event the link parsers' entries are dropped, so every link was still waiting at the input deadline. `link_route` marked it missing, `link_side` raised `sector_lost` for every sector, and `seed_record` set the link-lost flag. `STATUS` bits 19:16 follow the same signal. `link_side` now masks `sector_lost` while `replay_active` is high and for one cycle after, because its own flags of the last replay slot clear a cycle after `replay_active` has fallen.

`replay_switch_empty_slot` now expects exact empty records in those slots and watches `STATUS` bits 19:16 at the register bus in every system cycle from the switch slot to the first live slot.

```
before: ERROR host: STATUS bits 19:16 are f in a slot that is not live
before: ERROR out0 event 1009: symbol 5 of 16 is 300, expected 100 of 16 (header 0003f113 00000000)
```

## Results

| Check | Before (abaaa07 RTL) | After |
|---|---|---|
| `output_links_in_core_reset` | fail, no clock edge or idle symbol on any link | pass, 9,600 edges and 2,400 idle symbols a link, 33 s |
| `host_late_response_previous_boot` | fail, LED 1 lit in the stop | pass, 17 s |
| `replay_switch_empty_slot` | fail, 21 errors: flags `0x13` in events 1009 and 1011 to 1013, `0x03` in 1015, `STATUS` bits 19:16 `0xF` | pass, 50 s |
| `host_access_after_system_reset`, `host_retry_not_executed_twice`, `host_old_sequence_other_op`, `host_link_sector_map` | not run | pass |
| `replay_30khz_with_spy`, `sdram_bandwidth` | not run | pass, 92 s and 105 s |
| planted fault of `output_links_in_core_reset` | | caught |
| planted fault of `replay_switch_empty_slot` (one replay word changed) | | not caught |
| `make tb-ci`, `TB_JOBS=2` | | 23 of 23 |
| `make tb-link`, `make tb-link-mutant` | | 3,473 passed, every planted fault caught |
| `make lint` | | pass |

The after runs are on the worktree with all four mends of this change (the parser skip of the header fault record included), on abaaa07. After rebasing onto 74fab6a, which adds four host cases and removes the spy writer's hold on the core reset, the ten host cases of `make tb-host-ci` (run two at a time with `host_cases.py`) and `replay_switch_empty_slot` passed again, and `make tb-ci` passed 26 of 26.

## Not checked

- The planted fault of `replay_switch_empty_slot` flips bit 20 of the sixth word from the end of the first replay event, a layer-2 hit of link 5 that makes no seed, so the case passes with it. It passed with the earlier expectations too (the case definition of abaaa07 on the same build shows no record error). Since 576221c the fault moves every hit of link 0 in that event, and the case fails on it with the records of event 1010 differing from symbol 5 on (`replay_30khz_with_spy` likewise on event 1024); that commit's message gives event 1024 for both cases, which is right for the second only.
- The output links in the microseconds after power-up, before the core is first released, were not checked. The same change covers them.
- The ODDRX2F model of `sim/ecp5` takes its load phase from SCLK and has no gearbox alignment of its own, so the simulation cannot show whether the silicon gearboxes line up without a reset after a relock. We rely on the clock plan's single phase of `clk_core` against `clk_edge`, and this needs a check on a board.
- The other host cases, `spy_ring_wrap` and `make tb-host-faults` as a whole were not run.
