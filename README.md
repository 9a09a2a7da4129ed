# quail-tsf

The production image of a four-sector track-segment seeding board for a first-level trigger, on an LFE5U-85F (grade 8, CABGA554), closed with Yosys and nextpnr-ecp5. Six LVDS input links bring the hits of each event, one engine per 10-degree sector finds (layer-1, layer-2, layer-3) triplets with a pattern store, an r-z projection and a shared road set, and each sector sends its seeds on its own LVDS output link at a fixed latency from the event's timing mark. The repository holds the SystemVerilog RTL, the bit-exact Python model with its event and table generators, the testbenches, the constraints, the flow and its run records.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the design, geometry, datapath and every counter |
| `doc/formats.rst` | the data formats and the fixed-point arithmetic that the RTL and the model share |
| `doc/timing.rst`, `doc/clocks.rst` | event timing, flywheel, latency, clocks, crossings and resets |
| `doc/budgets.rst` | sizes and margins derived from the geometry and the rates |
| `doc/interface.rst` | ports, registers, host protocol, table load, spy and replay |
| `doc/pins.rst` | pin and bank plan, clock and reset plan, floorplan intent |
| `doc/design_review.rst` | findings of the plan reviews and the test or run that covers each |

## Status

Every figure names the run record and the commit that produced it. The board is built whole at full size in RTL: six input links with layer-ordered frames, four two-cycle sector engines with their seed units and output links, the flywheel and supervision, the SDRAM spy ring and replay, and the Ethernet host port with the register bus. It meets its function in simulation apart from the cases that the known issues list. It does not fit the device yet, so it has no placement, routed timing or bitstream.

| Target | Figure | Source | State |
|---|---|---|---|
| Seeding efficiency at full occupancy, at least 98% | 99.29% of 18,516 tracks in acceptance, 2,000 sector events | `runs/model/layer_ordered.md`, `runs/model/full_occupancy.md`, commit 73615e3 | met |
| Fakes per sector at full occupancy | 32.7 mean, 56 at most | same | reported |
| Work budget of 160 units | 125.3 mean, 146 at most | same | met |
| Search end within the forced stop (cycle 927) at full occupancy | model: 759 mean, 780 at most; no event reaches the stop | same | met in the model |
| Frame within the 720-cycle and section within the 512-cycle allowance | longest frame 248 hits over 10,000 events, ends by cycle 712, sections by 504 | same | met |
| Eleven z0 bins, efficiency | 99.29% with 9 and 12 row banks | `runs/model/eleven_bins.md`, commit 73615e3 | model only |
| First seed symbol at the pins within 8 us of the mark, constant | 7,915.7 ns; record start 7,849.0 ns; no record off by 0.5 ns in 10,000 events | `runs/impl/2026-12-25-link-restart.md`, commit 34d9b3a | met in simulation |
| RTL records equal to the model, bit for bit, CI cases | 34 of 34 cases of `make tb-ci` at 34d9b3a, with drifting link clocks, late frame starts, a link 150 cycles late, allowances, binner bursts (one that ends every section at the allowance among them), skewed links, band ends, a search cut by the forced stop with tokens queued in the seed builder, a frame header that does not parse, link and reference loss (one with a spy record open and the SDRAM controller initializing, two with 300 ps of lane jitter, six at full occupancy, three of those with frames that imitate idle on one edge), a link stopped again inside the delay sweep of its retraining, moved marks and single-domain resets | `runs/impl/2026-12-25-link-restart.md`, commit 34d9b3a, with the cases' own records (`runs/impl/2026-12-22-lane-jitter-cases.md`, `runs/impl/2026-12-21-tail-burst.md`, `runs/impl/2026-12-21-forced-stop-freeze.md`, `runs/impl/2026-12-21-header-fault.md`, `runs/impl/2026-12-21-spy-defects.md`) | met in simulation |
| Full-length run, 10,000 events at 125 kHz at full occupancy | 40,000 of 40,000 records exact, latency constant (record start 7,849.0 ns, first seed symbol 7,915.7 ns in every record), 4,967 s of wall time beside other runs | `runs/impl/2026-12-25-link-restart.md`, commit 34d9b3a, whose receiver the later RTL equals, proven with yosys equiv (the same on the RTL of 1e75c91 in `runs/impl/2026-12-22-reruns.md`) | met in simulation |
| Lanes centred within the pin and bank plan's four taps when frames pass during training and when a link is reset while it trains | top level (`ref_stop_eye_centre`, `link_stop_eye_centre`, `link_restop_eye_centre`, `link_restop_in_window`, jitter seeds 1 to 8 each): every lane at 80 or 84 taps against a centre of 83.3 after the relock, after the link's return and after a second stop of the returned link inside its delay sweep, at full occupancy; six more runs with pair delays up to 0.5 ns, every lane within 3.3 taps. Receiver testbench: each link retrained six times from different slot cycles while a frame a slot passes, with long runs of hit words that imitate idle on one or both edges, two rounds through three unlocked slots as after a relock, and reset in its own domain seven times (three times in the sweep, in the centring, in the alignment, while running and after a clock stop, for 3 link cycles to 2.06 us, seven of them with a request outstanding); every lane within 3.66 taps of its eye's centre and every frame exact afterwards, links up 32.7 to 39.0 us after a retraining, 56.0 to 58.5 us through a relock and 32.0 to 42.0 us after a reset | `runs/impl/2026-12-25-link-restart.md`, commit 34d9b3a | met in simulation |
| Recovery within 100 us without a host reset | every sector exact again 69.5 to 79.0 us after the reference returns (75.1 us after the core PLL lock at full occupancy with jitter), 39.8 to 52.6 us after a link returns and 45.3 and 48.6 us after the second return of a link stopped again inside its sweep, with light events, with 300 ps of lane jitter on equal pair delays or on pair delays up to 0.5 ns, and at full occupancy; moved marks within 32.3 us. The clocks note's budget is 64 to 88 us after a relock and 40 to 56 us after a link's return | `runs/impl/2026-12-25-link-restart.md`, commit 34d9b3a | met in simulation |
| Host port: protocol, retries, boot numbers, bridge, MAC | four unit testbenches pass, each fails on its planted fault | `rtl/host/README.md`, `runs/ooc/2026-12-20-host.md` | met in simulation |
| SDRAM: spy, freeze and readout, replay with the empty slot, bandwidth | every `tb-sdram` scenario passes with its planted faults, also lost words, a cut after the sector records, the first slot after a lock, a core reset while the controller is busy and a write burst cut by a system reset; at the top level 1.36 Gb/s spying live events, 2.60 Gb/s spying and replaying at 30 kHz and 1.89 Gb/s replaying during a readout, against 2.8 Gb/s; ring of about 3,330 full-occupancy events | `runs/impl/2026-12-21-spy-defects.md`, `runs/impl/2026-12-21-replay-reference-stop.md`, `runs/impl/2026-12-21-defect-reruns.md`, commit 55fed26 | met in simulation, ring below about 3,400 |
| Host cases at the top level, through an RGMII peer written from the interface note | 22 of 22 pass and each fails on its planted fault: the retry, boot number and sequence cases, the host-loaded link map, a road disabled through a reference loss, the access after each reset, a reference stop inside a core access, counters, retrain requests and MDIO registers across a system reset, register access and spy readout during losses, the counters against the model, the output links in a core reset, the spy cases (reference loss after a spied mark, event at the allowance, ring wrap, freeze and release, first slot after a lock), the replay cases (replay and spy requests during a reference stop among them) and the bandwidth case. All 22 pass again at 886b6b6; the planted faults were last run at 55fed26 | `runs/impl/2026-12-21-defect-reruns.md`, commit 55fed26, and `runs/impl/2026-12-25-link-restart.md` | met in simulation |
| Whole image fits the device | 97,435 of 83,640 logic cells (116%), 75,685 flip-flops (90%), 206 of 208 block RAMs, 54 of 156 multipliers after packing | CI pack stage of the clean-clone run at 3939556, `runs/impl/2026-12-25-link-restart.md` (97,214 at 1e75c91 in `runs/impl/2026-12-22-reruns.md`, 95,828 at f9d47e7 in `runs/impl/2026-12-21-area-pass.md`, 143% at c3327ab) | missed |
| Every clock meets timing after routing, hold too, on the release seed and one other | not run, the image does not fit | `runs/impl/2026-12-21-area-pass.md` | missed |
| Protocol models (spy ring, host requests, replay) | four models pass, 16 planted faults caught; the spy models let the core leave reset while the ring writer still closes a cut record, as the RTL does | `formal/murphi/results.md`, commit d42acce | met |
| `make pnr-seeds` judges every seed by its own run | a netlist that misses timing on seeds 1 and 2 after one that met it fails the target (`make pnr-seeds-selftest`, in CI) | commit 209bce5 | met |

