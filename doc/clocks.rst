Clocks, crossings and resets
============================

The board has two clock sources. The 40 MHz timing reference drives the core PLL, which gives the 240 MHz output edge clock and, through CLKDIVF, the 120 MHz core clock. The local 25 MHz oscillator drives the system PLL, which gives the 125 MHz clocks of the register bus, the SDRAM and the MAC. Each input link brings its own forwarded 240 MHz clock. Pins, banks and the placement of the PLLs and edge clocks are in the pin and bank plan.

Clocks
------

=====================  ============================================  =====  ========================================
Clock                  Source                                        MHz    Use
=====================  ============================================  =====  ========================================
``ref_clk``            timing reference pin                          40     core PLL reference, launches the mark
``clk_edge``           core PLL CLKOP through ECLKSYNCB              240    ODDRX2F edge clock of the output links
``clk_core``           CLKDIVF /2 of ``clk_edge``                    120    datapath, output link SCLK, PLL feedback
``link_in_clk[5:0]``   forwarded clock pins                          240    IDDRX1F capture, symbol FIFO write
``clk_sys``            system PLL from the 25 MHz oscillator         125    register bus, SDRAM controller, MAC transmit
``clk_sdram``          system PLL, 108 degrees                       125    SDRAM clock pin only
``clk_tx90``           system PLL, 90 degrees                        125    RGMII transmit clock pin only
``rgmii_rxc``          RGMII receive clock pin                       125    MAC receive
=====================  ============================================  =====  ========================================

The core PLL takes its feedback from ``clk_core`` (the CLKDIVF output) and not from CLKOP. With CLKOP feedback the divider could start on either of two 240 MHz edges after a lock, and the record start would move by 4.17 ns between locks. With the divided clock in the loop, the PLL aligns ``clk_core`` itself to the reference, so only one phase exists and the mark is sampled in the same core cycle after every lock.

``clk_sdram`` and ``clk_tx90`` drive only their pins, each through an ODDRX1F. Data to the SDRAM and the PHY is launched by ``clk_sys``, and SDRAM read data is captured by it, so neither is a crossing. The system PLL runs its VCO at 625 MHz, where a coarse phase step is 72 degrees of the 125 MHz outputs and a fine step 9 degrees. ``clk_sdram`` takes ``CLKOS_CPHASE`` 3 and ``CLKOS_FPHASE`` 4 against ``CLKOP_CPHASE`` 2, so it leaves 108 degrees (2.4 ns) after ``clk_sys``, and ``clk_tx90`` takes 3 and 2 for its 90 degrees. The pin and bank plan derives the SDRAM phase from the interface budget. The 240 MHz edge clock and the core clock meet only inside the ODDRX2F gearboxes, which take both from the same PLL and CLKDIVF.

Crossings
---------

Every crossing is one of three kinds: a gray-pointer FIFO, a request and acknowledge handshake whose data is held until the other side has seen it, or a two-flop synchronizer on a signal that is quasi-static or on a toggle that is held for many cycles. A FIFO is reset on both sides whenever either side is reset. The bound column gives the largest routed delay that the crossing tolerates, which the release checks in the routed design.

====================================  ============================  ==============  ========================================
Crossing                              From, to                      Kind            Bound
====================================  ============================  ==============  ========================================
Link symbols, 16 entries, per link    ``link_in_clk[n]``, core      gray FIFO       pointer bits 4.17 ns
Link FIFO reset request and ack       both                          two flops       four-phase, held until acknowledged
Link training requests, LOADN, taps   core, ``link_in_clk[n]``      two flops       toggles and levels, held per request
Link training results                 ``link_in_clk[n]``, core      handshake       result bits held until the next request
Register and table access request     ``clk_sys``, core             handshake       request and data 8.0 ns, data held
                                                                                    until the acknowledge is seen low
Access acknowledge and read data      core, ``clk_sys``             handshake       data 8.0 ns, held until the request
                                                                                    falls
