Pins, clocks, resets and floorplan
==================================

The image is built for the LFE5U-85F, speed grade 8, in the CABGA554 package. Every input link lands on the left side (banks 6 and 7), every output link on the right side (banks 2 and 3), and the system-side interfaces on the top (banks 0 and 1) and bottom (bank 4). Bank 8 holds the configuration flash and carries no user signal. The pin plan below is frozen. Any change goes through ``tools/check_pins.py``, which checks the LPF against the device pin database and the ports of the top.

Banks
-----

=====  ======  =====  ==============================================================  ======================================================  ======================================
Domain reset     Asserted by                                             Released
===============  ======================================================  ======================================
``rst_sys``      system PLL unlocked                                     3 ``clk_sys`` edges after lock
``rst_core``     core PLL unlocked, or the system-side release flag low  3 ``clk_core`` edges after the release
``rst_link[n]``  link clock ``n`` not present                            3 link clock edges after it returns
``rst_rx``       ``rgmii_rxc`` not present                               3 ``rgmii_rxc`` edges after it returns
===============  ======================================================  ======================================

The clock monitors, the core PLL supervision and the release flag run on ``clk_sys`` but are reset only once, at power-up. A later system reset therefore leaves the core and the links running, and a clock that was present stays present. The release flag rises after 1,024 ``clk_sys`` cycles (8.2 us) of steady core lock. It falls at once when the synchronized lock falls, when the core PLL is being restarted and on a host core reset request (not wired until the register bus exists). The core PLL is restarted with a 31-cycle pulse on its RST input when the reference comes back while the PLL is unlocked, and after 2,500,000 ``clk_sys`` cycles (20 ms) without lock while the reference is present. The restarts are counted for the status registers.

Supervision counts every clock against ``clk_sys``. A four-bit counter in the watched domain, which has a power-up value instead of a reset, gives a level that changes every eight watched cycles. The system domain counts those changes over 256 cycles (2.05 us). A clock is present when its count is within 1/16 of the nominal value plus 2 (10 for the reference, 30 for ``clk_core``, 61 for a link clock, 32 for ``rgmii_rxc``). A lost clock is therefore seen within two windows, 4.1 us, and a returning clock after one full window. The short window keeps the link resets from holding back link training after power-up. The reference is watched through the REFCLK output of the core PLL, so the reference pin feeds nothing but the PLL.

Idle system pins
----------------

The SDRAM controller, spy and replay, the Ethernet host port and the register bus are not built. Until they are, ``system_idle`` holds their pins at safe levels:

* SDRAM: CKE low, CS# high, RAS#, CAS# and WE# high (NOP), BA and A zero, DQM high, DQ released, clock running from ``clk_sdram``,
* RGMII: TX_CTL low, TXD zero, TXC running from ``clk_tx90``,
* PHY reset asserted, MDC low, MDIO released,
* LEDs, driven high when on: core PLL locked, system PLL locked, all six links up, flywheel locked.

The table bus of the core is tied off, so the tables keep their generated defaults.

Floorplan
---------

With every input on the left and every output on the right, each engine sits between its two sides. The intended floorplan stacks the four engines as horizontal bands from the receivers on the left to the serializers on the right, with the pattern-store EBRs of each engine in the EBR rows of its band. The SDRAM controller and MAC sit along the top edge, next to banks 0 and 1. The core PLL is at the lower right (EHXPLL_LR, next to its dedicated input W25) and the system PLL at the upper left (EHXPLL_UL, fed from A2).

No region constraint is applied yet. nextpnr-ecp5 takes no placement regions from the LPF, so the bands would have to be given to the placer by a constraint script, which is only worth writing once a routed run shows that the unconstrained placement misses timing.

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