Out-of-context timing of single units, each against a target about a third above its clock:

| Unit | Target | Fmax, two placer seeds | Logic cells | Record |
|---|---|---|---|---|
| one sector engine with its seed unit | 160 MHz | 96.4 MHz on seed 1 at 37929cf (seed 2 not run), 92.1 and 96.7 MHz at 6ff07a8 | 17,269 | `runs/ooc/2026-12-21-road-array.md`, commit 37929cf, and `runs/ooc/2026-12-21-search-front.md` |
| match extraction, registered wrapper | 160 MHz | 104.3 and 100.6 MHz | 3,342 | `runs/ooc/2026-12-21-extraction.md`, commit a8eeed5 |
| binner FIFOs, binners and layer-2 list of one sector, with the stores | 160 MHz | 155.5 and 156.1 MHz (155.4 to 156.7 on four seeds) | 2,022 | `runs/impl/2026-12-21-tail-burst.md`, commit 898fd06 (163.8 and 149.8 MHz, 1,970 cells at abaaa07) |
| seed unit | 160 MHz | 142.2 and 143.5 MHz | 2,115 | `runs/ooc/2026-12-21-seed-area.md`, commit b78b2bd |
| link receiver with the shared trainer, core and link clocks | 160 and 320 MHz | 193.7 and 194.8 MHz, link clock 347.0 and 348.8 MHz (184.8 to 202.9 and 347.0 to 360.0 MHz on four seeds) | 2,154 | `runs/impl/2026-12-25-link-restart.md`, commit e144530 |
| link hit path of six links | 160 MHz | 141.3 and 148.3 MHz (118.8 and 127.2 at abaaa07) | 8,148 | `runs/impl/2026-12-21-tail-burst.md`, commit 898fd06 |
| host port, `clk_sys` | 167 MHz | 175.5 and 178.9 MHz | 3,846 | `runs/ooc/2026-12-20-host.md`, commit 05e3784 |
| SDRAM, spy and replay, core and system clocks | 160 and 167 MHz | 168.3 and 166.0, 172.8 and 164.1 MHz | 6,664 | `runs/impl/2026-12-22-sdram-ooc.md`, commit a5245c6 (143.9 and 158.8, 158.7 and 140.7 MHz with 6,663 cells on the RTL of 55fed26, `runs/impl/2026-12-21-defect-reruns.md`; 167.4 and 157.6, 159.2 and 149.4 MHz at 9f6f9e9) |

