Data formats and arithmetic
===========================

This note fixes every format and every piece of arithmetic on which the RTL and the Python model must agree bit for bit. Everything else in the specification builds on it. All integers are two's complement where signed, ``>>>`` is an arithmetic (flooring) right shift and ``>>`` a logical one.

Units and coordinates
---------------------

We use board-local coordinates throughout.

* ``phi`` is 12 bits, unsigned, in units of 1/64 degree. Zero is 8 degrees below the start of the board's first sector, so the board's 40 degrees run from 512 to 3071 and the whole field covers 64 degrees.
* ``z`` is 12 bits, unsigned, in units of 1/16 cm. Zero is at z = -120 cm, so the 240 cm of the barrel run from 0 to 3839. The centred value is ``zc = z - 1920``.
* A phi bin is 0.125 degree, so ``bin = phi >> 3``. A z row is 1 cm, so ``row = z >> 4`` for 0 <= row < 240.

Sector ``s`` (0 to 3) owns layer-2 phi from ``512 + 640*s`` to ``1151 + 640*s``. Its layer-1 and layer-3 window is the 128 bins starting at absolute bin ``40 + 80*s`` (3 degrees below the sector). The local bin of a layer-1 or layer-3 hit is ``bin - (40 + 80*s)`` and the hit belongs to sector ``s`` when that value is in 0 to 127.

Hit word
--------

Every hit on the input links, in the hit lists and in the seeds is one 32-bit word.

============  ======  ==========================================================
Bits          Name    Meaning
============  ======  ==========================================================
31:30         layer   1, 2 or 3. Zero marks a pad word, which is never a hit.
29:24         module  module number within the layer, indexing the module table
23:12         phi     board-local phi, 1/64 degree
11:0          z       board-local z, 1/16 cm
============  ======  ==========================================================

Module table and hit conversion
-------------------------------

The host loads one entry per (layer, module), 64 modules per layer. Each entry is a radius ratio in unsigned Q1.16 (18 bits), computed by the table generator from the module radius ``r`` in mm as ``round(R * 65536 / r)`` with round half away from zero, where ``R`` is 250, 375 or 525.

* Layer 1 and layer 3 entries hold ``sigma = round(R_L * 65536 / r)``. The hit converter refers the hit's z to the nominal radius: ``zref = (zc * sigma) >>> 16``, then ``row = (zref + 1920) >>> 4``. A hit whose row falls outside 0 to 239 is not stored and counts as a z-range error.
* Layer 2 entries hold two ratios, ``rho1 = round(250 * 65536 / r2)`` and ``rho3 = round(525 * 65536 / r2)``. Layer-2 hits keep their raw phi and z.

A module entry of zero marks an absent module. Hits from it are dropped and counted.

r-z projection
--------------

There are ``NZ0`` z0 bins of 2 cm (ten now, eleven after the change), with edges ``e_k = -16*NZ0 + 32*k`` for k = 0 to NZ0, in 1/16 cm. For a layer-2 hit with centred ``z2c`` and ratio ``rho_L`` the projection of edge k onto layer L is::

    zp(L, k) = (z2c * rho_L + e_k * (65536 - rho_L)) >>> 16

which is ``e_k + (z2c - e_k) * R_L / r2`` in fixed point. The products fit 18 x 18 multipliers, and ``e_k * (65536 - rho_L)`` steps by a constant with k, so the RTL may use adders for it as long as the sum is the same integer.

The interval of z0 bin k on layer L is widened by a host-loaded margin ``M_L`` (1/16 cm) that covers the module-radius remainder and the vertex spread::

    lo(L, k) = min(zp(L, k), zp(L, k+1)) - M_L
    hi(L, k) = max(zp(L, k), zp(L, k+1)) + M_L
    rlo(L, k) = (lo + 1920) >>> 4,   rhi(L, k) = (hi + 1920) >>> 4

