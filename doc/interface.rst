Board interface
===============

The board is seen from outside through its links, its timing inputs and its host port. The input links carry hit frames and the output links carry one seed record per sector and event. The timing reference and the mark set the event slots. The host reaches the registers, the tables, the spy ring and the replay area over UDP. Frame, record and table formats are fixed by the "Data formats and arithmetic" note and are not repeated here.

Ports
-----

Pin numbers, banks and I/O standards are in the pin and bank plan. The top level has these ports.

=================  ===  =====  ========  ================================================
Port               Dir  Width  Standard  Function
=================  ===  =====  ========  ================================================
``ref_clk``        in   1      LVCMOS25  40 MHz timing reference
``timing_mark``    in   1      LVCMOS25  event mark, launched by ``ref_clk``
``link_in_clk``    in   6      LVDS      forwarded 240 MHz clock of input link ``n``
``link_in_data``   in   18     LVDS      pair ``i`` of input link ``n`` at bit ``3n + i``
``link_out_clk``   out  4      LVDS      forwarded 240 MHz clock of sector ``s``
``link_out_data``  out  12     LVDS      pair ``i`` of sector ``s`` at bit ``3s + i``
``osc_clk``        in   1      LVCMOS33  25 MHz local oscillator
``sdram_*``        io   57     LVCMOS33  32-bit SDR SDRAM, clock, command, address, data
``rgmii_*``        io   12     LVCMOS33  RGMII to the gigabit PHY
``phy_mdc``        out  1      LVCMOS33  PHY management clock
``phy_mdio``       io   1      LVCMOS33  PHY management data
``phy_reset_n``    out  1      LVCMOS33  PHY reset, low active
``led``            out  4      LVCMOS33  status lights
``board_id``       in   4      LVCMOS33  board number strap, read in ``BOARD_ID``
=================  ===  =====  ========  ================================================

Timing inputs
-------------

``ref_clk`` runs at 40 MHz. ``timing_mark`` is high for one reference cycle every 320 reference cycles and is launched by the rising edge of ``ref_clk``. The first core cycle that samples it high is cycle 0 of the event slot. The flywheel rules for extra, missing and moved marks are in "Event timing and the mark flywheel".

Input links
-----------

An input link is three LVDS data pairs at 480 Mb/s and a forwarded 240 MHz clock, with data on both clock edges. One 12-bit symbol is carried per core cycle. Framing, hit words, the hit keys, the idle symbol and the CRC are those of the formats note.

The upstream must meet these rules (cycles after the sampled mark, at the board pins):

* every link carries hits of every layer, each layer's hits dealt round-robin over the six links,
* one frame per link and event, carrying the event number of its slot, with the link number in the header,
* each frame holds first its layer-1 and layer-3 hits, in any mix and order, then its layer-2 hits, with the layer-2 hits interleaved round-robin over the sectors that still have hits, and header and trailer give both section lengths,
* the frame starts in the cycle of the sampled mark or later and by cycle 32 (``FRAME_START_WINDOW``),
* the last layer-1/3 word reaches the pins by cycle 512 and the last symbol of the frame by cycle 720,
* at least 16 idle symbols between frames, and idle symbols whenever no frame is sent,
* the link and its forwarded clock keep running for at least the 16 idle symbols after a trailer, because the frame counts as delivered only then,
* layer-1 and layer-3 hits are sent for board phi from 320 to 3263 (the union of the sector windows), layer-2 hits for 512 to 3071.

A frame that breaks a rule is handled as follows. A layer-1/3 hit word at the pins after cycle 512, which arrives after cycle 536 (``SECTION_DEADLINE``), and a layer-2 hit released by the merge after cycle 744, which is a hit word at the pins after cycle 720, are dropped and counted as late. A layer-1/3 hit at the pins by cycle 512 is kept, also when it reaches its binner FIFO after cycle 536 behind other hits for the same binner. A hit in the wrong section of its frame is dropped and counted as a section error. A frame whose trailer has not been parsed by cycle 744 has not been delivered, and the sectors that its link feeds send flagged empty records for the slot, even when every hit was in time. A frame with a wrong event number is dropped whole and counted, and its sectors are flagged in the same way. The event number is compared only once the flywheel knows it, so no frame is a mismatch in the first slot after a lock or reset until a header has set the number. A CRC error is counted and nothing is dropped. A header that does not parse is counted as a format error, and the frame's remaining hits are dropped. A trailer that does not parse, or whose section lengths differ from the header's, is also counted as a format error, but the frame is delivered and none of its hits is dropped for it. A link that stops after its frame has been delivered does not flag that slot.

