Pins, clocks, resets and floorplan
==================================

The image is built for the LFE5U-85F, speed grade 8, in the CABGA554 package. Every input link lands on the left side (banks 6 and 7), every output link on the right side (banks 2 and 3), and the system-side interfaces on the top (banks 0 and 1) and bottom (bank 4). Bank 8 holds the configuration flash and carries no user signal. The pin plan below is frozen. Any change goes through ``tools/check_pins.py``, which checks the LPF against the device pin database and the ports of the top.

Banks
-----

=====  ======  =====  ==============================================================  ===========
Bank   Side    VCCIO  Contents                                                        Pins used
=====  ======  =====  ==============================================================  ===========
0      top     3.3 V  25 MHz oscillator, SDRAM DQ[15:0], DQM[1:0], A[11:0]            31 of 32
1      top     3.3 V  RGMII, SDRAM DQ[31:16], DQM[3:2], A[12], BA, commands, clock    39 of 40
2      right   2.5 V  output links of sectors 0 and 1                                 16 of 32
3      right   2.5 V  output links of sectors 2 and 3, timing reference, timing mark  18 of 48
4      bottom  3.3 V  MDC, MDIO, PHY reset, LEDs, board ID                            11 of 14
6      left    2.5 V  input links 3 to 5                                              24 of 48
7      left    2.5 V  input links 0 to 2                                              24 of 32
8      bottom  3.3 V  configuration                                                   0 of 13
=====  ======  =====  ==============================================================  ===========

That is 163 of the 259 I/O. An LVDS pair takes both pins of its pair, and the LPF names only the true pin (A or C). The spare pins of banks 0 and 1 are A3, the complement of the oscillator input, kept free so that no output toggles next to it, and A25.

Input links
-----------

Each input link has three data pairs and a forwarded 240 MHz clock, all LVDS with the on-chip 100 ohm termination. The forwarded clocks use the four PCLK pairs and two of the GR_PCLK pairs of the left side, so each one reaches a primary clock without fabric routing. Port bit ``3*n + i`` of ``link_in_data`` is pair ``i`` of link ``n``.

====  ==================  ====================  ================
Link  Clock pin           Data pins, pair 0-2   Bank
====  ==================  ====================  ================
0     K5 (GR_PCLK7_1)     M6, J6, H4            7
1     K4 (PCLKT7_1)       F5, F2, E4            7
2     N6 (PCLKT7_0)       D2, E3, D4            7
3     H3 (PCLKT6_1)       K3, L2, K1            6
4     H2 (PCLKT6_0)       N3, P4, P6            6
5     K2 (GR_PCLK6_0)     R4, R6, V4            6
====  ==================  ====================  ================

Input link timing
~~~~~~~~~~~~~~~~~

Each forwarded clock reaches the IDDRX1F cells of its three data pairs over a primary clock, with no PLL, and every data pair passes a DELAYF of 128 taps on its way to its IDDRX1F. Training (``link_train``) steps each lane through the 128 taps four at a time, takes the longest run of clean steps with one signature as the eye, and sets the delay to its centre step. A lane whose longest run is below five steps (``MIN_EYE``, 16 taps from the first clean step to the last) sends the whole link back to the start of the sweep. The windows lie in the idle time at the end of each slot, or before the flywheel's lock after a frame's length without a frame sign, so no frame symbol reaches them and the eye is that of the idle pattern whatever the frames carry. The steps are four taps, because about seven windows fit into one slot's idle time, and a sweep of single taps would take about 20 slots. The receiver therefore takes any static phase between a forwarded clock and its data, and the upstream must meet the eye, the skew between the pairs and the frequency offset below. nextpnr does not time the pins, so this budget is the only check of the link inputs.

We found no tap step for the ECP5 delay cell in a document, so we take the range that the mark capture assumes, 18 to 32 ps. The eyes of a lane repeat every bit time ``B`` along the sweep. An eye of 20 taps always holds five steps. When an eye of ``E`` taps is cut by both ends of the sweep (taps 0 to 124), its two parts add up to ``124 - B + E`` taps, and the longer one always holds five steps only when it is 20 taps or more, that is when ``E >= B - 84``. At 18 ps this rule, and not the five-step limit, sets the smallest eye that training always accepts:

============  =====================  ==========  ===========================
Tap step      Bit time in taps       Sweep       Smallest eye accepted
============  =====================  ==========  ===========================
18 ps (A)     116                    2.23 ns     32 taps, 576 ps
25 ps (A)     83                     3.10 ns     20 taps, 500 ps
32 ps (A)     65                     3.97 ns     20 taps, 640 ps
============  =====================  ==========  ===========================

The budget of one bit at the IDDRX1F is as follows. Figures marked (A) are assumed, because the upstream transmitter and the cable are not chosen and we found no ECP5 figure for the receive path of a forwarded clock on a primary clock. For the same reason we assume (A) that IDDRX1F is rated for a 240 MHz SCLK.

=============================================================  =========  ==============================================
Item                                                           ps         Source
=============================================================  =========  ==============================================
Bit time at 480 Mb/s                                           2,083
Data edges around each clock edge at the upstream's pins       -320       160 each way, as our own output links (A)
Data jitter against the forwarded clock at our pins, p-p       -300       upstream and cable, with the cable's ISI (A)
Duty-cycle distortion of the forwarded clock at the IDDRX1F    -100       (A)
Sampling window of the input buffer, DELAYF and IDDRX1F        -300       setup plus hold (A)
Eye seen by training                                           1,063      accepted from 576 to 640 ps
Centring error, under four taps at 32 ps                       -128       a step of four taps
Margin on each side after training                             403
Drift of the clock path against the data path after training   -300       temperature and voltage, each way (A)
Margin on each side in operation                               103
=============================================================  =========  ==============================================

The drift line matters because a link that stays up is never trained again. Its clock runs through the pin buffer and the primary clock tree, several nanoseconds that the DELAYF setting does not follow, and a drift beyond the margin shows as CRC and format errors until the link is retrained.

* Skew between the pairs of a link. The bit alignment lets lanes 1 and 2 take their nibble from two bits before to one bit after that of lane 0. Each lane centres its own eye, and two lanes without skew can settle one bit time apart, so the alignment holds a skew of less than one bit time (2.08 ns) between the pairs at the pins. We allow 0.5 ns (A) for the upstream, the cable and the board together. The link unit testbench runs skews of up to 0.9 ns.
* Clock to data. Any static skew between a forwarded clock and its pairs is trained out, because the sweep (2.23 ns at least) is longer than a bit time.
* Frequency offset. The symbol FIFO of "Clocks, crossings and resets" carries a link clock 300 ppm fast against ``clk_core`` through about 18 frames with the minimum gaps, and drops the extra idle symbols in the wider gaps between slots. A slow link only leaves empty core cycles, which the parser skips. We require the upstream to stay within 300 ppm of 240 MHz either way.

Output links
------------

An LVDS output must sit on an A/B pair of banks 2 or 3, which is the only place with true LVDS drivers. The four links use 16 of the 20 such pairs. Port bit ``3*s + i`` of ``link_out_data`` is pair ``i`` of sector ``s``.

======  ==========  ====================  ====
Sector  Clock pin   Data pins, pair 0-2   Bank
======  ==========  ====================  ====
0       F25         C25, D23, D25         2
1       K23         F22, J21, K22         2
2       N26         H24, K25, L25         3
3       W23         P23, R23, V23         3
======  ==========  ====================  ====

The complement of N26 is N25, which is also the VREF pin of bank 3. Bank 3 has no referenced input standard, so the pin is free for the pair.

Output link timing
~~~~~~~~~~~~~~~~~~

The three data pairs and the forwarded clock of a link leave through four ODDRX2F cells in the I/O logic of their pins, in one bank, all on ``clk_edge`` with ``clk_core`` as SCLK. The clock is the pattern ``1010``, so its edges leave with the data edges, and placement does not change the relation between them. The receiver must sample each bit about a quarter clock period (1.04 ns) after every edge of the forwarded clock, rising and falling, with a delay of its own on the clock or the data, or by training as our input links do.