The band base row is ``base_L = min over k of rlo(L, k)``, a signed 9-bit value. Band row ``i`` of layer L (0 to ``N_L - 1``) is absolute row ``base_L + i``, and a row outside 0 to 239 reads as all zeros. The row set of bin k is the mask of band rows ``i`` with ``rlo <= base_L + i <= rhi``. A row above the last band row is lost. The layer-2 hit then counts once as a band clip, however many rows it lost, and the table generator makes this impossible for any table that it accepts.

Band rows: ``N_1 = NBANK1 = 9`` and ``N_3 = NBANK3 = 11`` for ten z0 bins, and 9 and 12 for eleven. Row sets, ``rows1`` and ``rows3`` are always in band-row order. Which bank holds a band row is internal to the engine.

Only some band rows can ever belong to a given z0 bin, because the bins step along the band in order. The table generator derives, for each bin, the envelope of band rows that any layer-2 radius from 362 to 384 mm and any margin up to one limit can give. Both layers take the same limit, which is the larger of 3 and the largest generated margin of either layer (4 with the defaults). The generator writes the envelope into the generated table package (``ENVELOPE1``, ``ENVELOPE3``) and rejects a table whose row sets leave it. The row set of bin k is cut to its envelope, and a cut counts as a band clip. The road finder wires only the band-row pairs that some bin's envelopes share.

Pattern store
-------------

Each layer's store is split into ``N_L`` banks by row: bank ``k`` holds the rows ``r`` with ``r mod N_L = k``, so any ``N_L`` consecutive rows lie in ``N_L`` different banks. A bank is one EBR in 1K x 18 true dual-port mode. Chunk ``c`` of row ``r`` holds local bins ``16*c`` to ``16*c + 15``, bit ``j`` of the chunk being bin ``16*c + j`` in data bits 15:0, and bits 17:16 are zero. It lives in bank ``r mod N_L`` at word address::

    {page[1:0], (r div N_L)[4:0], c[2:0]}

* The page steps once per event slot, through all four values. An event writes and searches only its own page.
* A hit sets its bit by read-modify-write in the one bank that holds its row: ``data = data | bit``. Back-to-back hits to one word are forwarded, so none is lost.
* During each slot a scrub zeroes every word of the page that the next slot will use, in the cycles in which the binner writes no bank. That page was last written three slots earlier, and its search has ended. The search of a slot starts only after the scrub has ended.
* A scrub that has not ended at the next slot start is abandoned, the scrub of the new next page begins, and a sticky scrub overrun flag is set until the next core reset. The words that it did not reach keep their bits, so the records of that page can differ from the model. "Sizes and margins" shows that a scrub always ends within its slot.
* After a core reset every word of every page is zeroed before the first event is accepted.

Neither the store nor the binner limits the number of layer-1 or layer-3 hits of an event.

A layer-1 or layer-3 hit goes through these checks in order, and the first that fails decides its counter: a layer that does not belong to its frame section (section error), an absent module, a local bin outside the sector window (not counted, because the hit belongs to other sectors), a row outside 0 to 239 (z-range error), and the section deadline (late). Only then is it written and listed. Section errors, absent modules and z-range errors are counted per link, and late hits per sector and layer.

Windows
-------

For each layer-2 hit with phi ``p2`` in sector ``s`` the window of layer L starts at local bin::

    start_L = ((p2 - W_L) >>> 3) - (40 + 80*s)

where ``W_L`` (at most 192) is the host-loaded half-width in 1/64 degree. The window is 49 bits wide. Bit ``j`` is local bin ``start_L + j`` and reads as zero at 128 and above. The chunks read are ``start_L >> 4`` to ``(start_L >> 4) + 3``, chunks 8 and 9 reading as zero, and the residual shift is ``start_L & 15``.

Roads and matches
-----------------

The road box is a fixed list of ``NROAD`` (365) pairs (a, b), 0 <= a, b < 49, ordered by a then b. The table generator publishes it as ``ROAD_A`` and ``ROAD_B`` in the generated table package, ``rtl/generated/tsf_tables_pkg.sv``, which the RTL compiles. The host cannot read the pairs back from the board. Each road has a host-loaded enable. For each z0 bin k the windows of the band rows in the row set are ORed, giving ``w1[k]`` and ``w3[k]``. Then::

    fired[r][k] = enable[r] & w1[k][a_r] & w3[k][b_r]