Counter clear, link retrain           ``clk_sys``, core             two flops       one toggle per ``CONTROL`` write
Link up, slot lock, lost sectors,     core, ``clk_sys``             two flops       quasi-static
stores ready
MAC receive bytes, 16 entries         ``rgmii_rxc``, ``clk_sys``    gray FIFO       pointer bits 8.0 ns
``board_id``, ``phy_mdio``            pins, ``clk_sys``             two flops       static, MDIO held 256 ns
Spy FIFO, 512 x 144 in 4 EBRs         core, ``clk_sys``             gray FIFO       pointer bits 8.0 ns
Replay fill FIFO, 32 x 36 LUT RAM     ``clk_sys``, core             gray FIFO       pointer bits 8.0 ns
Spy and fill FIFO reset request, ack  both                          two flops       four-phase, held until acknowledged
Replay enable                         ``clk_sys``, core             two flops       quasi-static, taken at slot starts
Replay injected and dropped           core, ``clk_sys``             two flops       toggles held for a slot or more
Replay slot flag                      core, ``clk_sys``             two flops       quasi-static, status only
PLL locks, clock present, core up     any, ``clk_sys`` or core      two flops       quasi-static, held 3 cycles or more
Clock monitor toggles                 watched clock, ``clk_sys``    two flops       each level held 8 watched cycles
Reset release, each domain            asynchronous, own clock       two flops       release only, assertion asynchronous
Timing mark                           ``ref_clk``, core             synchronous     setup and hold at the I/O register
====================================  ============================  ==============  ========================================

A FIFO's data word is read only after its write pointer has crossed, so only the pointer bits are bounded. The pointer bound is one period of the faster clock of the pair, so that at most one pointer bit can be in flight at a sampling edge. The mark is the only synchronous input. It is launched by the reference, passes a fixed input delay and is captured in the I/O register of its pin by ``clk_core``, which the PLL locks to the reference, and then registered once more in the fabric. Its setup and hold budget, with the figures assumed for the timing system marked as such, is part of the pin and bank plan.

The link symbol FIFO is elastic. The link clocks may differ from the core clock by a few hundred ppm, and the FIFO drops idle symbols when it runs full, never frame symbols. Hit words and CRCs can hold the idle value, so an idle symbol is dropped only while the parser waits between frames and the last 32 symbols written were idle, which covers the parser's lag of at most 22 symbols. A gap of 16 idle symbols therefore drops nothing, and the four entries between the high-water mark and a full FIFO carry a link 300 ppm fast through about 18 frames of 720 symbols with minimum gaps. The slot timing leaves at least 208 idle symbols between the frames of two slots (960 cycles less a 720-symbol frame and the 32-cycle start window).

The switch between live and replay crosses as the replay enable. The replay engine's core side passes it to the flywheel, which takes it as the replay flag of each slot at the slot start, so the mode never changes inside a slot. In the first slot of either mode the core side raises its empty-slot and replay-slot flags, one cycle after the slot start, and every sector sends a flagged empty record. The parsers' entries are taken and dropped in every slot that is not live, the leaving slot included, and a replayed event goes only into a slot after the entering one. No slot therefore mixes live and replayed entries. The record builders read the empty flag at cycle 934.

Resets
------

Each clock is its own reset domain. A reset is asserted asynchronously and released synchronously on its own clock. No port accepts a transfer while the logic behind it is in reset, and a transfer in the first cycle after a reset ends is accepted and handled normally.

=============  ===================================  ====================================================================
Domain         Reset by                             What the reset does
=============  ===================================  ====================================================================
Core           core PLL unlocked, host command      Flywheel to search, event number unknown, counters cleared,
                                                    binner FIFOs emptied, every store page cleared (512 cycles,
                                                    ``ready`` low), seed unit row lists swept (240 cycles), link
                                                    frame parsers and layer-2 merges cleared, link training restarted.
                                                    Module tables, windows, margins, road enables and the
                                                    link-to-sector map are kept as last written. Output links send
                                                    idle symbols. Core register accesses return ``CORE_RESET`` at
                                                    once. Link, spy and replay fill FIFOs are reset on both sides, the
                                                    spy writer closes its open record as truncated, and the replay
                                                    injector returns to live. The buffered replay event is dropped
                                                    and filled again once the core is back.
Link ``n``     its clock absent, retraining         Capture logic and delay training restart, the link symbol FIFO is
                                                    reset on both sides, and the link is down until it is aligned again.
                                                    The FIFO's reset request holds the link's training at its start,
                                                    from any state, and the sweep begins again at step 0 once the reset
                                                    has ended, every delay having been loaded to tap 0. The training
                                                    request and step toggles keep their values through the reset on
                                                    both sides, so nothing asked for before it is measured.