=============================================================  ==============  ==============================================
Item                                                           ps              Source
=============================================================  ==============  ==============================================
Bit time at 480 Mb/s                                           2,083
Data edge against the clock edge at our pins, each way         160             tDIB and tDIA of a GDDRX2 aligned transmitter
                                                                               at 400 MHz, taken unchanged at 240 MHz (A)
Data valid at our pins, after each clock edge                  160 to 1,923
Board and cable skew between the clock pair and a data pair    100 each way    (A)
Data valid at the receiver's pins, after each clock edge       260 to 1,823    1,563 ps wide, centred at 1,042 ps
=============================================================  ==============  ==============================================

The 160 ps is the transmit aligned example of the "ECP5 and ECP5-5G High-Speed I/O Interface" technical note, section "DDR Clock to Out Constraints for Transmit Interfaces", which refers to the family data sheet for the current figures. It bounds the skew between the four outputs of a link as seen against the clock, and it has to be confirmed for grade 8 at 240 MHz. The receiver's setup and hold, the spread of its own clock delay and its own jitter must fit within 260 to 1,823 ps after each clock edge. Jitter of the core PLL moves the clock and the data together. The links run at six times the reference, so their frequency offset is that of the reference.

Timing and system pins
----------------------

==================  ====================================  ==========================================================
Port                Pins                                  Standard
==================  ====================================  ==========================================================
``ref_clk``         W25 (LRC_GPLL0T_IN, bank 3)           LVCMOS25, no pull
``timing_mark``     U26 (bank 3)                          LVCMOS25, pull-down so that a missing cable gives no mark
``osc_clk``         A2 (ULC_GPLL1T_IN, bank 0)            LVCMOS33, no pull
``rgmii_rxc``       D13 (PCLKT1_0, bank 1)                LVCMOS33
``rgmii_rx_ctl``    E13                                   LVCMOS33
``rgmii_rxd[3:0]``  E14, D14, C13, C14                    LVCMOS33
``rgmii_txc``       B13                                   LVCMOS33, 8 mA, fast
``rgmii_tx_ctl``    B14                                   LVCMOS33, 8 mA, fast
``rgmii_txd[3:0]``  A14, A15, D16, E16                    LVCMOS33, 8 mA, fast
``sdram_*``         banks 0 and 1, listed in the LPF      LVCMOS33, 8 mA, fast (clock 12 mA), DQ with pull-down
``phy_mdc``         AA22                                  LVCMOS33, 4 mA, slow
``phy_mdio``        AA23                                  LVCMOS33, 4 mA, slow, pull-up
``phy_reset_n``     AB24                                  LVCMOS33, 4 mA, slow
``led[3:0]``        AA24, AB25, AA25, AE25                LVCMOS33, 8 mA, slow
``board_id[3:0]``   AD25, AF25, AE26, AD26                LVCMOS33, pull-up
==================  ====================================  ==========================================================

The oscillator pin is in bank 0, which runs at 3.3 V, so the oscillator is a 3.3 V part. The SDRAM pins are listed one by one in the LPF, grouped so that each byte lane and its DQM share a bank.

RGMII and PHY management
------------------------

The PHY is a gigabit RGMII part in bank 1, with its management pins in bank 4. Every RGMII data and control pin is registered in the I/O logic of its pin, so the timing at the pins does not depend on placement.

* Receive. ``rgmii_rxc`` enters on the clock pin D13 (PCLKT1_0) and clocks the five IDDRX1F cells of ``rgmii_rx_ctl`` and ``rgmii_rxd`` directly from the primary clock network. The PHY adds its internal receive clock delay of 2 ns, so data are centred on both clock edges at our pins. Each data input goes through a DELAYG in ``SCLK_CENTERED`` mode, which removes the insertion delay of the primary clock from the data path. The rising edge carries bits 3:0 and RX_DV, the falling edge bits 7:4 and RX_DV xor RX_ER.
* Transmit. The four ``rgmii_txd`` and ``rgmii_tx_ctl`` leave through ODDRX1F cells clocked by ``clk_sys``. ``rgmii_txc`` leaves through an identical ODDRX1F clocked by ``clk_tx90`` with a fixed 1 and 0, so its edges reach the pin a quarter period (2 ns) after the data edges. The PHY must therefore add no transmit delay of its own.
* Management. ``phy_mdc`` runs at 1.95 MHz (``clk_sys`` divided by 64) and ``phy_mdio`` is driven both ways from the fabric. ``phy_reset_n`` is held low for 10 ms after every system-domain reset and while ``PHY_CONTROL`` bit 0 is set.