A record depends on the frame contents, including the position of every hit in its frame, but never on the arrival times of the links, as long as every hit is in time. The start window and the layer-2 interleave set only when a sector's search can end. Layer-2 hits that do not follow the interleave, for example all of one sector's hits last, can bring the search to its forced stop. The record is then sent at its usual time, flagged truncated, with the unfinished layer-2 hits counted in ``l2_unsearched``.

A link comes up when its lanes are aligned on the idle pattern and it has seen 16 idle symbols in a row. It goes down after 1 us (120 core cycles) without a valid symbol, when its alignment is lost, or after three frames in a row with a format error, which also starts a retraining. While it is down, every sector in its entry of the link-to-sector map (table address ``0x1110 + n``) sends flagged empty records, because the link delivers no frame. The default map sends every link to all four sectors, because every link carries hits of every sector when hits are dealt.

Output links
------------

An output link has the same electrical form as an input link. Its forwarded clock is a ``1010`` pattern sent through the same kind of gearbox as the data, so its edges are aligned with the data edges and the receiver must centre its own sampling. Each sector sends exactly one record per slot while the flywheel is locked. Between records the link sends the idle symbol. The link sends idle only while the flywheel searches, while the core is in reset, and in a slot after a core reset whose event number is still unknown at cycle 744. A record that is on its way when the reference stops is cut short, and the fitter sees the forwarded clock stop inside it. At full occupancy this can be the record of the slot before the one in which the reference stops.

The first symbol of a record leaves the core at cycle ``L = 936`` of the slot and reaches the pins a fixed time later, the same for every slot and after every lock. The specification's latency bar applies to the first seed symbol, the ninth symbol of the record, which must reach the pins within 8 us of the launch of the mark. A record without seeds has no seed symbol, and its start keeps the same time. "Event timing and the mark flywheel" derives ``L``.

=====================================  =====================  =====================
Point at the pins, from the mark       Measured               Core cycles
=====================================  =====================  =====================
Record start                           7,849.0 ns             941.88
First seed symbol                      7,915.7 ns             949.88
Bar                                    8,000.0 ns             960
=====================================  =====================  =====================

The top-level testbench measured these figures in ``make tb-ci`` at commit 834f433 and in the 500-event full-length run at commit 652fc6c. Every record was within 0.5 ns of them, also through reference losses and relocks.

Register bus
------------

The host sees one space of 32-bit registers at 16-bit word addresses. System-domain registers answer whenever the host port is up. Core-domain registers and tables answer only while the core is out of reset. An access to them during a core reset returns the status ``CORE_RESET`` at once and changes nothing. Unmapped addresses and writes to read-only registers return ``BAD_ADDRESS`` and change nothing. A table value that the board cannot apply as the model would returns ``BAD_VALUE`` and changes nothing (see "Table load").

Core-domain registers and tables are reached through a request and acknowledge handshake into the core clock. A read of a core-domain register takes about 20 system cycles and returns what the core shows on its status port for that address (the core-domain map says which addresses it serves). A table read takes the same handshake, so it is refused in the same way during a core reset, but its value comes from the table copy of the system domain (see "Table load"). An access that a core reset cuts is answered with ``CORE_RESET``, and a table write that was cut may or may not have been applied, so the host reads it back.

System-domain and spy counters are 32 bits, count up and wrap at 2^32. Core-domain counters are 16 bits and are described with their table. Every counter reads atomically. Core-domain counters are cleared by a core reset and, except the flywheel's mark counters, by ``CONTROL`` bit 1. System-domain counters are cleared by a system-domain reset.

System domain
~~~~~~~~~~~~~