and road r matches when any bit of ``fired[r]`` is set. A match carries the layer-2 hit index, the road index, ``fired[r]``, and the band rows that hold its bits: ``rows1[i] = row1_i[a_r]`` and ``rows3[j] = row3_j[b_r]``, where ``row1_i`` is the window of band row ``i``.

Seed building
-------------

For a match the builder takes every pair of band rows (i, j) such that ``rows1[i]`` and ``rows3[j]`` are set and some bin k with ``fired[k]`` set has both i and j in its row sets. Pairs are taken with i ascending, then j ascending. For each pair it takes every layer-1 hit in the hit list of absolute row ``base_1 + i`` whose local bin is ``start_1 + a``, in list order, and for each of those every layer-3 hit in the list of row ``base_3 + j`` with local bin ``start_3 + b``, in list order. Each gives one seed. A triplet cannot come twice, because a (road, pair) is visited once per layer-2 hit.

The hit list of a row keeps the four hits of the row with the lowest keys, in key order, whatever order they arrived in. Every further hit of the row still sets its bit but is not listed, and counts as row overflow.

Seed word (112 bits), most significant first:

========  =========================================================
Bits      Meaning
========  =========================================================
111:108   lowest z0 bin k that has both band rows of the pair and fired
107:96    road index
95:64     layer-1 hit word
63:32     layer-2 hit word
31:0      layer-3 hit word
========  =========================================================

Order and budget
----------------

Layer-2 hits are searched in hit list order, which is the merge order below. Up to 112 layer-2 hits per sector are listed and the rest are dropped and counted. Matches of one hit are taken in ascending road index, and seeds in the order above.