The PHY's internal receive delay and the absence of its transmit delay must be set by its strap pins, because the host port cannot reach the PHY before the link is up.

Timing budget
~~~~~~~~~~~~~

The budget below covers one bit time of 4 ns at 125 MHz DDR. Figures marked (A) are assumed, either because the PHY part is not chosen yet or because nextpnr does not time I/O paths, and must be checked against the data sheets before the board is built.

===============================================  ==============  ==============  ==========================================
Receive, PHY to FPGA                             Setup (ns)      Hold (ns)       Source
===============================================  ==============  ==============  ==========================================
Data valid around each RXC edge at the PHY pins  1.2             1.2             RGMII 2.0 with internal delay (A)
Trace skew between RXC and RXD                   -0.1            -0.1            board routing, matched to 5 mm (A)
IDDRX1F with DELAYG SCLK_CENTERED, required      -0.5            -0.5            ECP5 generic DDR input, centred (A)
Margin                                           0.6             0.6
===============================================  ==============  ==============  ==========================================

===============================================  ==============  ==============  ==========================================
Transmit, FPGA to PHY                            Setup (ns)      Hold (ns)       Source
===============================================  ==============  ==============  ==========================================
TXC edge after the data edge, CLKOS2 at 90°      2.0             2.0             system PLL, quarter period
Skew of ``clk_sys`` and ``clk_tx90`` at the I/O  -0.3            -0.3            two primary clocks of one PLL (A)
Output skew between the five ODDRX1F pins        -0.2            -0.2            same bank, same drive and slew (A)
PLL static phase error between the outputs       -0.1            -0.1            (A)
Trace skew between TXC and TXD                   -0.1            -0.1            board routing, matched to 5 mm (A)
PHY input, required without its own delay        -1.0            -0.8            typical RGMII PHY (A)
Margin                                           0.3             0.5
===============================================  ==============  ==============  ==========================================

MDIO has more than 200 ns on every side. MDIO data change at the falling MDC edge, 256 ns before the rising edge that the PHY samples, and the PHY drives read data at most 300 ns after a rising edge (clause 22), which leaves 212 ns before the next rising edge, where the board samples through a two-flop synchronizer.

Clocks
------

The clock table of "Clocks, crossings and resets" names every clock. Here we give how each one is built.

==========  ================  ===================================================================
PLL         Site              Settings
==========  ================  ===================================================================
core        EHXPLL_LR         CLKI 40 MHz from W25, CLKI_DIV 1, CLKFB_DIV 3, VCO 480 MHz,
                              CLKOP_DIV 2 (240 MHz), FEEDBK_PATH USERCLOCK with CLKFB = ``clk_core``
system      EHXPLL_UL         CLKI 25 MHz from A2, CLKI_DIV 1, CLKFB_DIV 5, VCO 625 MHz, CLKOP,
                              CLKOS and CLKOS2 divided by 5 (125 MHz), CLKOS at 108 and CLKOS2 at
                              90 degrees, CLKOP feedback
==========  ================  ===================================================================

The core PLL output goes through ECLKBRIDGECS to one ECLKSYNCB, whose output ``clk_edge`` is the edge clock of both bank 2 and bank 3. CLKDIVF divides it by two into ``clk_core`` on a primary clock. The PLL is fed back from ``clk_core``, so it aligns the rising edges of ``clk_core`` with those of the reference, and there is only one core phase after any lock. For the same reason ECLKSYNCB is never stopped and CLKDIVF is never reset: either would open the loop. nextpnr cannot derive the output frequencies of a PLL with user feedback, so the LPF gives ``clk_core`` (120 MHz) and ``clk_edge`` (240 MHz) as net frequencies.