============  ========================  ======  ==============  ==========================================================
Address       Name                      Access  Reset           Contents
============  ========================  ======  ==============  ==========================================================
``0x0000``    ``BOARD_ID``              RO      ``0x5453461x``  bits 7:4 interface version (1), bits 3:0 ``board_id`` pins
``0x0001``    ``BOOT``                  RO      previous + 1    boot number, 1 after configuration
``0x0002``    ``STATUS``                RO      0               see below
``0x0003``    ``CONTROL``               RW      0               see below
``0x0004``    ``CLOCK_PRESENT``         RO      0               one bit per counted clock, in the order of ``0x0010``
``0x0005``    ``PHY_CONTROL``           RW      0               bit 0 hold the PHY in reset while set, bit 1 PHY reset asserted (read only)
``0x0006``    ``MDIO_COMMAND``          RW      0               bits 15:0 write data, 20:16 register, 25:21 PHY address, 26 write (1) or read (0), 31 busy (read only)
``0x0007``    ``MDIO_DATA``             RO      0               bits 15:0 data of the last MDIO read, 31 busy
``0x0010``    ``RATE_REF``              RO      0               ``ref_clk`` rate, nominal 10.24
``0x0011``    ``RATE_CORE``             RO      0               ``clk_core`` rate, nominal 30.72
``0x0012+n``  ``RATE_LINK[n]``          RO      0               ``link_in_clk[n]`` rate, nominal 61.44
``0x0018``    ``RATE_RX``               RO      0               ``rgmii_rxc`` rate, nominal 32
``0x0020``    ``CORE_UNLOCKS``          RO      0               core PLL lock losses
``0x0021``    ``CORE_RESETS``           RO      0               core resets of any cause
``0x0022``    ``HOST_REJECTS``          RO      0               requests answered with a rejection
``0x0023``    ``CORE_PLL_RESTARTS``     RO      configuration   restarts of the core PLL, 16 bits, saturating
``0x0030``    ``MAC_RX_FRAMES``         RO      0               frames received with a good FCS and length, for any address
``0x0031``    ``MAC_RX_FCS_ERRORS``     RO      0               frames received with a bad FCS
``0x0032``    ``MAC_RX_LENGTH_ERRORS``  RO      0               frames shorter than 64 or longer than 1,522 bytes, with a receive error, or cut by a full receive FIFO
``0x0033``    ``MAC_RX_DROPPED``        RO      0               good requests and ARP requests for the board that were dropped because the board was busy (see "Host protocol")
``0x0034``    ``MAC_TX_RESPONSES``      RO      0               UDP responses sent
``0x0035``    ``ARP_REPLIES``           RO      0               ARP replies sent
============  ========================  ======  ==============  ==========================================================

A rate is the number of 8-cycle periods of the clock counted in 256 cycles of ``clk_sys`` (2.05 us), updated at the end of each such window. A clock is present when its rate is within one sixteenth of nominal, plus two counts. Supervision is reset only at power-up, so the rates, ``CLOCK_PRESENT`` and ``CORE_PLL_RESTARTS`` run on through a system-domain reset.

``STATUS`` bits: 0 core PLL locked, 1 core out of reset, 2 all pattern stores ready, 3 flywheel locked, 4 tables at the generated defaults (no table written since configuration), 5 spy ring frozen, 6 replay active, 13:8 link up per link, 19:16 sector sending flagged empty records because of a lost link. Bits 2, 3, 13:8 and 19:16 come from the core domain through two-flop synchronizers and may lag by three system cycles.

``CONTROL`` bits: 0 hold the core in reset while set, 1 clear the core-domain counters at the next slot boundary (reads 0), 13:8 retrain link ``n`` (reads 0). The clear and the retrain requests reach the core as one-cycle pulses, the clear in the first cycle of the next slot, or at once while no slots run.

An MDIO write to ``MDIO_COMMAND`` starts a clause 22 transaction on ``phy_mdc`` at 1.95 MHz, which takes 33 us. A write while one is running is answered with ``BUSY`` and not started. The PHY is held in reset for 10 ms after every system-domain reset.

Core domain
~~~~~~~~~~~

