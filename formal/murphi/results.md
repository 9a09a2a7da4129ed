# Protocol model results

We model the spy ring, the spy writer pipeline, the host request protocol and replay in Rumur before their RTL is written. Each model is the smallest size at which requests collide: two ring slots for three spied records (so the ring wraps), two packets in flight each way for two host writes, and one core reset or reference loss in mid-traffic. Idle fields are undefined so that states that differ only in dead values merge.

`make model` generates, compiles and runs every model and fails on any violation, time-out or missing tool. `make model-mutants` plants one fault at a time through the `FAULT` constant of a model and fails unless every fault is caught. A model that runs past 300 s counts as failed.

## Models

| Model | What it contains | Properties |
|---|---|---|
| spy | core spy writer with words lost to a full FIFO, spy FIFO (2 entries), ring writer with one popped entry and its waits for the SDRAM controller, ring of 2 records, host freeze, readout and release, reference loss, core resets that the core leaves while the writer still closes the cut record | no record read while open, frozen ring never written, records read in order and complete or flagged (truncated, or words lost with a count equal to the words kept), a word outside its record is an error, freeze completes |
| spy_pipe | the ring writer cycle by cycle: popped-entry register, decide stage, SDRAM command queue (1 entry), write burst, the halt after a core reset, the `SPY_STATUS` frozen bit and readout | no write pending or landing while frozen, no record read while open, header length matches the words written, freeze completes |
| host | host client with HELLO and two writes, lossy network that reorders, board request rules, MAC transmit FIFO, system-domain resets | no write executed twice, a retry gets the stored response, a stale boot or old sequence number is rejected, the host gets through its writes |
| replay | host loads of the replay area, `REPLAY_CONTROL` enable and its synchronizer, replay buffer fill and inject handshake, flywheel slot kinds, core reset | no torn replay event, the buffer is not refilled while injected, live and replay slots always have one empty slot between them, replay can always inject again |

The spy and spy_pipe models start twice, with and without the host cancelling a pending freeze. Without cancels, a freeze that cannot complete shows up as a deadlock or a liveness failure.

## Runs

Figures are from `make model` and `make model-mutants` on the models of commit d42acce (Rumur 2025.02.02). The host model uses its full thread count and the others finish in under a second.

| Model | Sizes | States | Time |
|---|---|---|---|
| spy | 2 slots, FIFO 2, 3 records of 1 or 2 words, 2 resets, 1 reference loss | 505,508 | 0.81 s |
| spy_pipe | 2 slots, 3 records of 2 words, 1 reset, 1 reference loss | 21,852 | 0.20 s |
| host | 2 writes, 2 packets each way, 2 resets, sequence numbers 0 to 7 | 2,670,122 | 7.7 s |
| replay | 2 area loads, 1 reset | 520 | 0.01 s |

## Planted faults

Every fault below was caught. The trace of each is written by `make model-mutants` into the build folder.

| Model | Fault | Caught as | States |
|---|---|---|---|
| spy | 1: core reset clears only the write side of the spy FIFO | data word outside a record | 2,232 |
| spy | 2: ring writer does not close the open record on a core reset | deadlock, with the reference lost mid-record and a freeze pending | 1,999 |
| spy | 3: freeze takes effect while a record is open | no open record while frozen | 282 |
| spy | 4: release during a skipped record resumes mid-record | data word outside a record | 1,658 |
| spy | 5: ring writer forgets a core reset that ended while it waited for the controller | record start inside a record | 2,498 |
| spy_pipe | 1: frozen bit set without waiting for the SDRAM writes to land | no write pending in a frozen ring | 630 |
| spy_pipe | 2: freeze point taken only in a cycle with a FIFO word | deadlock, with the reference lost and the FIFO empty | 120 |
| spy_pipe | 3: core reset leaves the popped entry in the writer | record start inside a record | 2,236 |
| host | 1: no boot number check | request executed twice | 1,656 |
| host | 2: no old sequence number check | request executed twice | 4,893 |
| host | 3: a retry is executed again | request executed twice | 583 |
| host | 4: boot number cleared by the system-domain reset | request executed twice | 979 |
| replay | 1: `BUSY` only while the enable bit is set | torn replay event | 68 |
| replay | 2: next fill starts while the buffer is injected | injection only in replay mode | 159 |
| replay | 3: core reset leaves the engine waiting for the injection to end | replay can always inject again (liveness) | 616 |
| replay | 4: slot switch without the empty slot | live and replay slots without an empty slot between | 49 |

Spy fault 5 is the hazard of a core that does not wait for the writer. A record opens and the writer waits for the controller with its first claim. The core is reset and leaves reset before the writer is back, and the next record's start enters the FIFO. A writer that looked only at the reset level would take that start inside the cut record. Spy_pipe fault 3 reaches the same error through an old start entry that was popped just before the reset and handled after it.

Host fault 1 shows why the boot check is needed even though a reset closes the session. A HELLO from before the reset arrives first and opens a new session whose last sequence number is the HELLO's, so the delayed retry of the write that followed it is next in sequence and executes again.

## Found while modelling

Two faults of the host protocol as written in the board interface ("Host protocol") turned up in the design as specified, not in planted faults.