The phases of the system PLL follow the convention of ``ecppll`` (CLKOP_CPHASE 2, CLKOS 3 and 4, CLKOS2 3 and 2, in VCO periods and eighths). The SDRAM clock phase of 108 degrees comes from the SDRAM budget below. ``clk_sdram`` and ``clk_tx90`` reach their pins through an ODDRX1F each, in the SDRAM pads and the RGMII cells.

Mark capture
------------

The mark is the one synchronous input. It passes a fixed input delay (``DELAYG``) and is captured in the IOLOGIC input register of U26 (IFS1P3DX) by ``clk_core``, then registered once more in the fabric, because the route from that register into the fabric alone took 3.6 ns in a routed stand-in image. A slot starts (``event_ctrl.start``) in the core cycle that begins at the third core edge after the reference edge that launched the mark, and the latency of every record is counted from there.

The capture is timed against the reference at the pins. The figures of the timing system and of the delay element are not known yet, and the budget below marks every assumed figure as such.

========================================================  ================  =======
Figure                                                    Value             Source
========================================================  ================  =======
Mark valid at the pin after the launching reference edge  1.0 to 5.0 ns     assumed
Core clock at the U26 register against the reference pin  -1.5 to +1.5 ns   assumed
Setup and hold of the input register                      0.3 ns each       assumed
Delay of one ``DEL_VALUE`` step                           18 to 32 ps       assumed
Delay of ``DELAYG`` at ``DEL_VALUE`` 0                    0 ns              assumed
``DEL_VALUE``, ``DEL_MODE``                               46, USER_DEFINED  chosen
Core clock period                                         8.33 ns
========================================================  ================  =======

The core clock figure covers the static phase error of the core PLL and the difference between the clock-tree branch that feeds CLKFB and the branch that reaches the U26 register.

Seen from the register's clock, the mark changes between -0.5 ns and 6.5 ns after the launching edge, and between ``d - 0.5`` and ``d + 6.5`` behind an input delay ``d``. The core edge that coincides with the launching edge must not see the new mark, so the hold slack is ``d - 0.5 - 0.3``. The core edge 8.33 ns later must capture it, so the setup slack is ``8.33 - 0.3 - 6.5 - d``. Both are positive for ``d`` from 0.80 to 1.53 ns, and the centre of that range is 1.17 ns.

================================  ===========  ============  ===========
Input delay                       ``d``        Setup slack   Hold slack
================================  ===========  ============  ===========
None                              0            1.53 ns       -0.80 ns
46 steps of 18 ps                 0.83 ns      0.70 ns       0.03 ns
46 steps of 25 ps                 1.15 ns      0.38 ns       0.35 ns
46 steps of 32 ps                 1.47 ns      0.06 ns       0.67 ns
================================  ===========  ============  ===========

Without the delay the hold is missed by 0.8 ns, and a core edge that sometimes catches the mark early moves the slot by one core cycle. With ``DEL_VALUE = 46`` both slacks stay positive for any step from 18 to 32 ps. Only 45 to 47 steps do that, so the step size must be confirmed from the device data sheet before the value is frozen. The delay leaves the capturing edge where it was, so the slot start and the latency do not change.

``DELAYG`` is placed between the pin and the D input of the IFS1P3DX, with ``DEL_MODE = "USER_DEFINED"`` and ``DEL_VALUE = 46``. ``DELAYF`` would do the same with its ``LOADN`` held high and ``MOVE`` low, but the mark needs no run-time adjustment. The preset modes, such as ``SCLK_ZEROHOLD``, cancel the clock-tree insertion delay of a clock that arrives without compensation, whereas the core PLL already aligns ``clk_core`` to the reference, so they would delay the mark by the wrong amount. A stand-in design (``tests/cases/mark_delay``) shows that nextpnr packs the delay and the register into the one IOLOGIC of U26 and writes the 46 into its ``DELAY.DEL_VALUE`` bits, and ecppack accepts the result. nextpnr does not time the path from the pin to the register against the reference, so this budget is the only check of the capture.

Resets
------