=================  ==========================  ======  ===========================================================================================================  ==============================
Address            Name                        Access  Contents                                                                                                     Status port
=================  ==========================  ======  ===========================================================================================================  ==============================
``0x0100``         ``EVENT_NUMBER``            RO      event number of the current slot, 24 bits                                                                    served
``0x0101``         ``FLYWHEEL``                RO      bits 1:0 state (0 search, 1 candidate, 2 locked), bits 3:2 missing marks in a row                            served
``0x0102``         ``SLOTS``                   RO      slots run                                                                                                    served
``0x0103``         ``MARKS_OUT_OF_SLOT``       RO      marks counted and ignored, 16 bits saturating                                                                served
``0x0104``         ``MARKS_MISSING``           RO      marks missed while locked, including the one at which the slot is dropped, 16 bits saturating                served
``0x0105``         ``SLOT_LOSSES``             RO      slots dropped after three missing marks, 16 bits saturating                                                  served
``0x0106``         ``ACQUISITIONS``            RO      locks of the flywheel                                                                                        served
``0x0200+16n+0``   ``LINK_STATUS[n]``          RO      bit 0 up                                                                                                     served
``0x0200+16n+1``   ``LINK_FRAMES[n]``          RO      frame headers that parse                                                                                     served
``0x0200+16n+2``   ``LINK_CRC_ERRORS[n]``      RO      frames with a CRC error                                                                                      served
``0x0200+16n+3``   ``LINK_FORMAT_ERRORS[n]``   RO      headers or trailers that did not parse, or trailer counts that differ from the header                        served
``0x0200+16n+4``   ``LINK_MISMATCHES[n]``      RO      frames with a wrong event number                                                                             served
``0x0200+16n+5``   ``LINK_LOSSES[n]``          RO      transitions from up to down                                                                                  served
``0x0200+16n+6``   ``LINK_RETRAINS[n]``        RO      times a trained link started its training again                                                              served
``0x0200+16n+7``   ``LINK_OVERFLOWS[n]``       RO      entries dropped by a full hit FIFO                                                                           served
``0x0200+16n+8``   ``LINK_SECTION_ERRORS[n]``  RO      hits in the wrong section of their frame                                                                     served
``0x0200+16n+9``   ``LINK_ABSENT[n]``          RO      hits from absent modules                                                                                     served
``0x0200+16n+10``  ``LINK_ROW_RANGE[n]``       RO      layer-1 or layer-3 hits outside rows 0 to 239                                                                served
``0x0200+16n+11``  ``LINK_STALE_HITS[n]``      RO      hits that reached the router while the link's frame was not open, and hits left in the link at a slot start  served
``0x0300+32s+0``   ``RECORDS[s]``              RO      records sent                                                                                                 served
``0x0300+32s+1``   ``EMPTY_RECORDS[s]``        RO      records flagged empty                                                                                        served
``0x0300+32s+2``   ``TRUNCATED[s]``            RO      records flagged truncated                                                                                    served
``0x0300+32s+3``   ``SEEDS[s]``                RO      seeds sent                                                                                                   served
``0x0300+32s+4``   ``SEEDS_OVER[s]``           RO      seeds beyond 64                                                                                              served
``0x0300+32s+5``   ``L2_OVERFLOW[s]``          RO      layer-2 hits beyond 112, running slot                                                                        served
``0x0300+32s+6``   ``L2_UNSEARCHED[s]``        RO      layer-2 hits left by the work budget or the forced stop                                                      served
``0x0300+32s+7``   ``ROW_OVERFLOW[s]``         RO      hits not listed in a full row list                                                                           served
``0x0300+32s+10``  ``LATE1[s]``                RO      late layer-1 hits, running slot                                                                              served
``0x0300+32s+11``  ``LATE2[s]``                RO      late layer-2 hits                                                                                            served
``0x0300+32s+12``  ``LATE3[s]``                RO      late layer-3 hits, running slot                                                                              served
``0x0300+32s+13``  ``BAND_CLIP[s]``            RO      layer-2 hits with a layer-1 or layer-3 row set clipped or cut to the envelope, running slot                  served
``0x0300+32s+15``  ``SCRUB_LATE[s]``           RO      bit 0 a page scrub overran, sticky until a core reset                                                        served
``0x1000-0x207F``  tables                      RW      addresses and contents of the formats note                                                                   writes only
=================  ==========================  ======  ===========================================================================================================  ==============================

The core answers on its status port one cycle after the address. Its counters are 16 bits and wrap, except the three mark counters of the flywheel, which saturate and are cleared only by a core reset. ``L2_OVERFLOW``, ``LATE1``, ``LATE3`` and ``BAND_CLIP`` count the running slot. They are cleared at every slot start and saturate at 255, so a read after cycle 936 gives the count of that slot's record. A clipped layer-2 hit is counted in ``BAND_CLIP`` when it is projected, which runs ahead of the work budget, so the count can include hits that the budget or the forced stop then leaves unsearched. ``LINK_STATUS`` has no lane alignment bit.

The status port column gives the state of the built design. A register that is not served reads as zero. Addresses 8, 9 and 14 of each sector and the addresses ``0x0280`` to ``0x02AF`` are passed and read as zero, because the earlier design's store overflow, second band clip and lane counters no longer exist. The status port takes table writes only, and table reads are answered in the system domain.

The seven record counters of a sector are taken from its output record as it is sent. ``RECORDS`` counts every record, ``EMPTY_RECORDS`` and ``TRUNCATED`` the records with flag bit 0 or bit 3 set, and ``SEEDS`` adds the header's seed count. ``SEEDS_OVER``, ``L2_UNSEARCHED`` and ``ROW_OVERFLOW`` add the matching fields of the trailer's counters word. All seven are updated together in the cycle after the record's ``row_overflow`` field has been sent, so a counter clear that falls inside a record never splits it, and a record cut by a core reset is not counted.