System         system PLL unlocked, power-up        Register bus, host request engine, MAC transmit, SDRAM controller
                                                    (with its 200 us power-up sequence), spy ring and replay state.
                                                    The boot number changes, the ring is emptied, and the receive, spy
                                                    and fill FIFOs are reset on both sides. Replay stops, and the
                                                    board returns to live with one empty slot. The core keeps running,
                                                    and the counter clear and link retrain toggles of the register
                                                    bus keep their values, so no earlier request reaches it again.
MAC receive    ``rgmii_rxc`` absent                 Receive FIFO reset on both sides, the frame in flight is dropped.
=============  ===================================  ====================================================================

The system domain never depends on the reference or on any link, so register access and spy readout stay up through the loss of either. Supervision resets the core after every loss of the reference, with no limit on the count. The core leaves reset after its settle time whatever the SDRAM controller is doing. The spy ring writer closes the record that the reset cut without the core clock, and takes no new spy entry before that close.

The tables are loaded with the generated defaults at configuration and keep the host's contents through every core reset. After a loss of the reference the board therefore resumes seeding on the tables that the host last wrote, with no reload. In the RTL the table registers take the defaults as initial values and are left out of the core reset.

Loss and recovery
-----------------

The datapath must resume within 100 us of a link's return or of the core PLL relocking, with no host action.

A link goes down after 1 us (120 core cycles) without a symbol that fits its parser, when its alignment is lost, after three frames in a row with a format error, or when its clock stops. Every sector that the link feeds in the link-to-sector map then sends a flagged empty record for each slot in which the link does not deliver its frame, and the other sectors run on. When the clock and data return, the link retrains on the idle pattern, comes up after 16 idle symbols and rejoins at the next frame whose event number matches its slot.

When the reference is lost, the core PLL unlocks and the core domain is held in reset. The output links send idle symbols, so no record is sent for slots that the board could not time. When the PLL relocks, the core reset is released, the stores are cleared, the flywheel acquires the mark and the links train again in the idle time of its slots. The event number comes from the first frame header after that, so the first record needs a link that is up.

=================================================  ===========  ===============================================
Step after the relock                              Budget       Note
=================================================  ===========  ===============================================
Core reset release after lock                      8.2 us       1,024 ``clk_sys`` cycles of steady lock
Store clear                                        4.3 us       512 cycles, during the acquisition
Flywheel acquisition, two marks 960 cycles apart   8 to 16 us   one or two slot periods
Link training                                      32 to 48 us  windows in five slots, the alignment in the
                                                                sixth
First slot with a frame header                     8 us         one slot period
First record after that slot's mark                7.80 us      ``L``
Total                                              64 to 88 us  against 100 us
=================================================  ===========  ===============================================

Training windows must hold no frame symbol, so once the flywheel is locked the links train only between slot cycles 720 and 932, after every frame and before the next (the link unit note gives the rule). About seven windows fit into that time, so the 33 windows of a sweep fall into five slots whatever the occupancy, and the centring and the alignment into the sixth, 32 to 48 us from the first window to the alignment depending on where in a slot the training starts. Before the lock a window counts only after a frame's length without a frame sign, so links that carry no frames or only short ones train during the acquisition, and at full occupancy the training waits for the lock. Jitter on the data does not lengthen the training.

A returning link finds the flywheel locked and needs the training and one slot period, 40 to 56 us.

The top-level testbench measures both (``make tb-ci`` at commit 34d9b3a). Each figure is the time from the reference's or the link's return to the slot from which every sector is exact, for a link stopped twice from its second return.

=============================================================  ==========================
Case                                                           Exact again after
=============================================================  ==========================
Reference stopped for 20 us, light events, either phase        74.0 us
Reference stopped with a spy record open                       70.0 us
Reference stopped, 300 ps of jitter, equal pair delays         69.5 us
Reference stopped, jitter, full occupancy                      79.0 us
Link 3 stopped for 23 us, light events                         50.7 us
Link 0 stopped, its next frame 20 ns after its return          39.8 us
Link 0 stopped, 300 ps of jitter, equal pair delays            44.0 us
Link 2 stopped, jitter, full occupancy                         52.6 us
Link 2 stopped again for 1 us inside its sweep, as above       45.3 us
Link 2 stopped again for 0.5 us in a training window           48.6 us
=============================================================  ==========================

The core PLL locks about 2 to 4 us after the reference returns (``LED 0``).