Each clock is its own reset domain. A reset bridge (``reset_sync``) asserts its reset at once and releases it on the third edge of its own clock. The bridges take these sources:

===============  ======================================================  ======================================
Domain reset     Asserted by                                             Released
===============  ======================================================  ======================================
``rst_sys``      system PLL unlocked                                     3 ``clk_sys`` edges after lock
``rst_core``     core PLL unlocked, or the system-side release flag low  3 ``clk_core`` edges after the release
``rst_link[n]``  link clock ``n`` not present                            3 link clock edges after it returns
``rst_rx``       ``rgmii_rxc`` not present                               3 ``rgmii_rxc`` edges after it returns
===============  ======================================================  ======================================

The clock monitors, the core PLL supervision and the release flag run on ``clk_sys`` but are reset only once, at power-up. A later system reset therefore leaves the core and the links running, and a clock that was present stays present. The release flag rises after 1,024 ``clk_sys`` cycles (8.2 us) of steady core lock. It falls at once when the synchronized lock falls, when the core PLL is being restarted and on a host core reset request (not wired until the register bus exists). The core PLL is restarted with a 31-cycle pulse on its RST input when the reference comes back while the PLL is unlocked, and after 2,500,000 ``clk_sys`` cycles (20 ms) without lock while the reference is present. The restarts are counted for the status registers.

Supervision counts every clock against ``clk_sys``. A four-bit counter in the watched domain, which has a power-up value instead of a reset, gives a level that changes every eight watched cycles. The system domain counts those changes over 256 cycles (2.05 us). A clock is present when its count is within 1/16 of the nominal value plus 2 (10 for the reference, 30 for ``clk_core``, 61 for a link clock, 32 for ``rgmii_rxc``). A lost clock is therefore seen within two windows, 4.1 us, and a returning clock after one full window. The short window keeps the link resets from holding back link training after power-up. The reference monitor is clocked from the reference pin through fabric routing, because nextpnr finds no route from the REFCLK output of the PLL.

SDRAM
-----

The SDRAM sits in banks 0 and 1 at 3.3 V, each byte lane with its DQM in one bank, and every pin is LVCMOS33 with 8 mA and fast slew, the clock with 12 mA. DQ pins have a pull-down, so that a bus that nobody drives rests low. Every command, address, DQM and DQ output is launched by an OFS1P3DX in its IOLOGIC on ``clk_sys``, the output enable of each DQ pin by its own OFS1P3DX, and read data is captured by an IFS1P3DX on ``clk_sys``. The clock leaves through an ODDRX1F clocked by ``clk_sdram`` with D0 high and D1 low, so the pin follows ``clk_sdram``. Because both directions are launched and captured on ``clk_sys``, the only free choice is the phase of ``clk_sdram``, and we set it from the budget below.

The SDRAM figures are those of the controller note (CAS latency 3, tAC 5.4 ns, tOH 2.5 ns, tIS 1.5 ns, tIH 0.8 ns), all assumed because the part is not chosen. For the FPGA and the board we assume:

* an IOLOGIC output register reaches its pad 3.0 to 5.0 ns after its clock edge, and any two SDRAM outputs, the clock pin included, differ by at most 0.5 ns because they share the same path type,
* a pad reaches its input register 0.8 to 1.5 ns after the data, and the input register needs 0.3 ns of setup and hold,
* the board traces are 0.5 ns each way and matched within the byte lanes.

With ``clk_sdram`` lagging ``clk_sys`` by a phase P, a command or write word launched at a ``clk_sys`` edge reaches the SDRAM pins with its clock edge P later, less the skew. A read command launched at edge E0 is sampled at E0 + P + tCO + 0.5 ns, and with CAS latency 3 its first word is valid at the input register from E0 + 16 ns + P + tCO + 0.5 + 5.4 + 0.5 + tIN until E0 + 24 ns + P + tCO + 0.5 + 2.5 + 0.5 + tIN. The register captures it at E0 + 32 ns, four cycles after the command leaves its output register, so the controller's ``READ_LATENCY`` from its own outputs is 5.

