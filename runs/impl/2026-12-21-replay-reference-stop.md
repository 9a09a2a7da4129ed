# Replay and spy requests during a reference stop, and a system reset inside an SDRAM burst

Two faults of the SDRAM side showed up around resets. The system side of the replay engine waited on the core when the core clock had stopped, so replay requests of the host were refused for as long as the reference was away. The SDRAM controller let a write burst that a system reset had cut go on with DQM low, so the burst wrote the undriven bus. We added a host case and a step of the controller testbench and saw each fail before its mend.

## Causes and fixes

**Replay engine during a reference stop.** `replay_fill` left `WAIT_CONSUMED` only on a consumed or dropped toggle from the core, held `READ` while the fill FIFO was full, and learned of a core reset only from the write-side ready of the fill FIFO, whose reset handshake starts on a core clock edge. When the reference stops, the core clock stops with its reset asserted, so none of these changed until the reference returned. The engine stayed busy, `REPLAY_WRITE` was answered `BUSY` after the disable, and `REPLAY_STATUS` bit 0 kept the slot flag of the last slot. The engine now treats `core_up` low as a core reset. It drops the buffered event, lets its SDRAM reads come back and goes idle, and the slot flag counts in `replay_active` only while the core is up. The fill FIFO is still reset from the core side once the clock runs, which is long before the core leaves reset.

We read the other system-domain units of the SDRAM side for the same pattern. `sdram_ctrl`, the arbiter of `sdram_system` and the bulk port of `sdram_host` wait only on the system domain. `sdram_host` waits on the core only through `replay_busy` and `spy_frozen`. `spy_ring` already takes `core_up` low as a core reset, and the freeze and `SPY_READ` of the new case were answered before the mend too.

**Write burst cut by a system reset.** The controller raised DQM in reset but dropped it in the first cycle of the power-up wait. CKE low suspends the burst at the SDRAM, and the burst goes on when CKE rises again, so its remaining words were written from the undriven bus. DQM now stays high until the power-up sequence ends.

The early top-level run with the oscillator stopped 204.7 us after power-up also reported `WRITE to closed bank 1` and `burst interrupted` at the first SDRAM clock edge after the return. These come from the PLL simulation model. It stops its outputs with the reference and restarts each of them from the reference phase, so the SDRAM clock can rise before the system clock. The SDRAM then samples the command left on its pins before the stop a second time. We showed this with a scratch harness (system PLL model, controller, pads, board delays and SDRAM model, not committed) that writes bursts without a pause and stops the oscillator for 10 us at 200 offsets 1 ns apart:

| SDRAM clock in the harness | Offsets with reports, DQM low in the wait | Offsets with reports, DQM high |
|---|---|---|
| `CLKOS` of the PLL model | 144 | 104 (`ACTIVE to open bank`, or `WRITE to closed bank` with `burst interrupted`) |
| `clk_sys` delayed by 2.4 ns | 144 (`write word sampled while the controller does not drive dq`) | 0 |

The pin and bank plan now states what the controller does after a reset and a stopped SDRAM clock.

## Results

"Before" is the host case as in 3c93b6a and the controller testbench as in 11d48ad, on the RTL of 69b7163. "After" is the RTL and testbenches of 800d10c, run on the branch rebased onto 317d99d and before its last rebase onto b2ca21a, which changes only notes and protocol models. Host cases ran with `tb/top/host_cases.py` on two jobs, and each build of the host testbench took about 9 minutes on two jobs.

| Case or check | Before | After |
|---|---|---|
| `replay_reference_stop` | fail, `REPLAY_STATUS` bit 0 high after the disable, both rewrite requests `BUSY` | pass (57 s), requests ended 46.3 us after the stop, core up 13.9 us after the return |
| `replay_reference_stop` planted fault | not run | fails with the rewrite answered `OK` where `BUSY` is expected |
| `tb_sdram_ctrl`, reset inside a write burst | fail, 3 words read as `00000000`, 15 model errors | pass, 18,380 words checked |
| oscillator stop 204.7 us after power-up | 4 reports besides refresh (224,772 ns to 227,618 ns) | 2 reports at 224,772.4 ns, from the PLL model |
| the twelve cases of `HOSTCASES_CI` | not run | 12 of 12 (3 min 51 s) |
| `replay_switch_empty_slot`, `replay_30khz_with_spy`, `host_access_during_losses`, `spy_reference_loss_after_mark`, `host_road_disabled_through_reference_loss` | not run | 5 of 5 |
| `make tb-sdram` with its planted faults | not run | pass, every fault caught |
| `make lint` | not run | 68 RTL files clean |
| `make tb-ci` | not run | 26 of 26, one more in the host cases (4 min 26 s with its build) |

Before the mends:

```
ERROR host: REPLAY_STATUS after the disable during the reference stop: 0414 reads 00000001, expected 00000000 under 00000001
ERROR host: replay write at 7c0000 after the disable during the reference stop answered 7, expected 0
SDRAM MODEL ERROR at 688354.9 ns: write word sampled while the controller does not drive dq
FAIL: word 300001 read 00000000 tag 3, expected 509ba0a1 tag 3
```

After:

```
host: reference stopped with replay event 0 buffered, 2 injected
host: requests during the reference stop ended 46.28 us after it
host: reference away for 60.00 us, core seen out of reset 13.86 us after its return
reset inside a write burst: initialization done again at 889.0 us, 13 refresh reports meanwhile
```

The 204.7 us run used the folder of `host_mdio_registers_system_reset` from 69b7163 with its oscillator stop moved 20 us earlier. It still fails on the two reports of the PLL model, and the committed case keeps its later stop.

## Not checked

- The PLL simulation model (`sim/ecp5/EHXPLLL.v`) was not changed, so a top-level oscillator stop that falls on a command can still give model reports at the return. Restarting every output at or after the first rising edge of `CLKOP` would remove them.
- The case stops the reference only while an event is buffered (`WAIT_CONSUMED`). A stop during a fill (`READ`) takes the same branch of the engine and was not run.
- `sdram_bandwidth`, `spy_ring_wrap`, the other spy host cases and the other planted faults of the host cases were not run.
- The mends were not placed and routed. They add `core_up` to the reset condition of the fill engine and a state compare to the DQM register.