## Known issues

* The whole image does not fit the device: 116% of the logic cells and 90% of the flip-flops after packing at 3939556 (116% and 89% at 1e75c91, 114% at f9d47e7, 143% and 103% at c3327ab, `runs/impl/2026-12-21-area-pass.md`). The four sectors with their seed units alone come to 66,638 LUT4 equivalents, 80% of the device's LUTs, and the road array and residual shifters of the two-cycle search are most of the plan's share for the whole road finder, so the savings that the unit records still name cannot reach the 80% aim; the engine's structure has to change, with a review of the change before its RTL. The pack stage of CI is listed in `CI_KNOWN_MISSES` for this reason. No place and route was run, so no routed frequency, hold slack, critical path or placement picture exists for this design. The block RAMs are at 206 of 208, so the eleven-bin image, whose stores take four more, does not fit them either.
* The floorplan bands of `tools/floorplan.py` are sized from the packed logic of abaaa07. On that netlist every band is 100 to 105% full and the script stops before placement, naming the bands. The bands have been placed and routed only on a small stand-in, and any cluster other than a carry chain, a wide multiplexer or a flip-flop with its logic that spans two bands would still fail to place (`runs/impl/2026-12-21-floorplan-bands.md`, commits d4cf61a and 1b8edce).
* One sector engine reaches 92.1 and 96.7 MHz out of context at 6ff07a8, which misses the 120 MHz core clock itself. Its worst path runs from the extraction's pass decision (`take_after`) into the front end's strobe copies, mostly routing; the extraction alone reaches about 100 MHz, limited by the second cycle's 23-way group read and its counts. The front end's own paths reach 146 to 158 MHz out of context with a registered stand-in for the extraction (`runs/ooc/2026-12-21-search-front.md`). Hold was not checked.
* The link hit path reaches 141.3 and 148.3 MHz out of context against 160 at 898fd06, limited by each layer-2 merge's choice, with 8,148 logic cells; the router's section-cut compare, which had brought it to 118.8 and 127.2 MHz at abaaa07, is registered since 898fd06 (`runs/impl/2026-12-21-tail-burst.md`). The link side is still about twice the plan's 7,000 cells. `make ooc-link` fails for this reason, while its receiver part (`make ooc-link-rx`) passes. One trainer serves the six links; in the link side testbench the links come up 16.6 us after their reset while no slots run and a link 38.6 us after its return while they do (`runs/impl/2026-12-25-link-restart.md`). Out of context nothing holds the receiver's link-clock logic next to its pins, and the placer puts it far from them. Its pair registers feed only the history, so they can sit between pad and logic, and since 34d9b3a the route from the pads limits none of the four seeds; at e144530 the quiet timer does on two of them.
* The binner side of a sector misses 160 MHz out of context on every seed by 3 to 5 MHz since 898fd06 (155.4 to 156.7 MHz, on the FIFO's pointers into its write control and a binner compare). The seed unit (2,115 cells and 13 block RAMs at b78b2bd, 142 to 144 MHz, limited by the key compare at the meta RAM output) misses its share and its target. The SDRAM side misses its share, and its `clk_sys` misses 167 MHz on placer seed 2 (6,664 cells at a5245c6, `clk_core` 168.3 and 166.0 MHz, `clk_sys` 172.8 and 164.1 MHz, the seed 2 path running from the arbiter's handshake into the bulk port's read count; a change of one block's place in the source moved that figure from 169.4 to 164.1 MHz, `runs/impl/2026-12-22-sdram-ooc.md`). The spy tap's products of ten and the seed count take 4 MULT18X18D, where the plan gives the SDRAM side none.
* Link training steps the delays four taps at a time, so the trained sampling point lies up to four taps from the eye's centre, and the pin and bank plan's margin in operation falls from 215 to 103 ps at the assumed 32 ps tap (71af125). The training windows rest on the interface's frame timing: once the flywheel is locked they lie between slot cycles 720 and 932, and before the lock they need 1,472 link cycles without a frame sign (7901d1d). A frame outside that timing can still reach a window, and only a frame sign in the window catches it, which frame data can avoid. At full occupancy the links wait for the flywheel's lock after a relock, and the recovery takes 79.0 us of the 100 us. A mark that is not the upstream's would place the windows wrongly while the flywheel keeps it. The parser takes the first 720 symbols after training as a dropped frame, so a link trained on a wrong alignment goes down up to about 7 us after its training instead of 1 us. The receiver testbench has no case that trains before the slots lock while a frame passes in every slot, where the training waits for the lock by design. No case trains with a tap step other than the simulation model's 25 ps, and the link side testbench has no jitter (`runs/impl/2026-12-22-training-windows.md`).
* A reset of a link's own domain restarts its training from step 0 (f159b65, 34d9b3a). Requests that the core sent before it saw the reset are absorbed by the link side while the reset lasts; for a reset shorter than the core's view of it (about 60 ns, which the clock monitor does not produce) the first request after the restart waits 0.6 us, which rests on the measurement's length and is not asserted. The receiver testbench asserts its link resets on a link clock edge, while the reset bridge asserts them at once, and no case holds a link in reset while its clock is still stopped. In the top-level cases of a second stop (`link_restop_eye_centre`, `link_restop_in_window`) only the eye check catches the fault, because with equal pair delays tap 0 lies at the centre of the neighbouring bit's eye and every record stays exact; neither testbench drifts the data against its clock after training. Those cases place the second stop by absolute time, which the sweep check fails when the training's timing moves, use stops of 0.5 and 1 us because a 0.2 us stop can fall inside the clock monitor's tolerance, and run at full occupancy on link 2 after a 21.45 us first stop only (`runs/impl/2026-12-25-link-restart.md`).
* The top-level testbench's relaxed window of a reference stop starts one slot before the stop. At full occupancy the record of the slot before that can still be on its way when the reference stops, and the testbench fails it as cut by the stopped clock, which the interface note allows. `ref_stop_full_occupancy` therefore stops the reference 5 us into its slot (`runs/impl/2026-12-22-link-training.md`).
* Before the training mends, link 0 stopped 20 cycles after its idles for 18.45 us with jitter came up only after about 183 us, roughly two trainings (`runs/impl/2026-12-22-lane-jitter-cases.md`). That run was not traced; the same case is exact 20.0 us after the return with the mends.
* The receiver dropped an idle-valued symbol inside a frame when its symbol FIFO stood at the high-water mark of a fast link, which lost one symbol in 14 of the 10,000 events of the run at 834f433. Since 44d344a an idle is dropped only between frames and behind 32 written idles, and the whole 10,000-event run at 3a6716c gave 40,000 of 40,000 records exact (`runs/impl/2026-12-21-full-length.md`). A 16-idle gap, the least that the formats note allows, now drops nothing, so back-to-back frames at minimum gaps rely on the slot timing's 208 idles between slots. The full-length run on the RTL of 55fed26 gave 40,000 of 40,000 records exact as well (`runs/impl/2026-12-21-defect-reruns.md`).
* After a header that does not parse, the parser skips the rest of the frame, up to 720 symbols, and counts them as valid symbols, so the link stays up (`bad_header`, dc43b31). A link whose alignment slips during such a skip goes down up to about 7 us later instead of 1 us, and an idle symbol followed by `0xB0C` inside a skipped frame is taken for a new header (about one symbol pair in 2^24), which counts one more format error. `bad_header` checks the records only; the parser's counters are checked in the receiver testbench (`runs/impl/2026-12-21-header-fault.md`).
* The output links' ODDRX2F cells are no longer reset, so they run through a core reset (3f6a9f7). Whether their gearboxes line up without a reset after a relock cannot be shown with the simulation models; the design relies on the clock plan's single core phase. The output links in the microseconds after power-up, before the core is first released, are not covered by a case.
* The layer-2 cut of the link side follows the model except for blocks that reach the pins within about three cycles of the deadline, which the RTL and the model can decide differently, and the same holds for layer-1/3 blocks within about three cycles of cycle 512 at the routers' section cut (`runs/impl/2026-12-21-late-section-cut.md`).
* The binner FIFO takes two hits a cycle where six links can bring 2.25, so the end of a burst for one binner waits at the links past cycle 536. Since 898fd06 the routers' section cut marks late hits and the FIFO keeps every other hit however late it takes it, so no hit at the pins by cycle 512 is dropped; `tail_burst` failed on four records before and passes (`runs/impl/2026-12-21-tail-burst.md`). `section_done`, and with it every sector's search start, waits for the last on-time hit, about 10 cycles after cycle 536 at full occupancy and 19 at the specification's 336 hits, which the model's search-end estimate does not include (up to about 20 cycles optimistic in such bursts; the records do not depend on it). A late candidate takes its FIFO bank's write for its cycle, and the FIFO fill of 112 entries a bank in such a burst is arithmetic only; no run measured either.
* A hit with an odd number of tokens (three or more) takes one extra engine cycle, and a token leaves 26 cycles after its hit is issued. The timing note's search-end bound includes both, with 10 cycles left before the forced stop in the full-occupancy worst case, and `tools/event_budget.py` recomputes it with these figures since 1123a06.
* The seed unit's assertion at the record freeze requires the search to have taken its closing token by cycle 935, not the builder to be empty, because at a forced stop the builder may still work on tokens that it took before (d403608, `runs/impl/2026-12-21-forced-stop-freeze.md`). It therefore no longer catches a search closed after 160 tokens with the builder still busy at the freeze; only the record comparison would.
* `BAND_CLIP` counts the clipped layer-2 hits of the projection, which runs ahead of the work budget, so after a truncated search the register can read more than the model's count, which stops at the hits that its search reaches. The records are not affected, and no case compares the register after a truncated search.
* The spy tap decides a first slot after a lock whose number no header sets before cycle 744 at the deadline, on the counted number, and no case covers it. It works out from the slot state whether the number is still open, so a change of the flywheel's numbering rules must change the tap too. A sector's three-word block is dropped when its group might lack room even where a grant would have come in time; the bandwidth case reported no loss. The drain limit at cycle 928 assumes that records never start before cycle 936 (`runs/impl/2026-12-21-spy-defects.md`).
* The SDRAM command pins are registered in the pads without an asynchronous reset, so after an oscillator stop they hold the last command until `clk_sys` runs again. The PLL simulation model restarts its outputs from the reference phase, so the forwarded SDRAM clock can rise before `clk_sys`, and the SDRAM model then sees that command a second time (`WRITE to closed bank`, `burst interrupted`); in a sweep of 200 stop times 1 ns apart this happened at 104. Whether the device's PLL can restart its outputs in that order has not been looked up, and no case stops the oscillator on an SDRAM command. Since 800d10c the controller holds DQM high through its power-up sequence, so a burst cut by a system reset writes nothing when CKE rises again (`runs/impl/2026-12-21-replay-reference-stop.md`).
* The replay engine's return to idle at a reference stop (15687c9) is run only with an event buffered; a stop during a fill takes the same path but no case has it.
* The spy ring holds about 3,330 full-occupancy events (3,170 with 64 seeds per sector) against the requirement's about 3,400, because the chunked spy record spends 4% on its directories.
* During the SDRAM timing work `make lint` (Verilator) accepted a working-tree version of the SDRAM side with a signal used ahead of its declaration, which `read_slang` and Icarus both rejected, so lint alone does not catch that. The synthesis stage of CI reads the whole design with `read_slang` and would fail on it. The committed RTL passes all three.
* Core-domain counters are 16 bits and wrap, where the interface note's register table gives 32 bits.
* A system reset clears `CONTROL` bit 0, as the interface note's reset value gives, so a core that the host holds in reset is released by it.
* The fakes per sector rose from 24.5 to 32.7 with the wider layer-2 radius range (362 to 384 mm) and the 365 roads that it needs.
* The RGMII, SDRAM, mark capture and LVDS link budgets rest on assumed figures, each marked in the pin and bank plan. Among them are the 18 to 32 ps tap step of the delay cells, the upstream's skew and jitter, 300 ps of drift of the link clock path after training (a link that stays up is never retrained), and the 160 ps output skew taken from a 400 MHz example. nextpnr does not time the I/O paths (commit c228d2f).
* Eleven z0 bins are modelled (9 and 12 row banks) but not built.
* Release checks not run yet: the smoke test on the synthesized netlist (`make gate-smoke`), a four-state run of the whole top level after reset (`make xstate`, on the netlist because Icarus cannot parse the RTL's struct patterns and type parameters; the host port has its own), and the routed bounds of the clock crossings. Both targets exist with tested models of DP16KD, MULT18X18D and TRELLIS_IO, but neither simulator finished building the whole netlist in the time given (Verilator wrote 1.1 GB of C++, Icarus was still elaborating after 39 min, `runs/impl/2026-12-21-gate-checks.md`), so neither check has a result or has been seen to fail on its planted fault. Line coverage (`make coverage`, the CI cases and the host cases) is 96.5% of 4,752 RTL lines at 1e75c91 (`runs/impl/2026-12-22-reruns.md`; 96.4% of 4,694 on the RTL of 55fed26); the coverage target builds no small-ring testbench, so `spy_ring_wrap` is reported failed there and its lines are not counted. It has to be run again on the release commit.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/` board top, clocks, flywheel and core; `link/` link receivers, hit conversion, routers, layer-2 merges, output links; `engine/` binner FIFOs, binners, row-banked stores, projections, road search and extraction; `seed/` row lists, seed builder, records; `sdram/` SDRAM controller, spy ring and replay; `host/` RGMII MAC, ARP, UDP request protocol, register bus and core bridge; `generated/` default tables written by the table generator |
| `model/tsf/` | bit-exact Python model, event generator and table generator |
| `tools/` | table, vector and statistics scripts, the event budget check, the pin checker, the floorplan script, the per-unit split of a synthesized netlist, the line coverage count and the fault planter |
| `tests/` | model tests, pin tests, test vectors (`tests/cases/`) and the planted-fault table |
| `tb/` | unit and top-level testbenches |
| `formal/murphi/` | protocol models |
| `constraints/` | board LPF |
| `runs/` | model, out-of-context and implementation run records |
| `mk/` | make fragments, one per area |

## Build and test

The flow needs Yosys with its built-in `read_slang`, nextpnr-ecp5 with the Trellis database for the LFE5U-85F, ecppack, Verilator 5, Icarus Verilog and Python 3 with pytest and numpy. Every output goes below `build/`.

The whole CI run is one command from a clean checkout:

```
.ci/run
```

It installs pytest and numpy for the `python3` on the path (with its own pip, or as Debian packages), stops with a clear message when an EDA tool is missing, and then calls `make ci`. That runs seven stages in four lanes side by side (lint, model tests and planted faults; unit testbenches; top-level testbench; synthesis and packing), because synthesis alone takes most of the run on one core. Every stage runs even after a failure, so one run shows every miss. Each stage writes its own log, the logs are printed in stage order at the end with each stage's time, and the last line gives the count of stages passed and failed. A stage without a result counts as failed. A stage listed in `CI_KNOWN_MISSES` (`mk/ci.mk`) counts as a known miss when it fails and fails the run when it passes. The list holds `pack`, because the whole image does not fit the device (see the known issues).

A clean-clone run of commit 3939556 with an empty home folder took 16 min 52 s and passed six stages, with packing as the listed known miss: lint 22 s, model tests 26 s and planted faults 212 s in one lane, unit testbenches 401 s, top-level testbench with the short host cases 1,011 s, synthesis 899 s and packing 20 s (97,435 logic cells, 116%; `runs/impl/2026-12-25-link-restart.md`). A full-length run shared the machine with it. The later commits change comments, documents and one expression of the receiver that yosys proves equivalent.

| Stage | Command | Contents |
|---|---|---|
| lint | `make lint lint-selftest` | Verilator lint of every RTL file with the primitive models, and a check that a bad unit fails it |
| model-tests | `python3 -m pytest tests/` | model tests against the data formats note, and the pin checker's tests |
| units | `make -j6 tb-link tb-link-models tb-seed tb-engine tb-extract equiv-array tb-clocks tb-host tb-sdram tb-host-peer tb-host-peer-port tb-host-spy-reader` | unit testbenches against the model and the interface note, each also run on a corrupted expectation or a planted fault that must fail |
| tb | `make TB_JOBS=8 tb-selftest tb-ci tb-host-ci` | top-level testbench on the CI cases, and the short host cases on the board testbench |
| mutants | `python3 tools/mutate.py run` | the faults of `tests/mutations.csv` planted in copies of the design, each of which its check must catch |
| synth | `make synth` | `synth_ecp5` of the whole design |
| pack | `make pack` | nextpnr-ecp5 packing for the LFE5U-85F, CABGA554, grade 8, failing above 100% of any resource |

The planted faults are drawn by `python3 tools/mutate.py draw --glob <files> --seed <n>`, which picks a line and one operator from a fixed list and appends a row to the table. The table is committed before a run. A row leaves it only when its copy does not build or its line is gone, and a fault shown to be equivalent stays listed with a note. The current rows hit the seed unit twice, the host port twice and the board LPF. The host port's address-width row is listed as equivalent, because the widened bit reaches nothing. The row of the lane merge left the table with its file, when the layer-ordered link side replaced the lane merges.

Other targets:

| Command | Purpose |
|---|---|
| `make tb-top CASE=ci` | one testbench run on `tests/cases/<case>` |
| `make tb-top CASE=directed SCENARIO=ref_loss OPTIONS="--phase 12.5"` | one disturbance run on the generated base case |
| `make pnr` | full place and route with the committed seed, and its timing report |
| `make pnr-seeds` | place and route on the four seeds of `runs/impl/seeds`, side by side |
| `make ooc` | out-of-context timing of single units |
| `make model` | Murphi protocol models, outside CI |
| `make coverage` | line coverage of the RTL over the CI cases and the host cases, failing below 90%, outside CI |
| `python3 tools/unit_split.py build/impl/top.json` | cells of the synthesized image by unit |
| `make vectors`, `make tables` | regenerate the test vectors and the default tables from the model |

### Lint

Lint runs `verilator --lint-only -Wall` over all of `rtl/` with the primitive models of `sim/ecp5/`, and any warning fails it. We waive the following, each in `mk/lint.mk`:

* `MULTITOP`, because every unit is linted, also one that the top does not instantiate yet.
* `UNUSEDPARAM` in packages, because shared constants are not all used by every unit.
* `PINCONNECTEMPTY`, because an empty named connection is how an unused output is left open.
* Everything in `sim/ecp5/`, because the behavioural primitive models use delays and several drivers on purpose and are never synthesized.

A waiver for one signal belongs to the owner of the unit. It is written next to the line as a `verilator lint_off` comment or in `tb/<unit>/lint.vlt`, always with its reason, and lint reads every such file. `make lint-selftest` lints a unit with a half-driven output under the same flags and must see it fail.

### Top-level testbench

The testbench in `tb/top/` drives only the pins of `top`:

* the 40 MHz reference and the 25 MHz oscillator,
* the timing mark, launched 1 ns after a reference edge and one reference cycle wide,
* six input links at 480 Mb/s DDR with a 240 MHz forwarded clock, the data centred on the clock edges and the idle symbol between frames.

Each link clock has its own offset (`link_ppm` in `case.json`) and drifts around it by up to 10 ppm. The three pairs of a link are skewed by up to 0.25 ns, and a schedule can set other skews and move every data edge by its own uniform draw (`--skew`, `--jitter`). Case cycles count from the start of the run, and we move them 80 us later and onto the reference grid, so the core PLL has locked and every link has trained before the candidate mark. Links 50 and 100 ppm fast took about 56 us to come up after reset in our runs against the link receiver.

Every frame starts at the cycle that `frame_starts` in `case.json` gives for its link, counted from cycle 0 of the slot. Cycle 0 begins at the third core edge after the reference edge that launches the mark, as in the event timing note. The first symbol of a frame begins in the symbol period before that time and never after it, and the testbench fails any frame that starts outside that period, for example one held behind the previous frame.

Each output link is sampled a quarter bit after every forwarded clock edge, aligned on the idle symbol and cut into records. A record is checked for its sync words, sector, CRC and event order, and is then compared symbol by symbol with `record<S>.txt`. Latency is measured from the launch of the mark at two points.

| Point | Set by | Rule |
|---|---|---|
| Record start | the first record | between `L` and `L + 8` core cycles (`LATENCY` in `tsf_pkg`), every later record within 0.5 ns of it |
| First seed symbol (the ninth of the record) | the first record with seeds | at most 8,000 ns, never later than the record start and the 8 header symbols, every later record with seeds within 0.5 ns of it |

A record without seeds is checked at its start only. Because the latency is taken per event number, a record carrying the wrong number fails it too. A missing record, a record for an event that was never sent and any mismatch fail the run, which ends with a summary line and a non-zero exit code. The flywheel runs on after the last mark of a case, and the flagged empty records (empty, missing mark) of those slots are counted apart. The summary also counts the flagged records and those flagged truncated. A mismatch is logged with both seed counts, both counter words, the first differing seed and the whole record sent.

A record that the forced stop may cut is compared with the model's record cut short. These are the records of a sector named with `--cut` (sector 2 of `l2_last`) and every record whose search the model's `search_end` estimate puts after `stop_cycle`. For them `tb/top/cut_counts.py` rebuilds the event with the model, checks that it gives the case's record, and writes the length of the layer-2 list and the number of seeds that the model has built after each hit of it. A record that is not exact is accepted as a cut only when all of the following hold:

* its header is the model's with the truncated flag set,
* `row_overflow` and `l2_overflow` equal the model's,
* `l2_unsearched` is at least 1, at least the model's and at most the list length, so the hits before the cut count as finished,
* the seeds built (those sent plus `seeds_over`) are at least the model's count after the finished hits and at most its count after the next hit, which the stop may have cut part-way,
* the seeds sent are the model's first seeds in the same order, and their number is the seeds built up to the 64-seed limit.

The CI cases are every committed case of `tests/cases/` and seventeen disturbances of 24-event base cases, which `tb/top/directed_case.py` writes with the model's vectors writer at run time, with frame starts drawn over the start window: `directed` with 10 random hits per layer and sector, and `directed_full` with 102 (frames up to 672 symbols). A recovery window also fails when the first slot from which every sector stays exact starts more than 100 us after the link's return or after the core PLL lock that LED 0 shows.

| Run | Case | Pass condition |
|---|---|---|
| `short_frames` | ten tracks and 10 to 102 random hits per layer per sector, links up to 100 ppm off | every record exact |
| `decoy_row`, `store_reuse`, `dense_budget`, `format_error` | decoy hits in the band, store words reused while the scrub runs, a jet that spends the work budget, hits in the wrong section | every record exact |
| `extra_and_missing_mark`, `lost_link` | an extra and a missing mark, link 4 lost for good | every record exact, flagged empty where the case says |
| `late_start` | every frame at cycle 32 at full occupancy | every record exact |
| `allowance` | every frame filled to its section and frame allowances | every record exact |
| `binner_burst` | one sector's layer-1 hits first, another's layer-3 hits last, frames at cycle 32 | every record exact |
| `l2_last` | sector 2's layer-2 hits last in every frame | latency held, sector 2 exact or a cut as above, others exact |
| `forced_stop` | a jet in sector 3 with its layer-1 binner near 336 hits and its layer-2 hits last in each round of the interleave, so that the search reaches the forced stop with tokens queued in the seed builder | sector 3 exact or a cut as above, others exact, no assertion |
| `skewed_links` | link 5 started 32, 180 and 260 cycles after link 0 | every record exact, late hits dropped and flagged empty records as the model has them |
| `late_section` | link 5 150 cycles behind the others, so the last block of its layer-1/3 section reaches the pins at cycle 518 | its hits dropped and counted late as the model has them, every record exact |
| `tail_burst` | frames at cycle 32 with 177 layer-1/3 hits, the last 40 of each in one binner's window (sector 1 layer 1, sector 2 layer 3) | every record exact, no hit at the pins by cycle 512 dropped |
| `band_ends` | tracks at both ends of the bands of the 362 and 384 mm modules | every record exact |
| `bad_header` | one frame with a header that does not parse on links 0, 2, 4 and 1 (sync word `0xB0C1A5E4`, another link's number, `n13 + n2` of 270, first symbol `0xB0D`) | flagged empty records (empty, link lost) for that event's sectors of the link, the link up and the next records exact |
| `crc_error` | one CRC bit flipped on link 0 | later events exact |
| `link_loss_and_return` | link 3 stopped for 23 us | flagged empty records (empty, link lost) for the sectors of the link map, exact within 100 us of the return |
| `frame_at_link_return` | link 0 stopped, its next frame 20 ns after the clock returns | as above |
| `ref_loss_in_phase` | reference stopped for 20 us | records resume within 100 us at the same latency |
| `ref_loss_half_period` | as above, the reference returning 12.5 ns late | as above, which a core divider starting on either 240 MHz edge would break |
| `ref_loss_spy_record_open` | reference stopped for 5 us, 5 us into the slot of spied event 1008, while its spy record is open and the SDRAM controller is in its power-up wait | as above, exact within 100 us of the return |
| `ref_stop_lane_jitter` | reference stopped for 24.5 us, every data edge moved over 300 ps peak to peak, equal pair delays | as above, exact within 100 us of the lock |
| `link_stop_lane_jitter` | link 0 stopped 20 cycles after the idles behind its frame for 18.45 us, jitter as above | flagged empty records for its sectors, exact within 100 us of the return |
| `ref_stop_full_occupancy` | `directed_full`, reference stopped for 20 us, 5 us into a slot, jitter as above | as `ref_stop_lane_jitter` |
| `link_stop_full_occupancy` | `directed_full`, link 2 stopped for 21.45 us, jitter as above | as `link_stop_lane_jitter` |
| `ref_stop_eye_centre` | `directed_mimic`: full occupancy, every frame opening with 35 to 63 layer-3 hit words that alternate on one edge of every pair as idle does; reference stopped for 20 us, 5 us into a slot, jitter as above | as `ref_stop_lane_jitter`, and every lane's DELAYF tap under four taps from its eye's centre at the first slot and after the relock |
| `link_stop_eye_centre` | `directed_mimic`, link 2 stopped for 21.45 us, jitter as above | as `link_stop_lane_jitter`, with the eye check as above |
| `link_restop_eye_centre` | as `link_stop_eye_centre`, and the link stopped again for 1 us 22 us after its return, inside the delay sweep of its retraining | a sweep check at the second stop, flagged empty records for its slots, exact within 100 us of the second return, the eye check as above |
| `link_restop_in_window` | `directed_full`, link 2 stopped for 21.45 us and again for 0.5 us 19.5 us after its return, in the slot cycles of the training windows, jitter as above | as `link_restop_eye_centre` |
| `mark_shift` | marks moved by 10 reference cycles for good | flagged empty records (empty, missing mark), then exact on the new marks within 100 us |
| `system_reset_alone` | oscillator stopped for 10 us | every record exact |
| `rgmii_rx_reset_alone` | RGMII receive clock stopped for 10 us | every record exact |

A disturbance window runs from one slot before the disturbance to 100 us after it ends. Inside it a record may be missing, flagged and empty, or exact except for the resynchronisation flag. Outside it every record must be exact. The summary gives the first slot from which every sector is exact again.

An `eye_check` line of a schedule (`schedule.py --eye-check trained|recovered`, at the first slot or a slot before the end) compares every lane's trained DELAYF tap with the centre of its eye, worked out from the bit time, the pair delay, the jitter and the 25 ps tap of the model, and prints the table of all 18 lanes. A lane fails at four taps or more from the centre, unless a faultless training could land that far on that lane, which needs more than about 300 ps of jitter. A check that cannot run fails. Only the RTL builds of the testbench define `LANE_TAPS`, which the check needs. A `sweep_check` line (`--second-stop` and `--second-after` of `link_stop`) reads the stopped link's taps at its second stop, and fails unless the three lanes share one tap of at least one step, each was loaded to tap 0 after the first stop began and none has been shortened since, so a case whose second stop misses the sweep fails. `make tb-ci TB_ONLY=<name>` runs one CI case with its required log lines.

The case `host_access_after_system_reset` needs the host behind its PHY, so it runs with the host cases (`make tb-host-cases`) on the board around the top. `tb-ci` lists it as `ELSEWHERE` and counts it apart from the passed and failed cases, ending in `1 in make tb-host-cases`.

`make tb-selftest` runs the same testbench on a replay stand-in (`tb/top/echo_board.sv`) that sends the expected records itself and counts the frames it receives. A run that must fail counts only when its log holds the error that it plants, and a run that must pass only when its log shows the check that it exercises.

| Run | Stand-in | Expected |
|---|---|---|
| `echo_clean`, `echo_crc_error` | sends the case's records | pass, every frame received good (one bad CRC on link 0 in the second) |
| `echo_flip`, `echo_late`, `echo_drop`, `echo_swap` | one bit flipped, records one core cycle late from the third event, one record dropped, two records swapped | fail |
| `echo_seed_late` | records with seeds one core cycle later than those without, from the third event | fail on the first seed symbol |
| `echo_seed_at_bar`, `echo_seed_over_bar` | records at 951 and 952 cycles, so the first seed symbol leaves at 7,999.0 and 8,007.3 ns | pass, then fail on the 8 us bar while the record start is still under it |
| `echo_cut` | one record cut after its first layer-2 hit, flagged and counted | pass as a cut |
| `echo_cut_nonprefix`, `echo_cut_counters` | the same record with its second seed in place of the first, and with counters that leave three hits finished | fail as no cut |

#### Full-length run

`make full-run` runs the top level in Verilator for 10,000 full-occupancy events (ten tracks and 102 random hits per layer per sector) at 125 kHz, with frame starts drawn over the start window and every record compared with the model, as in the CI cases. It is not part of CI. `tb/top/full_run.py` generates the events with the model in chunks of 50 while the simulation runs, three chunks ahead of it, and deletes a chunk once the simulation has read the one two after it, so memory and disk stay bounded. The testbench waits for a chunk that is not ready and drops the text of every frame and record once used.

The run prints the wall time at which each chunk is read and writes `result.json` below `build/tb/full/`, with the time per event, the model's count of flagged and truncated records and the testbench's summary (records exact, cut, flagged and truncated, both latencies). `FULL_RUN_EVENTS` shortens it. `make full-run-standin` runs the same on the stand-in, which times the testbench and the generator without the design. `python3 tb/top/full_run.py --extract INDEX COUNT --build <folder>` writes events of the run as a short case, which `make tb-top CASE=<folder>` runs.

### Clock and flywheel testbenches

`make tb-clocks` runs two unit testbenches of `tb/clocks/` in Icarus Verilog, which take about 4 s together:

* `tb_clocks` checks the clock unit with the primitive models. The core clock must run at 120 MHz with an edge on every reference edge, after the first lock and after a relock. A link loss must reset only its own domain, an oscillator stop only the system domain, and a reference stop the core domain at once, which must come back within 100 us.
* `tb_flywheel` checks the slot starts, the missing-mark flags, out-of-slot marks, slot losses and the event number of the mark flywheel over three locks. The number comes from a header in the candidate slot in the first two and from the first header of the first slot in the third.

Each testbench also runs once with a planted fault (link 0 never returns, or one mark one cycle late) and must fail it.