=============================  ===================================  ============
Check                          Arithmetic, P = 2.4 ns               Slack
=============================  ===================================  ============
Command and write setup        P - skew - tIS = 2.4 - 0.5 - 1.5     0.4 ns
Command and write hold         8 - P - skew - tIH = 8 - 2.4 - 0.5   4.3 ns
                               - 0.8
Read setup, slow corner        32 - (16 + 2.4 + 5.0 + 0.5 + 5.4     0.4 ns
                               + 0.5 + 1.5) - 0.3
Read hold, fast corner         (24 + 2.4 + 3.0 + 0.5 + 2.5 + 0.5    1.4 ns
                               + 0.8) - 32 - 0.3
=============================  ===================================  ============

The write side wants a later clock and the read side an earlier one, and P = 2.4 ns (108 degrees, ``CLKOS_CPHASE 3`` and ``CLKOS_FPHASE 4`` against ``CLKOP_CPHASE 2``) leaves 0.4 ns on both setups. That is thin, and it rests on the assumed output delay spread of 2 ns. The real figures of the part and of the IOLOGIC paths decide the final phase, and a spread above 2.4 ns would need a CAS latency of 2 or an input delay on DQ. The controller testbench runs the board at the nominal delays (4.5 ns out, 1.7 ns back) and at both corners (5.5 and 2.0 ns, 3.5 and 1.3 ns), and its SDRAM model checks setup and hold at the SDRAM pins.

After every system reset the controller runs the whole power-up sequence again: 200 us of NOP, PRECHARGE ALL, eight AUTO REFRESH and LOAD MODE. It holds CKE low in reset, and DQM high from the reset until the sequence ends. A write burst that a reset cuts is suspended at the SDRAM by CKE low and goes on when CKE rises at the start of the power-up wait, so its remaining words are masked and keep their old values. No refresh is issued from the reset to the end of the sequence.

An oscillator stop resets the system domain once the system PLL has lost lock. The SDRAM gets no warning of a clock that stops inside a burst, so we take the state of the part as unknown from then on and the words of that burst as undefined. A burst that goes on when the clock returns ends within four cycles, long before the PRECHARGE ALL of the power-up sequence, which leaves every bank idle.

Status lights
-------------

The four LEDs are driven high when on: core PLL locked, system PLL locked, all six links up, flywheel locked. The core flags reach the system clock through two-flop synchronizers. The LED register is reset asynchronously with the system domain, so every LED is dark while the system PLL is unlocked, also when the oscillator has stopped.

Floorplan
---------

With every input on the left and every output on the right, each engine sits between its two sides. The floorplan stacks the four engines as horizontal bands from the receivers on the left to the serializers on the right, with the block RAMs of each engine in the block RAM row of its band. A pre-place script of the place and route step (``tools/floorplan.py``) constrains every cell of sector engine ``s`` to its band and the host port and SDRAM side to the top rows. The link side and the core's shared logic are left free. They have columns 2 to 11 of rows 13 to 93 (6,000 LUT4 sites) and whatever room the bands leave.

The bands are sized so that each is filled to the same fraction by the logic that it holds. The split by unit of the area pass (``tools/unit_split.py``, ``runs/impl/2026-12-21-area-pass.md``) puts the engines and seed units in the sector bands and the host port, register bus, SDRAM, spy and replay in the host band. We count what each band holds after packing, from the fill that the script prints on the netlist of abaaa07 (``runs/impl/2026-12-21-floorplan-bands.md``):

* sectors 0 to 3 hold 17,157, 18,606, 17,199 and 17,086 logic cells, each with 13,471 to 13,785 flip-flops,
* the host band holds 10,085 logic cells and 9,370 flip-flops.

A band is sized by the larger of its two counts. A logic row holds 984 LUT4 sites across the die and 904 from column 12, and the device has 85 logic rows (rows 2 to 93 less the multiplier rows 10, 34 and 58 and the block RAM rows 22, 46, 70 and 82). Equal fill then needs 9.9 logic rows for the host band and 18.4, 19.9, 18.4 and 18.3 for sectors 0 to 3. We round to 10, 18, 20, 19 and 18, the rounding with the lowest largest fill in which every sector band keeps one block RAM row.

