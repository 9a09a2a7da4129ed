# Core accesses cut by a reference stop, and core requests across a system reset

Three faults of the host port showed up around resets. A core access whose acknowledge was high when the reference stopped stayed open until the reference returned, and the host port dropped every request meanwhile. A system reset repeated the last counter clear and link retrain. `MDIO_COMMAND` and `MDIO_DATA` kept their values through a system reset, where the interface note gives both a reset value of 0. We added one host case for each fault, two for the system reset, and saw each fail on the design before the mends.

## Causes and fixes

**Access open while the reference is away.** The system side of `core_bridge` ended an access only once the synchronized acknowledge was low again. The core side lowers `ack` on a core clock edge, and its reset is synchronous, so a clock that stops with `ack` high leaves it high. The case gates the reference off in the board at the core edge that applies the second of four road enable words, which is the same as a stop in cycle 957 of a slot, and later at the fifth acknowledge of a 16-word read at `0x0300`. The bridge now ends the access in `WAIT_RELEASE` also when `core_up` is low. `START` already waits for the acknowledge to clear once the core is back, and the core reset clears it while the clock runs again. No other wait of the host port depends on the core clock alone. The register bus waits on the bridge, and its slave accesses have a time-out.

**Requests repeated by a system reset.** `register_bus` reset `clear_toggle` and `retrain_toggle` with the system domain, while the core side of the bridge, which runs through a system reset, takes every change of a toggle as a request. Both toggles now take 0 at configuration and are left out of the system reset. The other system-to-core signals do not have this fault: the bridge request is a four-phase handshake, `CONTROL` bit 0 is a level that the core follows, and the table copy's toggle already survives both resets.

**MDIO registers.** `mdio_command` was loaded outside the reset branch of the register bus, and `mdio_master` shifted `read_data` without a reset. Both now reset to 0.

## Results

Host cases built with two jobs and run two at a time. "Before" is abaaa07 with the new cases added, "after" is the branch with the three mends, rebased onto 7a37cea. The testbench of the build before the mends differed from the committed one only in the wording of the reference stop case's planted-fault message.

| Case or check | Before | After |
|---|---|---|
| `host_reference_stop_in_core_access` | fail, no answer within 5 us of either stop, `BOARD_ID`, `STATUS` and `EVENT_NUMBER` dropped while the reference is away | pass, `CORE_RESET` 0.86 us after the stop with 2 of 4 words done, and 1.00 us after it with 5 of 16 words |
| `host_system_reset_keeps_counters` | fail, `SLOTS` 5 before and 1 after, two clear pulses | pass, `SLOTS` 5 before and 9 after, one clear pulse |
| `host_system_reset_keeps_link` | fail, link 2 down after the reset, `LINK_RETRAINS[2]` 1 to 2, 20 records flagged 03 in events 1018 to 1022 | pass, 120 records exact and 16 tolerated in the retrain window |
| `host_mdio_registers_system_reset` | fail, `0465beef` and `0000ffff` after the reset | pass |
| planted faults of the four cases | not run | each case fails on its own fault |
| other host cases | 11 of 14 | 11 of 14, the same three fail |
| `make tb-host` with its planted faults | not run | pass, every fault caught (before the rebase, which changed no host unit) |
| `make lint` | not run | 68 RTL files clean |
| `make tb-ci` | not run | 24 of 24, 147 s with its build |

Before the mends:

```
ERROR host: road enable write: no answer within 5.0 us after the reference stop
ERROR host: road enable write: BOARD_ID while the reference is away: read of 0000 answered -1
ERROR host: counter 0102 went from 5 to 1 across the system reset, 4 slots ran
ERROR host: 2 counter clear pulses reached the core for one CONTROL write
ERROR out0 event 1018: symbol 5 of 16 is 300, expected 009 of 106 (header 0003fa03 00000000)
ERROR host: LINK_RETRAINS[2] went from 1 to 2 across the system reset
ERROR host: MDIO_COMMAND after the system reset: 0006 reads 0465beef, expected 00000000 under ffffffff
```

After:

```
host: road enable write answered status 4 with 2 of 4 words 0.86 us after the reference stop, 2 acknowledged by the core
host: read of 16 sector counters answered status 4 with 5 of 16 words 1.00 us after the reference stop, 5 acknowledged by the core
host: SLOTS went from 5 to 9 across the system reset
tb_top: window 114675 to 222675 ns: exact in every sector from the slot at 160675 ns
```

After a second rebase, onto a948302, the nine cases of `HOSTCASES_CI` passed in 124 s on two jobs, `make lint` was clean and `make tb-ci` passed 25 of 25 in 225 s. The commits after a948302 change no RTL or testbench. `spy_ring_wrap`, which needs the small-ring build, passed on 74fab6a in 83 s and was not run before the mends.

The three failing host cases read the spy record of event 1000, which is not spied on this design, and fail in the same way before and after.

## Not checked

- The first run of the MDIO case stopped the oscillator 204.7 us into the run, when the SDRAM controller had just left its power-up wait. The SDRAM model then reported `WRITE to closed bank 1`, `burst interrupted` and `write word sampled while the controller does not drive dq` at the clock's return. The case now stops the oscillator 20 us later. The SDRAM side of a system reset inside a burst was not looked into further.
- The replay fill waits on toggles from the core, and the fill FIFO's reset handshake needs a core clock edge to start, so a `REPLAY_WRITE` may stay `BUSY` for as long as the reference is away. This follows from reading the RTL and was not run.
- The bridge change was not placed and routed. It adds one input to the end condition of `WAIT_RELEASE`.