Spy and replay (system domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ===================  ======  ============  ==========================================================
Address     Name                 Access  Reset         Contents
==========  ===================  ======  ============  ==========================================================
``0x0400``  ``SPY_CONTROL``      RW      0             bit 0 freeze, bit 1 release (both read as 0)
``0x0401``  ``SPY_STATUS``       RO      0             bit 0 frozen, bit 1 freeze pending, bit 2 ring has wrapped
``0x0402``  ``SPY_OLDEST``       RO      0             SDRAM word address of the oldest complete spy record
``0x0403``  ``SPY_NEXT``         RO      0             SDRAM word address of the next spy record
``0x0404``  ``SPY_RECORDS``      RO      0             spy records written
``0x0405``  ``SPY_TRUNCATED``    RO      0             spy records closed as truncated or with words lost
``0x0406``  ``SPY_SKIPPED``      RO      0             spied events not written (ring frozen)
``0x0410``  ``REPLAY_CONTROL``   RW      0             bit 0 enable, cleared when a list without loop ends, bit 1 loop
``0x0411``  ``REPLAY_FIRST``     RW      ``0x7C0000``  SDRAM word address of the first replay event
``0x0412``  ``REPLAY_COUNT``     RW      0             replay events in the list
``0x0413``  ``REPLAY_SPACING``   RW      4             slots from one replay event to the next, at least 4
``0x0414``  ``REPLAY_STATUS``    RO      0             bit 0 a slot not live or the engine busy, bits 31:16 next event
``0x0415``  ``REPLAY_INJECTED``  RO      0             replay events injected
==========  ===================  ======  ============  ==========================================================

A value below 4 written to ``REPLAY_SPACING`` reads back as 4.

Host protocol
-------------

The host talks to the board with UDP requests to port 50,000 of the board. The board answers every request with one response to the MAC address, IPv4 address and port that it came from. Words are 32 bits, most significant byte first.

The board's MAC address is ``02:54:53:46:00:0N`` and its IPv4 address ``192.168.70.(16 + N)``, where ``N`` is the value of the ``board_id`` pins. The board answers ARP requests for its IPv4 address. It takes IPv4 frames sent to its MAC address with a header of 20 bytes, no fragmentation and a correct header checksum. The UDP checksum is not checked and is sent as zero, which IPv4 allows, because the FCS covers the frame.

====  =================================  =====================================================================
Word  Request                            Response
====  =================================  =====================================================================
0     ``{16'h7A5F, version 8'h01, op}``  same as the request
1     boot number the host last saw      current boot number
2     sequence number                    sequence number of the request
3     address                            ``{status[7:0], 8'h00, count[15:0]}``
4     ``{16'h0000, count[15:0]}``        data words (reads), or the last executed sequence number (rejections)
5 on  data words (writes)
====  =================================  =====================================================================

==  ================  ==========================================================================
Op  Name              Action
==  ================  ==========================================================================
0   ``HELLO``         opens the session after a boot, executes nothing else
1   ``READ``          reads ``count`` registers from ``address`` upwards
2   ``WRITE``         writes ``count`` registers from ``address`` upwards
3   ``SPY_READ``      reads ``count`` SDRAM words of the ring, only while it is frozen
4   ``REPLAY_WRITE``  writes ``count`` SDRAM words of the replay area, only while replay is idle
==  ================  ==========================================================================

``count`` is 1 to 256, and a ``HELLO`` may carry any count. Status values are 0 ``OK``, 1 ``STALE_BOOT``, 2 ``OLD_SEQUENCE``, 3 ``NO_SESSION``, 4 ``CORE_RESET``, 5 ``BAD_ADDRESS``, 6 ``NOT_FROZEN``, 7 ``BUSY``, 8 ``BAD_REQUEST`` and 9 ``BAD_VALUE``.

A request parses when its magic number and version match, its op is 0 to 4, bits 31:16 of word 4 are zero, its count is in range and its UDP payload is exactly 20 bytes, or 20 plus four per data word for ``WRITE`` and ``REPLAY_WRITE``. A response has words 0 to 3, then the data words of a ``READ`` or ``SPY_READ``. A rejection adds word 4 only while a session is open, so a rejection with four words carries no last executed sequence number.

The board keeps its boot number, the sequence number of the last executed request, that request's op, address and count, and its response. The boot number changes on every system-domain reset, and a session is closed by every boot. A request is handled by these rules, in this order:

1. A request that does not parse is answered with ``BAD_REQUEST`` and not executed.
2. While no session is open, a ``HELLO`` opens one and its sequence number becomes the last executed one. Any other request is answered with ``NO_SESSION``.
3. A request whose boot number differs from the current one is answered with ``STALE_BOOT``.
4. A request with the last executed sequence number and the stored op, address and count is a retry. The stored response is sent again and nothing is executed.
5. A request with the last executed sequence number plus one (modulo 2^32) is executed, and its response is stored.
6. Any other request is answered with ``OLD_SEQUENCE``. This includes a request with the last executed sequence number but another op, address or count.

Rejections carry the current boot number and, while a session is open, the last executed sequence number. They are not stored. An executed request counts as executed even when its status is an error, so its retry gets the same error. A request that fails part way, for example when the core enters reset, stops at the failing word and reports the words done in ``count``. A register address above ``0xFFFF`` fails with ``BAD_ADDRESS``. The retry of a ``READ`` returns the words read when it was executed, not a new reading.

A ``SPY_READ`` that reaches beyond the ring (words 0 to ``0x7BFFFF``) and a ``REPLAY_WRITE`` outside the replay area fail with ``BAD_ADDRESS`` before the SDRAM is touched. ``NOT_FROZEN`` and ``BUSY`` come from the spy and replay unit, and a transfer that it accepts always moves all ``count`` words.

The board holds one request at a time. A request that arrives while the previous request is still being executed or answered is dropped and counted in ``MAC_RX_DROPPED``, and the host's retry brings it again. ARP requests are answered at any time, also while a request runs. An ARP request is dropped and counted only while the reply to the previous ARP request is still waiting to be sent.

The host keeps one request outstanding and retries with the same words when no response comes. A retry is therefore answered again but never executed twice. The host takes a response as the answer to its request only when boot number, op and sequence number all match, because sequence numbers start again with every session and a late response from an earlier boot can carry the current number. After any rejection the host sends a ``HELLO``, with the rejection's last executed sequence number plus one when it carries one. A system-domain reset between a request and its retry changes the boot number, so the retry is rejected. The host then cannot tell whether the first copy was executed, and it must read back the state that the request would have changed before it goes on. A board that is configured again starts at boot 1 with no session, so a retry from before the configuration is rejected as well.

Table load
~~~~~~~~~~

The host loads tables with ``WRITE`` requests at the addresses of the formats note. The tables hold the defaults written by the table generator from configuration on and keep the host's contents through every core reset. A system-domain reset changes the boot number but leaves the tables alone, so ``STATUS`` bit 4 is the host's way to see that a configuration has brought the defaults back. The board applies any module table and margins that pass the value check below. A table that the generator would reject, for example one that puts rows outside the row envelope, gives band clips, which ``BAND_CLIP`` counts.

A table read is answered from a copy of every table that the register bus keeps in one block RAM of the system domain. The copy is loaded with the same defaults at configuration, has no reset, and takes every table write that the core applies. That includes a write whose answer a core reset or a system reset cut after the core had applied it, so a read-back after a cut write tells the host whether it landed. Road enable bits at ``NROAD`` (365) and above are not applied and read as zero. The reserved addresses between the tables stay refused with ``BAD_ADDRESS``.

While the flywheel is locked, a table write is applied only in cycles 957 to 959 of a slot, after the record start and before the next slot's first hit, when no unit reads the tables. One entry therefore never changes inside a slot, and the first slot that starts after the write is applied uses the new value throughout. While the flywheel is not locked or no slots run, writes are applied at once.

The entries of one request are applied one per slot, in address order, and the ``WRITE`` is answered only after its last entry has been applied, so a later read returns the value written. A ``WRITE`` of 256 table words therefore takes 256 slots (2.05 ms), and the host's retry time-out must be longer than that.

A value that the model cannot reproduce is refused with ``BAD_VALUE`` and stops the request at that word: bits set above the field (18 bits for ``sigma``, ``rho1`` and ``rho3``, 8 bits for ``W`` and ``M``, 4 bits for the link-to-sector map), or a layer-2 ratio ``rho1`` or ``rho3`` of 3.0 or more (``0x30000`` in Q1.16), for which the band projection is not exact.

Spy ring
~~~~~~~~

Every active slot whose event number is a multiple of 8 is spied. That includes the first slot after a lock without a candidate number, whose number is set by its first frame header after the slot has started. The frame entries that the link side takes and the four output records of the slot are written into the SDRAM ring as one spy record. The sources arrive in parallel, so a record is a sequence of chunks, each one SDRAM burst of four words of one source, with a directory that names the source of every chunk. Nothing is copied inside the SDRAM.

=====  ===========================================================================
Word   Contents
=====  ===========================================================================
0      ``0x5B1D0002``
1      ``{event[23:0], flags[7:0]}``, flags bit 0 truncated, bit 1 replay slot, bit 2 words lost
2      length of the spy record in words, header included, a multiple of 4
3      ``{16'h0000, chunks[15:0]}``
4 + i  ``{i[3:0], 12'h000, count[15:0]}`` for source i, 0 to 9
14-15  zero
16 on  chunks
=====  ===========================================================================

Sources 0 to 5 are links 0 to 5, and their count is in words. A link's words are the frame entries that the link side took in the slot, from the first start entry to the end entry or to cycle 744: the start entry ``{event, link, flags}``, the hit words, and the end entry ``{hit_count, 15'b0, crc_ok}``. ``hit_count`` is ``n13 + n2`` of the header. ``crc_ok`` is high when the trailer parses, its counts equal the header's and its CRC is right. It is low otherwise, also when the link went down inside the frame and the parser closed the frame with an end entry of its own. Sources 6 to 9 are sectors 0 to 3, and their count is in symbols. A sector's words are the record symbols from the first header symbol after cycle 744, 16 + 10 x seed count of them, packed eight to three words with the first symbol in bits 31:20 and the last block padded with idle symbols. A sector whose record does not start before cycle 1,024 of the slot has zero symbols.

The chunks come in groups of up to 32, each followed by one directory chunk. Word k of a directory chunk holds the sources of chunks 8k to 8k + 7 of its group, chunk j in bits 4j + 3 to 4j, and an unused place holds ``4'hF``. Only the last chunk of a source can be partly filled, and it is padded with zero words, so the count tells how many of its words are real. The length, the counts and the flags are written when the record closes.

Records start on a four-word boundary. The ring fills the SDRAM from word 0 to word ``0x7BFFFF`` and wraps, and a record may cross its end and go on at word 0. Complete records lie between ``SPY_OLDEST`` and ``SPY_NEXT`` in event order. Before the writer overwrites the first burst of the oldest complete record, it reads that record's length and moves ``SPY_OLDEST`` past it. A record at full occupancy takes about 2,440 words and one with 64 seeds in every sector 2,560, so the ring holds about 3,330 full-occupancy events (3,170 with 64 seeds a sector). The chunk directory and the header cost 4% of that against records packed at their length.

The spy path takes four words a cycle over all sources. A source whose words come faster than its chunks are taken loses words, and the record is then flagged truncated and words lost. A source keeps its words up to the first one that it loses and none after it, so its count covers exactly the words that the record holds. A sector keeps or loses three words (eight symbols) at a time, and its count is the symbols of the words kept. Link words that have not reached the spy FIFO by cycle 928 of the slot, where the sectors' records are about to start, are lost in the same way. A spied event that starts while the previous spy record is still being gathered in the core is not spied.

The host freezes the ring by writing 1 to ``SPY_CONTROL`` bit 0. These rules hold:

* A freeze takes effect at once while the writer is between records, and otherwise when the open record closes. ``SPY_STATUS`` shows frozen only once that record's header and every ring write before it have been taken by the SDRAM controller, so a read never overtakes a write.
* A spied event that starts while the freeze is pending is skipped whole. While frozen, spied events are skipped and counted in ``SPY_SKIPPED``. ``SPY_READ`` returns ring words only while the ring is frozen, and ``NOT_FROZEN`` otherwise.
* Writing 1 to bit 1 releases the ring. A release while the freeze is still pending cancels it. After a release the writer skips the rest of any spied event that it was skipping, and spying resumes at the start of the next spied event.
* If the core domain is reset or loses its clock while a record is open, the writer closes the record at once as truncated, so a freeze never waits on the core. The words still in the spy FIFO are dropped, and the FIFO is reset on both sides. The writer handles the reset before any further FIFO word. The core does not wait for the close, which lasts until the SDRAM controller has taken the record's last bursts, so a record that the core opens in the meantime waits in the spy FIFO. A truncated record carries the length actually written and zero sector counts.
* A system-domain reset empties the ring (``SPY_OLDEST`` and ``SPY_NEXT`` go back to 0) and clears the spy counters.

Replay
~~~~~~

A replay event is a header of three words, ``0x5B1D0003``, a reserved zero word and the event's length in words, followed by six link blocks. A block is a word ``{link[3:0], 12'h000, entries[15:0]}`` and its frame entries in the form of a spy record: the start entry, the hit words and the end entry. The events of a list follow each other in the replay area, each starting on a four-word boundary. The length counts the three header words and the link blocks, without the padding to the next boundary. At most 340 entries of a link are injected, and the 340th is sent as the frame's end entry, so a longer block gives at most 338 hit words.

The host writes replay events into the replay area (words ``0x7C0000`` to ``0x7FFFFF``) with ``REPLAY_WRITE``, sets the list in ``REPLAY_FIRST`` and ``REPLAY_COUNT`` and the rate in ``REPLAY_SPACING``, and then sets ``REPLAY_CONTROL`` bit 0. The switch takes effect at the next slot boundary and leaves one empty slot, as described in "Event timing and the mark flywheel". The engine then injects one replay event every ``REPLAY_SPACING`` slots, in place of the link frames, and the records of that slot carry the replay flag. A slot in which an event is due but not yet buffered stays empty, and the event goes into the first slot after it that finds it buffered. The start entry of every injected frame carries the event number of its slot. In every slot that is not live the link parsers' entries are taken and dropped. In a replay slot the counters of the link hit path (``LINK_OVERFLOWS``, ``LINK_SECTION_ERRORS``, ``LINK_ABSENT``, ``LINK_ROW_RANGE`` and ``LINK_STALE_HITS``) count the injected entries, and ``LINK_FRAMES``, ``LINK_CRC_ERRORS``, ``LINK_FORMAT_ERRORS`` and ``LINK_MISMATCHES`` count the frames that the parsers take.

* A ``REPLAY_WRITE`` is answered with ``BUSY`` while replay is enabled and, after it is disabled, until the replay engine is idle (no fill under way, no event buffered or injected). The engine therefore never reads an event that the host is rewriting. A buffered event that was not injected when the board returns to live is dropped.
* Without the loop bit, replay ends after the last event of the list, ``REPLAY_CONTROL`` bit 0 clears, and the board returns to live with one empty slot. Clearing bit 0 or a system-domain reset also returns it to live.
* An injection ends inside its own slot. What is left of it at the next slot start is cut, so a switch never cuts a replayed event and no slot mixes live and replayed entries.
* The engine fills the next event only after the core has reported the previous one injected. A core reset resets both sides of this handshake, drops the buffered event and starts the core in live mode. If replay is still enabled when the flywheel locks again, the switch to replay follows with its empty slot, and the dropped event is filled again.

Where requests meet
-------------------

======================================================  ===================================================================
Requests                                                Outcome
======================================================  ===================================================================
Host table write and the core reading that table        applied in cycles 957 to 959, never inside a slot
Host table read and an earlier write of the same entry  the read returns the written value, from the system-domain copy
Host table read after a write that a reset cut          the read returns the value that the core applies, old or new
Host access to a core register during a core reset      ``CORE_RESET`` at once, nothing changed
Host access in the first cycle after a core reset ends  handled normally, tables as the host last wrote them
System reset and a request in flight                    the request is lost, its retry gets ``NO_SESSION``, or ``STALE_BOOT`` once the host has opened a new session
Two requests from the host                              one at a time, a request arriving while another is in hand is dropped
Freeze request and a spy record being written           the record completes, or closes as truncated on a core reset
Core reset and a cut spy record waiting for the SDRAM   the core leaves reset on time, its next record waits in the spy FIFO
Release while a freeze is pending                       the freeze is cancelled, spying resumes at the next spied event
``SPY_READ`` and spy writes                             cannot meet, reads need a frozen ring
``REPLAY_WRITE`` while replay is on or still busy       ``BUSY``, nothing written
Replay switch and a live slot                           at a slot boundary with one empty slot between
Core reset during replay                                the buffered replay event is dropped, replay resumes after the lock
Counter clear and a count in the same cycle             order is free, the count may be kept or lost
Mark in the first cycle after a core reset ends         starts a flywheel candidate
Link return and a slot in progress                      the link rejoins at the next frame of a matching event number
Link stop after its frame was delivered                 the slot is not flagged, held-back hits are still merged
First header after a lock and the parser's compare      no compare until the header has set the number
======================================================  ===================================================================

Protocol models
---------------

The spy ring, the spy writer pipeline, the host protocol and replay were model-checked in Murphi before their RTL, at the smallest sizes at which requests collide. The figures are those of the runs kept in the protocol model results.

========  ====================================================================  =========  ======
Model     Size                                                                  States     Time
========  ====================================================================  =========  ======
spy       2 ring slots, FIFO of 2, 3 records, 2 core resets, 1 reference loss   505,508    0.81 s
spy_pipe  writer cycle by cycle, 2 slots, 3 records, 1 reset, 1 reference loss  21,852     0.20 s
host      2 writes, 2 packets each way, 2 system resets, sequence 0 to 7        2,670,122  7.7 s
replay    2 loads of the replay area, 1 core reset                              520        0.01 s
========  ====================================================================  =========  ======

They check that no spy record is read while open, a frozen ring is never written, records are read in order and complete or flagged truncated, a freeze always completes, no host request runs twice, a retry gets the stored response, no replay event is torn, and live and replay slots always have an empty slot between them. The protocol model results also record that every fault planted in a copy of a model was caught.

Two faults of the first version of the host rules were found this way and are fixed above. A late response from an earlier boot could answer a new request with the same sequence number, so the host now matches the boot number too. A delayed request with the last sequence number but another op was answered as a retry, and the host never got its own answer, so a retry now needs the same op, address and count. The models also showed that the core must be reset after every reference loss, without a limit on the count.

The models leave out:

* SDRAM timing, refresh and the read path, records longer than two words and the word-level wrap of the ring,
* event-number resynchronisation, the spy counters and the replay flag of spy records,
* host reads, ``SPY_READ`` and ``REPLAY_WRITE`` requests, ``BAD_REQUEST``, ``CORE_RESET`` and partial-count responses, and the wrap of sequence numbers,
* the receive clock domain, whose FIFO reset appears only as packet loss,
* replay spacing, lists and the loop bit, and the fill time against the slot.

Build state
-----------

The host port with its protocol, the register bus, the SDRAM controller, the spy ring and replay are built and wired into the top level (commit f06b49d). The register map above says which core-domain registers are served so far. No run record covers the top-level host cases on the wired top level yet.