========  ==========  ========  ==========  ==========  ======  =========  =======  ==============
Region    Columns     Rows      LUT4 sites  Held        Fill    Fill at    EBR row  Multiplier row
                                                                plan size
========  ==========  ========  ==========  ==========  ======  =========  =======  ==============
host      1 to 125    1 to 12   9,840       10,085      102%    61%        free     10
sector 0  12 to 125   13 to 31  16,272      17,157      105%    62%        22       free
sector 1  12 to 125   32 to 53  18,080      18,606      103%    56%        46       34
sector 2  12 to 125   54 to 74  17,176      17,199      100%    59%        70       58
sector 3  12 to 125   75 to 93  16,272      17,086      105%    62%        82       free
========  ==========  ========  ==========  ==========  ======  =========  =======  ==============

The plan's sizes are 10,100 LUTs a sector and 6,000 for the host side. With the four sectors taken as equal, as in the unit split, the rounding would be 10, 18, 19, 19 and 19 rows, but sector 1 packs 9% larger than the others.

nextpnr places a carry chain, and a flip-flop with the LUT or adder that feeds it, as one cluster, and synthesis may name such a LUT or adder after the unit on the other side of a port. The script therefore gives every such group the region that most of its flip-flops name, which is why a band holds more logic cells than the units' own LUTs.

A band without sites of a cell type leaves that type free, because a cell constrained to a region without a site for it can never be placed. The host side's 11 block RAMs therefore go to the free sites of the block RAM rows (8 a row, 32 in all, against 30 for the host side and the link hit path), and the multipliers of sectors 0 and 3 go to any free multiplier. A sector's 44 block RAMs fit the 48 sites of its band's row.

The script prints the fill of every region and stops with the list of regions that hold more cells than sites of their type, because the placer would otherwise search at length before it fails. At today's size (114% of the logic cells) every band overflows, so no placement of the whole image exists yet.

With too few cells to fill them, the bands place and route. A stand-in of four small engines and a host counter under the hierarchy names of the top (``tests/cases/floorplan``) goes through the flow's settings, static placer, parallel refinement and router2, and ``tests/cases/floorplan/inside.py`` finds every named flip-flop in its band.

The output pins of sectors 0 to 3 lie in rows 11 to 20, 35 to 44, 47 to 56 and 71 to 80 of the right edge, and each band reaches its own pins (rows 13 to 20, 35 to 44, 54 to 56 and 75 to 80). The capture registers of the link side sit in the I/O cells of the left edge. The SDRAM controller and MAC sit along the top edge, next to banks 0 and 1. The core PLL is at the lower right (EHXPLL_LR, next to its dedicated input W25) and the system PLL at the upper left (EHXPLL_UL, fed from A2).

The regions keep the placer from spreading an engine over the die, which it did at 96% of the logic cells in the first whole image.

Checks
------

``tools/check_pins.py`` parses the LPF and the port list of the top and checks, against the Trellis pin database of the device:

* every port bit has a LOCATE and an IO_TYPE, and no constraint names a port that does not exist,
* every pin exists in CABGA554, no pin is used twice (the complement pin of a pair counts as used), and nothing is placed in bank 8,
* every port is in the bank group of this plan,
* the reference and the oscillator are on LRC_GPLL0T_IN and ULC_GPLL1T_IN, the forwarded clocks on four PCLK and two GR_PCLK pins, and ``rgmii_rxc`` on a clock pin,
* LVDS is only on banks 2, 3, 6 and 7, outputs only on A/B pairs, inputs with DIFFRESISTOR=100, and differential buffers carry no DRIVE or SLEWRATE,
* single-ended outputs have DRIVE and SLEWRATE, and every I/O standard matches the VCCIO of its bank in the LPF,
* every clock input has its FREQUENCY.

It fails with one line per fault, and on any LPF statement that it cannot parse, because nextpnr ignores unknown LPF statements without a word. ``tests/test_pins.py`` shows the check fail on bad copies of the LPF (a wrong bank, a pin used twice, a complement pin taken, a missing port and nine more).