The search is limited by a work budget of ``B = 160`` units, counted as follows. A layer-2 hit with no match costs one unit. A match costs one unit for each of its band-row pairs, or one per seed for a pair that gives more than one, so a pair without a seed (its rows' lists full) still costs one. When the next unit would exceed the budget, the search stops, which can cut a match part-way through its seeds. The layer-2 hit being worked on then counts as not searched. Whatever is left is not searched, the record is flagged as truncated, and the layer-2 hits that were not finished are counted. A record holds at most 64 seeds. Seeds beyond that are counted and not sent, but they still spend budget. The RTL must never be slower than this count, so its seeds do not depend on its pipeline. The forced stop of the event timing note also ends the search, and what it leaves is counted and flagged in the same way.

Hit keys and merge order
------------------------

Every link carries hits of every layer. The hit index of a word is its position among the hit words of its frame, from 0, and the layer-2 words continue the count after the layer-1/3 words. The key of a hit is ``{index[8:0], link[2:0]}`` (12 bits), and keys compare as unsigned integers, so a lower index comes first and a lower link breaks a tie.

* Layer-1 and layer-3 hits are binned in any order. Every result that depends on them (store bits, row lists, row overflow) depends only on the hits and their keys, never on their arrival order.
* The layer-2 hits of a sector are merged over the six links in ascending key order. The merge holds back a link that is ahead until every other link has delivered all its hits with a lower key, ended its frame, or is lost. This order is the layer-2 list order, the search order and therefore what the budget cuts.

Each link keeps its layer-2 hits in a waiting register per sector, so a hit held back for one sector never holds back the hits of the other sectors, and each merge passes one hit a cycle to its list.

A layer-2 hit is kept when the merge has released it by ``INPUT_DEADLINE``, that is when by that cycle every other link that is up has delivered all its words with a lower key, ended its frame or been lost. Kept hits still reach the list after the deadline, one a cycle, and are searched as usual. Every other layer-2 hit is dropped and counted as late in its sector. For this rule a hit word arrives ``RECEIVE_PATH`` (24) cycles after the last symbol of its block is at the pins, a header 24 cycles after its last symbol, and a link's position below ``n13`` counts as delivered with its header.

The RTL applies the rule as one cut key per slot. Six cycles before the deadline it takes, for each link, the key of the first word position that has not arrived at its hit FIFO, and the lowest of the six is the cut. A layer-2 hit with a key at or above the cut is dropped at the merge output. The hit FIFO is 4 to 10 cycles ahead of the model's arrival, so a block that reaches the pins within about three cycles of the boundary can be kept by one and dropped by the other. Every other hit is decided exactly as in the model.

A hit in the wrong section of its frame is dropped and counted as a section error.

Link symbols and framing
------------------------

A link carries one 12-bit symbol per core cycle: three data pairs at 480 Mb/s, each sending 4 bits per 120 MHz cycle, plus a 240 MHz forwarded clock. Pair ``i`` carries symbol bits ``4*i+3`` down to ``4*i``, most significant first in time. Between frames the link sends the idle symbol ``0x333``, which is also the training pattern for bit alignment (nibble ``0011`` on every pair). At least 16 idle symbols separate two frames. A frame counts as delivered once the 16 idle symbols after its trailer have been sent, because the receiver's capture path holds the last symbols until the forwarded clock moves them on. A link that stops within that gap may lose its trailer, and its sectors are then flagged.

Frames are built of blocks of eight symbols, which carry 96 bits or three 32-bit words. Word 0 is sent first and symbol 0 of a block carries its bits 95:84.

Input frame:

=========  ======================================================================
Block      Words
=========  ======================================================================
header     ``0xB0C1A5E5``; event number (23:0) with link number (7:4) and flags (3:0) below it, as ``{event[23:0], link[3:0], flags[3:0]}``; ``{n13[15:0], n2[15:0]}``
hits       the ``n13`` layer-1/3 words in any mix and order, then the ``n2`` layer-2 words, back to back in ``ceil((n13 + n2) / 3)`` blocks of three words. Only the last block is padded with zero words. A frame holds at most 264 hits.
trailer    ``0xE0F0A5E5``; ``{n13[15:0], n2[15:0]}``; CRC
=========  ======================================================================

``n13`` is the number of layer-1 and layer-3 hits and ``n2`` the number of layer-2 hits. A trailer whose counts differ from its header's is a format error. The layer-2 words of a link are interleaved over the four sectors, round-robin over the sectors that still have hits. The board does not depend on that order for its results, only for its timing.

Output record:

=========  ======================================================================
Block      Words
=========  ======================================================================
header     ``0xB0C15EED``; ``{event[23:0], sector[1:0], flags[5:0]}``; ``{seed_count[7:0], 24'h000000}``
seeds      ``seed_count`` seeds of ten symbols, each ``{8'h00, seed[111:0]}``
trailer    ``0xE0F05EED``; counters word; CRC
=========  ======================================================================

The counters word is ``{seeds_over[7:0], l2_unsearched[7:0], row_overflow[7:0], l2_overflow[7:0]}``, each saturating at 255, for that sector and event.

Record flags: bit 0 empty, bit 1 link lost, bit 2 missing mark, bit 3 truncated, bit 4 replay, bit 5 first event after a resynchronisation. The empty flag marks a record sent without a search (a lost link, a slot without a mark, the switch slot between live and replay, or a replay slot without a replay event). A slot without a mark never sets the link lost flag, also when no frame arrives in it, so its records are flagged empty and missing mark. A searched event without seeds has seed count zero and the empty flag clear.

The CRC is CRC-32 with polynomial ``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection and no final inversion, over the bits of every word after the header's sync word and before the CRC word, most significant bit first. The trailer's end word and counters word are therefore covered. A 64-seed record is 8 + 640 + 8 = 656 symbols.

Event timing
------------

Cycle 0 is the core cycle that samples the event's mark. The event timing note derives the frame start window and both input allowances at the pins, and the package constants that follow from them: ``SECTION_DEADLINE`` for the arrival of the last layer-1/3 hit at its router, ``INPUT_DEADLINE`` for the last layer-2 hit released by the merge, and ``LATENCY`` (``L``) for the record's first symbol. A hit that misses its deadline is dropped and counted as late.

Table registers
---------------

The tables sit on the 32-bit register bus at word addresses. Every table holds the default set from configuration on, so the board seeds without a host load. The table generator publishes the defaults in the generated table package beside the road list: ``SIGMA1``, ``SIGMA3``, ``RHO1``, ``RHO3``, ``W1``, ``W3``, ``M1``, ``M3``, ``LINK_SECTORS`` and ``ROAD_ENABLE``. A core reset leaves the tables as the host last wrote them.

==============================  ==========================================================
Address                         Contents
==============================  ==========================================================
``0x1000 + 64*(L-1) + m``       layer 1 and 3 modules: ``sigma`` in bits 17:0
``0x1040 + m``                  layer 2 module ``m``: ``rho1`` in bits 17:0
``0x10C0 + m``                  layer 2 module ``m``: ``rho3`` in bits 17:0
``0x1100``, ``0x1101``          ``W_1``, ``W_3`` (8 bits each)
``0x1102``, ``0x1103``          ``M_1``, ``M_3`` (8 bits each)
``0x1110 + n``                  link ``n``: mask of the sectors that it feeds, bits 3:0
``0x2000 + r/32``               road enables, bit ``r mod 32``
==============================  ==========================================================

Test vectors
------------

The vector writer (``tools/gen_vectors.py``, ``make vectors``) writes each case into ``tests/cases/<case>/``:

* ``case.json``: the case's parameters and one entry per event, listed below.
* ``link<N>.txt``: one line per event, ``<event> <symbols>``, with the frame as three-digit hex symbols separated by spaces, or ``<event> -`` when the link sends no frame.
* ``record<S>.txt``: one line per event with the expected record in the same form.
* ``tables.txt``: the register writes that load the tables, one ``<address> <data>`` pair of hex numbers a line.

Cycles in ``case.json`` are core cycles from the start of the run, except ``frame_starts``, which count from the slot's mark.

========================  ==========================================================================
Field                     Contents
========================  ==========================================================================
``case``                  case name, also its folder name
``description``           what the events hold
``generator``             the command that wrote the case
``seed``                  seed of the event generator
``tables``                name of the table set, ``default`` for the generated defaults
``events``                number of events
``slot_cycles``           960
``candidate_mark_cycle``  the mark that starts the flywheel's candidate, one slot before the first event
``link_ppm``              clock offset of each link in ppm
``receive_path``          cycles from the pins to a binner FIFO (24)
``section_deadline``      ``SECTION_DEADLINE``
``input_deadline``        ``INPUT_DEADLINE``
``stop_cycle``            forced stop of the road search
``event_list``            one entry per event, below
``conventions``           these rules in words, for a reader of the case alone
========================  ==========================================================================

========================  ==========================================================================
Event field               Contents
========================  ==========================================================================
``index``, ``event``      position in the case and event number
``mark_cycle``            cycle of the mark, ``null`` for a missing mark
``slot_cycle``            cycle 0 of the slot
``flags``                 any of ``missing_mark``, ``extra_mark`` and ``lost_link``
``extra_mark_cycle``      cycle of an extra mark, only with ``extra_mark``
``lost_links``            links that send no frame and stop their clock and data
``frame_starts``          for each link, the cycle after the mark at which its first header symbol is at the pins
``frame_start``           the earliest of ``frame_starts``
``hits_per_link``         hit words of each frame
``section_lengths``       ``n13`` of each frame
``late_hits``             the model's late layer-1/3 and layer-2 hits of the event, over the board
``format_errors``         the model's wrong-section hits of the event, over the board
``search_end``            the model's estimate of the cycle of each sector's last token, ``null`` for an empty record. A value past ``stop_cycle`` means that the forced stop may cut the record
``note``                  what the event tests, when it has a purpose of its own
========================  ==========================================================================

The first event of a case carries the resynchronisation flag in its records. The testbench checks records, latency and frame start times, and takes ``search_end`` only to decide which records the forced stop may cut.