- **Late response from the previous boot.** The host wrote with sequence 2, the response was delayed, and a reset followed. After a new HELLO the host's next write again had sequence 2, and the late response of the old write was taken as its answer. Sequence numbers restart with every session, so the host must match a write's response on its boot number as well as on op and sequence number.
- **A retry with another op.** A delayed HELLO with sequence 2 executed after the host had restarted at sequence 1, so the host's write with sequence 2 got the stored HELLO response on every retry and never finished (a liveness failure, found at one reset in 261,537 states). We now treat a request as a retry only when its op matches the stored one, and answer anything else with that number as `OLD_SEQUENCE`. The RTL should compare the whole stored request header (op, address and count).

When the spy models were brought up to the core reset that no longer waits for the ring writer, both passed without a change to the protocol. The RTL rule (the writer keeps the reset until a state that handles it and drops the entry already popped) holds at the models' sizes.

A first version of the spy_pipe model deadlocked when its reset budget was spent before the reference was lost. Supervision must therefore reset the core after every reference loss, not only a bounded number of times, and the models now do so.

## Decisions

- The ring writer handles a spy FIFO reset before any further FIFO word and drops the entry that it had popped before the reset. It closes the open record as truncated and then reads nothing until the core is out of reset. The core does not wait for that close, so a record that it opens meanwhile waits in the spy FIFO.
- A data word that finds the spy FIFO full is lost, and so is every later word of its source in that record. Open and close entries wait for room. The close entry carries the count of the words kept.
- A freeze takes effect at once while the writer is between records, and otherwise when the open record ends. A record start seen with a freeze pending is skipped in the same cycle.
- After a release during a skipped record, the writer keeps skipping up to that record's end.
- `SPY_STATUS` shows frozen only once the SDRAM command queue and the write burst are empty. This is the only stall of the writer pipeline, and it has no bypass.
- After any rejection the host goes back to HELLO, at the rejection's last executed sequence number plus one when it carries one.
- `REPLAY_WRITE` is answered with `BUSY` while replay is enabled or the replay engine is not idle (fill under way, event buffered or being injected).
- The replay engine fills the next event only after the core has reported the previous one consumed. A core reset resets both sides of this handshake and drops the buffered event.

## Left out

- spy: SDRAM timing, records longer than two words, word-level wrap of the ring, event-number resynchronisation after a reset, the spy counters and the replay flag of spy records. Readout takes whole records. The tap's phases, its drain limit at cycle 928 and the held first slot after a lock are not modelled, so a late record start looks like any other, and words are lost only after the open entry. The writer may pop an entry while it waits for the controller in any state, which the RTL does in its record state only.
- spy_pipe: a deeper command queue, the SDRAM read path and refresh (both appear only as cycles when the SDRAM is not ready), data values beyond word counts, and words lost to a full FIFO.
- Both spy models reset the core, both sides of the spy FIFO and the writer's view of the reset in one step. The synchronizers of `core_up` and of the FIFO reset handshake are not modelled. This is sound only while the core stays in reset longer than the handshake takes. The write side requests the FIFO reset on the first core clock edge of the reset, and the core is released after at least 1,024 system cycles of steady lock (`LOCK_SETTLE`), so the read side is reset long before `core_up` rises.
- host: reads, `SPY_READ` and `REPLAY_WRITE` requests, the `BAD_REQUEST`, `CORE_RESET` and partial-count responses, and the receive clock domain, whose FIFO reset is modelled as packet loss. Sequence numbers do not wrap.
- replay: spacing, lists and the loop bit, fill latency against the slot (a late fill gives an idle replay slot here), and the spy of replay slots.

## Tests to write

| Counterexample | Testbench case |
|---|---|
| spy 1, spy 2 | reference lost 6 us after a spied mark with words in the spy FIFO, then freeze: freeze completes, the record is flagged truncated and no later word of it is read |
| spy 3, spy_pipe 1 | freeze during an open spied record with the SDRAM held busy: frozen stays low until the closing header has landed |
| spy 4 | release while a skipped spied event is still arriving: the next record begins at a record start |
| spy 5, spy_pipe 3 | reference lost while the writer waits for a held controller inside a record: the core leaves reset with the controller still held, the next record waits in the spy FIFO and reaches the ring whole, and the cut record is the only truncated one |
| spy_pipe 2 | freeze with the reference lost while the writer is idle: frozen within a bounded number of system cycles |
| host 1, host 4 | system-domain reset between a write and its retry, with a stale HELLO in flight: the retry gets `STALE_BOOT` and the block is written once |
| host 2 | a duplicate of an earlier write delivered after a later write: `OLD_SEQUENCE` |
| host 3 | retry of an executed write: same response, block written once |
| late response | a write response from the previous boot with the current sequence number is ignored by the host |
| retry with another op | a request with the last executed sequence number and another op gets `OLD_SEQUENCE` |
| replay 1 | clear the enable during a fill and write the replay area at once: `BUSY` until the engine is idle |
| replay 2 | replay at the shortest spacing: every injected frame equals the loaded event |
| replay 3 | core reset during an injection: replay injects again after the lock |
| replay 4 | switch to replay and back: exactly one empty slot each way |
