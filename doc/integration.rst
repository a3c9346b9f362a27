===============================
Saskatoon-RQE integration notes
===============================

Saskatoon-RQE is one of the four RaptorQ encoder slices of the line-card ASIC.
We deliver it as a hard block, ``rqe_top``, with the precode block abutting it
on the west and the packetizer across a channel to the east. The interface
specification defines the ports, handshakes and registers. These notes cover
what the chip has to provide and what it gets.

These notes describe release 1.1. It is release 1.0 (route 09, the layout of
commit ``7af4d1d``) with one ECO that adds the order error, STATUS bit 21, and
changes nothing else at the ports. The ECO placed 14 new cells and removed one
on route 09's routed database, kept every other cell and every pin where it
was, and routed 60 nets again (run record ECO 01). The figures come from that
layout, or from its sign-off in release 02, the run of ``make signoff`` on a
clean checkout of commit ``f18be3f``, and each table names its run. Where release 1.1 and release 1.0 differ, the difference is small,
and release 1.0's notes stay in the history at commit ``a4a2ea9``.
Release 1.2, the 1.55 GHz grade, release 1.3, its low-power release, and
release 1.4, release 1.3 with the output stall flag, fit the same slot, and
the last three sections give what differs for them.

The outline was fixed at RTL freeze and stays the same in every layout.
Release 02 passed every check of the sign-off command. Its DRC read 130
of the die's 648 windows, as the command does by default, and its LVS traced
the metal and vias to the cells' pins, because the kit has no LVS deck.

.. list-table:: Worst slack (release 02, extracted parasitics)
   :header-rows: 1

   * - Check
     - Slack
     - Worst path
   * - setup, SS, functional mode
     - +27.6 ps
     - inside the tuple generator, from a modulo remainder register to a
       tuple entry register
   * - hold, FF, functional and shift mode
     - +7.5 ps
     - between two scan flops, on the scan input

Outline and pins
================

.. list-table:: Outline (fixed at RTL freeze)
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - die
     - 355.320 x 177.660 um, origin at the south-west corner
   * - core
     - 351.000 x 173.340 um (642 rows), 2.160 um inside the die on every side
   * - bank row
     - sixteen SRAMs across the middle of the core, y 46.44 to 131.52 um

Every signal pin touches the die edge. The pin shapes are 0.084 x 0.024 um
on M4, 0.024 x 0.084 um on M5 and 0.032 x 0.070 um on M7. Positions in the
table are pin centres, and the north edge has no pins.

.. list-table:: Pins (release 1.1, abstract LEF, the same as release 1.0)
   :header-rows: 1
   :widths: 12 50 8 8 22

   * - Edge
     - Ports, in order along the edge
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``sym_data[255:128]``, bit 255 at the south end
     - 128
     - M4
     - y 2.316 to 35.724
   * - west
     - ``sym_valid``, ``sym_last``, ``sym_ready``, ``req_valid``,
       ``req_ready``, ``req_release``, ``req_last``, ``req_blk``,
       ``req_esi[23:0]``, from the south
     - 32
     - M4
     - y 36.012 to 44.172
   * - west
     - ``sym_data[127:0]``, bit 0 at the north end
     - 128
     - M4
     - y 133.836 to 175.356
   * - east
     - ``rep_data[127:0]``, bit 0 at the south end
     - 128
     - M4
     - y 2.316 to 36.828
   * - east
     - ``rep_valid``, ``rep_ready``, ``rep_last``, ``rep_esi[0:23]``, from
       the south
     - 27
     - M4
     - y 37.068 to 44.124
   * - east
     - ``rep_data[255:128]``, bit 128 at the south end
     - 128
     - M4
     - y 133.836 to 175.356
   * - south
     - ``reg_req``, ``reg_we``, ``reg_addr[0:11]``, ``reg_wdata[0:31]``,
       ``reg_ack``, ``reg_err``, ``reg_rdata[0:31]``, from the west
     - 80
     - M5
     - x 53.964 to 159.228
   * - south
     - ``rst_n``
     - 1
     - M5
     - x 172.668
   * - south
     - ``reg_clk``
     - 1
     - M7
     - x 175.760
   * - south
     - ``clk``
     - 1
     - M7
     - x 177.808
   * - south
     - ``reg_rst_n``
     - 1
     - M5
     - x 182.652
   * - south
     - ``scan_en``, ``test_mode``, then ``scan_in[n]`` and ``scan_out[n]``
       from chain 0, from the west
     - 34
     - M5
     - x 196.476 to 265.452
   * - top
     - ``VDD`` and ``VSS``
     - 2
     - M9
     - 65 straps each, see Power

The west and east pins sit in the two bands beside the bank row, because
macros fill both ends of the row up to the core edge.

Routing over the block
======================

The kit's M7 grid runs north and south at a 64 nm pitch from x = 0.016 um.
Every fourth track (tracks 0, 4, 8 and so on) is kept for the chip. None of our
wires or power vias lies on them, and the abstract leaves each one open over
the full height of the die in a gap 0.096 um wide. A minimum-width chip wire on
it then keeps the track spacing to our wires beside it. M8 and M9 carry our
power straps and M1 to M6 our own wiring. A chip wire on a reserved track
therefore crosses the block straight from the south edge to the north edge and
changes layer only outside the outline.

.. list-table:: Reserved tracks and the clock layer rule (release 1.1)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - reserved M7 tracks, at x = 0.016 + 0.256 k um
     - 1,388 (k = 0 to 1387)
   * - reserved tracks open in the abstract over the whole die height
       (abstract check)
     - 1,388
   * - our wires on reserved tracks (rule check)
     - 0
   * - clock trunk nets (clock nets above the leaf buffers)
     - 2,201
   * - trunk wires off M6 and M7 (rule check)
     - 0
   * - length of the other M7 tracks that reads free in the abstract
     - 43%

The abstract (``rqe_top.lef``) has obstructions on M1 to M7 only, drawn over
our own wiring there, and none on any other layer. Its supply pins are the
straps on M8 and M9. Between our wires, on M1 to M6 and on the M7 tracks that
are not reserved, the abstract reads free, as the last row of the table shows
for M7. That space is not offered to the chip. The chip must not route over the
block on M1 to M7 except on the reserved M7 tracks, and its router has to be
told so, because the abstract alone does not stop it. A later layout of the
block may fill that space.

The 43% is the share of the length of those tracks along which no M7 shape of
the abstract comes closer than half a wire width plus the M7 spacing
(0.048 um), the same test that the abstract check applies to the reserved
tracks.

Our clock trunks route on M6 and M7 only. On M7 they lie beside the reserved
tracks, and a chip wire on a reserved track can run 64 nm from one of our
trunks over a long stretch. Neither our sign-off nor the Liberty view sees that
coupling, and the chip's crosstalk analysis must include it, with our routed
DEF and SPEF. ``clk`` and ``reg_clk`` are M7 pins, each on the track midway
between two reserved tracks, and the chip's clock wires reach them on M7 from
the south.

Power
=====

Our grid ends in straps on M8 and M9, and the chip feeds it from above on M9.
Below them, M5 and M6 straps and the M1 and M2 cell rails carry the supply into
the rows. On M7 the grid has only the via stacks from M5 to M8, all off the
reserved tracks.

.. list-table:: Top straps (release 1.1, abstract LEF, the same as release 1.0)
   :header-rows: 1
   :widths: 8 12 8 38 14 20

   * - Layer
     - Direction
     - Width
     - Arrangement
     - Straps
     - Extent (um)
   * - M9
     - north-south
     - 1.6 um
     - VDD and VSS alternate with centres 2.688 um apart, 5.376 um pitch on
       each net, VSS first at x = 4.848, VDD last at x = 351.600. Pins in the
       abstract.
     - 65 VDD, 65 VSS
     - y 2.151 to 175.509
   * - M8
     - east-west
     - 1.6 um
     - a VSS and a VDD strap with 1.0 um between them in every 5.376 um, VSS
       first at y = 4.253, VDD last at y = 173.509. Pins in the abstract.
     - 32 VDD, 32 VSS
     - x 2.388 to 352.400

For the IR analysis we assume that the chip's bumps sit over the block as the
next table gives. The array is centred on the die, with a row over each band
and two over the bank row, and VDD and VSS pads alternate 25 um apart along
each row. Each bump is a 16 um pad, and it feeds the grid at the M9 straps of
its own net under the pad.

.. list-table:: Bumps assumed for IR (sign-off configuration)
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - VDD
     - VSS
   * - rows, 50 um apart
     - y = 13.83, 63.83, 113.83, 163.83 um
     - the same rows
   * - pad centres along a row
     - x = 27.66 + 50 k um, k = 0 to 6
     - x = 2.66 + 50 k um, k = 0 to 7
   * - feed points (M9 straps under the pads)
     - 84
     - 80

The static IR limit of 3% (21 mV at 0.7 V) on each rail covers the chip's drop
down to the bumps and ours below them together, because the two add. Our drop
takes the share in the table, and the chip's own drop must stay within what is
left. With bumps elsewhere these figures no longer hold, and we then run the
analysis again with the chip's bump map.

.. list-table:: Static IR drop (release 02, at TT, 206.1 mW on the workload run)
   :header-rows: 1
   :widths: 10 20 30 18 22

   * - Rail
     - Our worst drop
     - Worst point
     - Share of the 3%
     - Left for the chip
   * - VDD
     - 2.58% (18.0 mV)
     - request queue SRAM, at (9.5, 42.0) um
     - 86%
     - 0.42% (3.0 mV)
   * - VSS
     - 2.35% (16.5 mV)
     - register file ``u_rob.store[3]``, at (331.7, 160.8) um
     - 78%
     - 0.65% (4.5 mV)

These figures are estimates, because the macros' power comes from their
typical views and from the loads of the requirements (3.5 mW for each 256x128
SRAM and 1 mW for each smaller macro). The flow's own first look at the IR drop
reads lower, and we budget with sign-off's figures.

Power and IR under sustained traffic
------------------------------------

The figures above average the bench's whole workload run, which configures
the block for most of its length. Traffic fills only its last part, so on a
line card that encodes without pause the block draws more. Run record power
01 signs off each released layout again over the run's traffic window (from
the first repair word at the east pins to the last request accepted at the
west pins), over its load stretch (symbol loading alone) and over an idle
stretch. On the chip the next block loads while this one encodes, so the
sustained figure that we give adds the load's rise over idle to the traffic
window's, part by part, and scales each rail's drop from the traffic window's
by the power. That figure is an estimate. The macros' power rests on their
typical views in every column.

.. list-table:: Power at TT and worst static IR drop, whole run against sustained traffic (run record power 01)
   :header-rows: 1

   * - Release
     - Whole run
     - Traffic window
     - Sustained, estimate
     - IR left for the chip, sustained
   * - 1.0
     - 206.1 mW, 2.58% VDD, 2.35% VSS
     - 252.8 mW, 2.73% VDD, 2.50% VSS
     - 263.9 mW, 2.85% VDD, 2.61% VSS
     - 0.15% on VDD, 0.39% on VSS
   * - 1.1
     - 206.1 mW, 2.58% VDD, 2.35% VSS
     - 252.8 mW, 2.73% VDD, 2.50% VSS
     - 263.9 mW, 2.85% VDD, 2.61% VSS
     - 0.15% on VDD, 0.39% on VSS
   * - 1.2
     - 218.3 mW, 2.71% VDD, 2.50% VSS
     - 269.2 mW, 2.88% VDD, 2.67% VSS
     - 281.5 mW, 3.01% VDD, 2.79% VSS
     - none on VDD, 0.21% on VSS
   * - 1.3
     - 109.4 mW, 0.88% VDD, 0.80% VSS
     - 238.0 mW, 1.97% VDD, 2.29% VSS
     - 257.4 mW, 2.13% VDD, 2.47% VSS
     - 0.87% on VDD, 0.53% on VSS
   * - 1.4
     - not run
     - 238.0 mW, 1.97% VDD, 2.29% VSS
     - as release 1.3, not run
     - as release 1.3

The chip should budget the sustained column. In the traffic window every
SRAM is clocked in most cycles and the accumulators switch, so release 1.3's
gated SRAM clocks save far less there (90.1 mW of clock pins against 120.8 mW
in release 1.2) than over the whole run (11.4 mW). Release 1.2's sustained
drop on VDD reaches the 3% limit by our estimate, which leaves its chip no
share of the VDD budget, and its traffic window alone reads 2.88%.

Clocks
======

``clk`` runs at 1.45 GHz (689.6 ps) in functional mode and ``reg_clk`` at
250 MHz, with no phase relation between them. In shift mode both run at
100 MHz. The block's own trees carry each clock from its pin to every register
and SRAM clock pin of its domain. In the main tree the clock gates stay as
synthesis wrote them, one for each enable, and each gate drives all of its
registers wherever they are placed. Each SRAM clock pin hangs on a buffer of its
own at the leaf level of the register tree. Tuning passes then delay the early
branches to meet the latest one, which belongs to a bank's read gate whose
registers straddle the bank row. The design plan describes the tree in its
section Clocking. The skew is 35.2 ps at SS and about 30 ps at TT and FF, SRAM
pins included, and the slew at the register clock pins is at most 36.5 ps at
TT (release 02).

The table gives the insertion delay from each pin to the register clock pins,
with extracted parasitics. Each register counts at the mean of its early and
late arrival, with the constraints' input driver on the clock pin. The shift
mode gives exactly the same figures, since the trees are the same.

.. list-table:: Insertion delay in ps, functional and shift mode (release 1.1, clock reports; port registers from release 02)
   :header-rows: 1
   :widths: 11 8 10 10 10 10 18 23

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
     - Skew (with SRAM pins)
     - SRAM pins from the mean
     - Port registers from the mean, at most
   * - ``clk``
     - SS
     - 416.9
     - 435.7
     - 452.2
     - 35.2 (35.2)
     - -16.1 to +10.0
     - 13.4
   * - ``clk``
     - TT
     - 308.8
     - 324.2
     - 338.8
     - 30.0 (30.0)
     - -11.6 to +6.7
     - 12.5
   * - ``clk``
     - FF
     - 245.7
     - 260.7
     - 274.2
     - 28.6 (28.6)
     - -11.0 to +4.8
     - 16.1
   * - ``reg_clk``
     - SS
     - 149.1
     - 151.6
     - 152.6
     - 3.5
     - none
     - 2.2
   * - ``reg_clk``
     - TT
     - 112.4
     - 114.9
     - 118.7
     - 6.3
     - none
     - 2.2
   * - ``reg_clk``
     - FF
     - 91.5
     - 94.0
     - 99.1
     - 7.6
     - none
     - 2.2

The port budgets count from the mean arrival of each clock at our registers,
not from the clock pin. The Liberty views carry the insertion as a minimum and
a maximum clock tree path on each clock pin, the earliest and the latest
register without our derate, as the next table gives for a sharp edge at the
pin. The chip's tree should treat our clock pin as a sink whose insertion
delay is the midpoint of the two at the slew it delivers there, so that the
registers of the precode block and the packetizer are clocked when ours are on
average. For example, at SS the precode block's register should then be
clocked about 413 ps after a sharp edge at our ``clk`` pin, and ``sym_data``
has 280 ps from that edge to reach our west pins. This use of the views has not
been tried in a chip session.

.. list-table:: Clock tree paths in the Liberty views, rising edge at 0 ps slew, in ps (release 1.1 views)
   :header-rows: 1

   * - Corner
     - ``clk`` minimum
     - ``clk`` maximum
     - ``clk`` midpoint
     - ``reg_clk`` minimum
     - ``reg_clk`` maximum
     - ``reg_clk`` midpoint
   * - SS
     - 385.8
     - 440.5
     - 413.2
     - 129.5
     - 139.7
     - 134.6
   * - TT
     - 289.7
     - 329.8
     - 309.8
     - 99.1
     - 108.7
     - 103.9
   * - FF
     - 232.0
     - 268.6
     - 250.3
     - 81.9
     - 92.2
     - 87.0

The two tables measure differently. The clock reports read the constraints
with their input driver on the clock pin and take each register at the mean of
its early and late arrival, while the views give the earliest and the latest
arrival from the pin itself. At SS the midpoint of the views is 413.2 ps and
the mean of the reports 435.7 ps. The chip should use the views.

Port budgets
============

Each budget is the part of the ``clk`` or ``reg_clk`` period that the chip has
outside the block, on both the inputs and the outputs of the interface. The
minimum delay outside is 0 in every case, so an input must not change before
the mean clock edge at the block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside, each way
     - Load on our outputs
   * - symbol and request links (west)
     - 280 ps
     - 2 fF
   * - repair output (east)
     - 320 ps
     - 10 fF
   * - register port (south)
     - 1.8 ns of the 4 ns period
     - 4 fF

For example, ``sym_data`` must reach the west pins within 280 ps of the clock
edge, and ``sym_ready`` reaches the pins early enough to leave the precode block
280 ps for its wire and setup. The block's inputs are timed with a
``BUFx2_ASAP7_75t_L`` driver.

Resets
======

``rst_n`` resets the main domain and ``reg_rst_n`` the register port. Both are
asynchronous and active low at the pins, and the chip needs no synchronizer
for them. Inside, each pin passes through a two-flop synchronizer into each of
the two domains, and on ``clk`` every unit then takes its reset from a register
of its own, one cycle later. Either reset can be asserted alone, and the two
may assert and end in any order.

.. list-table:: Resets (interface specification)
   :header-rows: 1
   :widths: 12 20 34 34

   * - Reset
     - Held low for at least
     - Ports while in reset
     - After the reset ends
   * - ``rst_n``
     - 32 ns, both clocks running
     - ``sym_ready``, ``req_ready`` and ``rep_valid`` are low from the eighth
       ``clk`` edge after ``rst_n`` falls. Register accesses that need ``clk``
       end with ``reg_err``.
     - The ready outputs rise within eight ``clk`` cycles. Accesses that need
       ``clk`` may end with ``reg_err`` for four more ``reg_clk`` cycles.
   * - ``reg_rst_n``
     - 32 ns, both clocks running
     - ``reg_ack`` is low from the fourth ``reg_clk`` edge after ``reg_rst_n``
       falls.
     - An access whose ``reg_req`` is still high is served.

The minimum of 32 ns is eight ``reg_clk`` periods. It clears both
synchronizers and every handshake between the domains, for either reset alone
or both together.
At power-up the chip holds both resets low for at least that long with both
clocks running, and releases them in either order. The host's first access
that needs ``clk`` (the V tables, COMMIT, STATUS or COUNT) comes at least four
``reg_clk`` cycles after ``rst_n`` has ended, or is retried on ``reg_err``.

After ``rst_n`` the precode block must start again with word 0 of symbol 0 of a
new block, which loads into buffer 0, and a block that was cut short is sent
again from its start. The requester sends nothing for the old blocks, and the
host commits a set for each new block. The V tables keep their contents. After
``reg_rst_n`` alone traffic goes on, and the host writes the staged set again
before its next commit.

Precode block and requester
===========================

The precode block sends each block as its L = W + P intermediate symbols in
index order, four words a symbol with word 0 first, and raises ``sym_last`` on
the final word. Blocks alternate between buffers 0 and 1 from reset, and STATUS
bit 8 tells which buffer comes next. The block holds ``sym_ready`` low while
that buffer is still in use, so the precode block simply waits.

The requester names the buffer of each request in ``req_blk`` and marks the
last request of a block with ``req_last``. A block that needs no more symbols
is ended with a release request. Every block must be committed before its
requests run, a block that is only released included, because a release waits
for the commit like any other request. Requests may be sent before the block has
finished loading, and requests of the two loaded blocks may be interleaved.
Blocks must be ended in the order they were loaded, because a violation can
hang the block until ``rst_n``. From release 1.1 on, STATUS bit 21 tells the
host that this happened (interface specification, section Order error). The
bit stays set until ``rst_n``, which also clears the hang, so software that
finds the encoder stopped should read STATUS before it resets the block.

Packetizer
==========

The packetizer receives each repair symbol as four words in request order, with
the ESI on each word and ``rep_last`` on word 3. It may hold ``rep_ready`` low
for as long as it needs, and the block then stops taking requests once its
buffers fill. A symbol that is part way out when ``rst_n`` asserts is cut short,
so the packetizer discards any symbol that it has not seen end with
``rep_last``.

Configuration sequence
======================

1. After power-up, write the four V tables (1,024 words at 0x400 to 0x7FF).
   This is done once, because both resets keep them.
2. For each block, write the staged set (K, KP, J, W, P and P1).
3. Commit it to the buffer the block will load into (COMMIT, 0x010). While that
   buffer still holds the previous block the commit ends with ``reg_err``, and
   the host retries once STATUS shows the buffer uncommitted.
4. Send the block and its requests. The requests wait until the buffer is both
   loaded and committed, so steps 3 and 4 may overlap.

For a block with K' = 10, RFC 6330 gives J = 254, S = 7, H = 10 and W = 17, so
L = 27, P = 10 and P1 = 11. The staged set is then K (10 or fewer), KP = 10,
J = 254, W = 17, P = 10 and P1 = 11, and the block is 108 words.

Test
====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` 1.45 GHz, ``reg_clk`` 250 MHz
   * - scan shift
     - 1
     - 1
     - both 100 MHz
   * - scan capture
     - 0
     - 1
     - from the tester

Every flop is on one of 16 scan chains, from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 14 hold the ``clk`` flops and chain 15 the
``reg_clk`` flops, so no chain crosses clocks.

.. list-table:: Scan chains (release 1.1, chain list of the hand-off set)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0, 1, 4, 5, 6, 8, 9, 10, 12, 13
     - ``clk``
     - 1,105
   * - 7, 11, 14
     - ``clk``
     - 1,106
   * - 2
     - ``clk``
     - 1,107
   * - 3
     - ``clk``
     - 1,108
   * - 15
     - ``reg_clk``
     - 227

A load takes as many shift cycles as the longest chain has flops, 1,108.

In shift mode the tester has 3 ns of the 10 ns period outside the block on
every port, counted from the mean clock arrival as in functional mode, as
``rqe_top.shift.sdc`` of the hand-off set gives.
``scan_out[n]`` repeats ``scan_in[n]`` one chain length later, because a
buffer or an inverter at the end of each chain undoes the inversions of the
scan flops. Chain 2 is the exception in release 1.1. The ECO's flop added one
more inversion to it and the chain's end was left as it was, so its
``scan_out`` gives ``scan_in`` inverted. Inside a chain each flop holds its bit inverted or not by its
position. The chain list of the hand-off set (``rqe_top.scan_chains.txt``)
gives each flop's chain, position and polarity for pattern generation. With
``test_mode`` high the reset pins drive the internal resets directly, so the
tester controls reset during capture. The chip must hold ``scan_en`` and
``test_mode`` low in functional operation.

Macros
======

The block contains 25 SRAM macros of the kit. All their pins are internal, and
their clocks come from our tree.

.. list-table:: Macros (route 09 macro placement report, unchanged in release 1.1)
   :header-rows: 1
   :widths: 20 8 24 14 34

   * - Master
     - Count
     - Use
     - Size (um)
     - Place (um)
   * - ``fakeram_256x128``
     - 16
     - bank store, two per bank
     - 16.72 x 84
     - bank row, x 26.6 to 353.1, y 46.4 to 131.5
   * - ``fakeram7_256x32``
     - 4
     - V tables
     - 8.36 x 42
     - west end, x 2.2 to 23.9, y 47.5 to 132.7
   * - ``fakeram7_64x28``
     - 1
     - request queue
     - 14.63 x 6
     - west end, x 2.2 to 16.8, y 38.9 to 44.9
   * - ``fakeregfile_64x64``
     - 4
     - reorder buffer
     - 8.36 x 28
     - east end, x 314.2 to 335.9, two at y 2.2 to 30.2 and two at y 146.9 to
       174.9

Each macro has a single typical Liberty view (0.7 V, 25 C), which we use at
every corner with a 10% derate on its delays. Every figure that rests on a
macro's timing or power is therefore an estimate. The table lists those in
these notes.

.. list-table:: Figures that rest on the typical macro views (release 1.1 and release 02)
   :header-rows: 1
   :widths: 36 26 38

   * - Figure
     - Value
     - Reason
   * - setup slack at SS of the worst path into an SRAM
     - +25.3 ps (release 1.1, flow)
     - The path ends at an address pin of a V-table SRAM, and the SRAM's
       setup time comes from its typical view. The worst path of the flow,
       inside the tuple generator, has +24.4 ps.
   * - power on the workload run at TT
     - 206.1 mW (release 02)
     - The macros' power, 181.8 mW of the total.
   * - static IR drop
     - 2.58% on VDD, 2.35% on VSS (release 02)
     - The same power.

The kit ships no simulation model that matches the 64x28 SRAM or the 64x64
register file. A netlist simulation of the block needs our models of their
ports from ``rtl/models`` instead.

Hand-off views
==============

``make views`` builds the hand-off set of release 1.1 from the ECO's routed
database into ``build/eco/views``, under the names of the table, and that of
release 1.0 into ``build/views``. It writes ``MANIFEST`` last,
with the name, size and sha256 of each file, and only once the check of the
abstract and the checks of both SDC files have passed. The first line of the
manifest names the commit that built the set.

.. list-table:: Hand-off set (release 1.1)
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - File
     - Content
   * - GDS
     - ``rqe_top.gds``
     - The block's layout with the cells, fillers and macros merged in.
   * - DEF
     - ``rqe_top.def``
     - The final placement and routing.
   * - netlist
     - ``rqe_top.v``
     - The routed Verilog netlist, with the scan chains stitched.
   * - LEF
     - ``rqe_top.lef``
     - The abstract, with signal pins, supply pins on M8 and M9, and
       obstructions on M1 to M7 with the reserved M7 tracks left open.
   * - Liberty
     - ``rqe_top.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - Timing model of the routed block in functional mode, one per corner.
   * - SPEF
     - ``rqe_top.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - The routed parasitics. The three files are the same, because the kit has
       one set of extraction rules.
   * - SDC
     - ``rqe_top.func.sdc``, ``rqe_top.shift.sdc``
     - The constraints of each mode for the routed block, as plain commands in
       ps and fF. The port delays count from the register whose clock arrival
       is nearest the mean, named by ``-reference_pin``.
   * - chain list
     - ``rqe_top.scan_chains.txt``
     - Chain, position and polarity of every scan flop.
   * - rule report
     - ``rqe_top.rules.rpt``
     - The counts of the customer rules on the final database, all zero, with
       its checksum and commit.
   * - manifest
     - ``MANIFEST``
     - Name, size and sha256 of every file above.

Each SDC reads alone against the netlist and the kit's views without a
warning, which ``make views`` checks.

What the Liberty view leaves out
--------------------------------

The Liberty views are timing models of the routed block at each corner, written
from the functional constraints without their input driver. They describe the
block at its pins, with the following limits.

* The clock insertion is carried as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` on ``clk`` and ``reg_clk`` (see Clocks), without
  our on-chip variation derate.
* The setup and hold arcs of the inputs include our derates, 5% on cells and
  wires and 10% on the SRAMs. The clock-to-output arcs carry no derate. The
  chip should therefore derate the block instance's delays by 0.95 early and
  1.05 late and leave its setup and hold checks as they are. This has not been
  tried in a chip session.
* Each output has an early and a late arc. The early one is marked by a
  condition that is always true, and a reader that takes both as plain arcs
  gets the right early and late figures.
* ``rst_n`` and ``reg_rst_n`` come out as plain setup arcs to both clocks.
  Our constraints time them as asynchronous inputs, within one ``clk`` period
  (689.6 ps) of the pin and with no hold check, and the chip must constrain
  them that way itself.
* Functional mode only. ``scan_en`` and ``test_mode`` have no arcs, because
  the functional constraints hold them at 0, and the scan ports carry
  functional arcs only. The shift mode is in ``rqe_top.shift.sdc`` and our
  sign-off, and has no model.
* Paths inside the block. These appear only as a minimum period and a minimum
  pulse width on each clock pin, and hold inside the block is not modeled.
  Paths between ``clk`` and ``reg_clk`` are all internal crossings. Our own
  sign-off covers them.
* Power. The views hold no leakage or internal power, and the chip takes our
  figure from the macro section.
* Crosstalk. The arcs count coupling capacitance as grounded, without
  crosstalk delay or noise, and a chip wire on a reserved track is in none of
  our analyses.
* The clock trees beyond their insertion. The skew among our registers and the
  offset of the port registers are folded into the port arcs.
* The macros' own corners, as the macro section says.

Our outputs were closed at the loads of the port-budget table. The arcs follow
the load up to each output's limit in the views (46 to 369 fF), and the chip's
analysis sees what a heavier load costs.

.. list-table:: Internal limits in the Liberty views, in ps (release 1.1 views)
   :header-rows: 1

   * - Clock pin
     - SS
     - TT
     - FF
   * - ``clk`` minimum period
     - 665.2
     - 541.9
     - 510.4
   * - ``reg_clk`` minimum period
     - 804.7
     - 578.2
     - 455.6

Release 1.2, the 1.55 GHz grade
===============================

Release 1.2 is a faster grade of release 1.1 for line cards that need more
repair bandwidth. It has release 1.1's function, ports, pin positions and
order, outline, reserved tracks, supply straps and scan modes, so it fits the
same slot of the chip, and its abstract has release 1.1's pins exactly
(``make views`` checks them pin for pin). It is a new layout with its own
clock tree, so everything in these notes that follows from the clock differs,
as this section gives. Its figures come from the grade's layout (run records
grade 01 and grade 02, layout G3) and its sign-off in the release run
(run record release 03), and its hand-off set is built into
``build/grade/views``.

Clock
-----

``clk`` runs at 0.6451 ns (1550.1 MHz) in functional mode. ``reg_clk`` stays
at 4 ns and both clocks run at 100 MHz in shift mode. The chip's neighbours of
the block run at the grade's clock too. The port budgets outside the block
stay as they are in ps (280 ps west, 320 ps east, 1.8 ns south), which leaves
344.1 ps inside for the west links and 304.1 ps for the repair output. The
crossing and reset bounds inside the block are one ``clk`` period, 645.1 ps.

The grade's tree is designed from the floorplan (design plan, section Release
1.2: the 1.55 GHz grade). Its insertion is about 100 ps shorter than release 1.1's, so the chip
must balance its tree to the grade's own Liberty view, not to release 1.1's.
A chip tree balanced for release 1.1 would clock our registers about 85 ps
early against the neighbours, which eats the west links' budget and the
packetizer's hold.

.. list-table:: Insertion delay in ps, functional and shift mode (grade, clock reports)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
     - Skew (with SRAM pins)
     - SRAM pins from the mean
   * - ``clk``
     - SS
     - 315.6
     - 338.5
     - 367.4
     - 51.8 (51.8)
     - -14.1 to +12.5
   * - ``clk``
     - TT
     - 235.0
     - 259.3
     - 287.3
     - 52.3 (52.3)
     - -10.7 to +11.8
   * - ``clk``
     - FF
     - 189.9
     - 214.6
     - 243.1
     - 53.3 (53.3)
     - -11.6 to +13.2
   * - ``reg_clk``
     - SS
     - 157.2
     - 180.9
     - 190.3
     - 33.2
     - none
   * - ``reg_clk``
     - TT
     - 117.1
     - 135.5
     - 143.2
     - 26.2
     - none
   * - ``reg_clk``
     - FF
     - 94.4
     - 109.9
     - 116.9
     - 22.4
     - none

.. list-table:: Clock tree paths in the grade's Liberty views, rising edge at 0 ps slew, in ps
   :header-rows: 1

   * - Corner
     - ``clk`` minimum
     - ``clk`` maximum
     - ``clk`` midpoint
     - ``reg_clk`` minimum
     - ``reg_clk`` maximum
     - ``reg_clk`` midpoint
   * - SS
     - 291.7
     - 362.4
     - 327.1
     - 137.8
     - 179.0
     - 158.4
   * - TT
     - 218.9
     - 286.1
     - 252.5
     - 104.0
     - 135.7
     - 119.9
   * - FF
     - 177.9
     - 245.9
     - 211.9
     - 84.9
     - 111.6
     - 98.3

At SS the ``clk`` midpoint is 327.1 ps, 86.1 ps before release 1.1's 413.2 ps,
and the ``reg_clk`` midpoint is 23.8 ps later than release 1.1's, because the
grade's tuning delays the early branches of ``reg_clk`` too. As for release
1.1, the chip should treat our clock pins as sinks whose insertion is the
midpoint at the slew that it delivers there.

Port budgets and port registers
-------------------------------

The budgets outside the block are release 1.1's, in ps, and count from the
mean clock arrival at our registers. Sign-off holds the registers on port
paths within 5% of the period (32.3 ps) of that mean at every corner. In the
grade they lie within 24.8 ps at SS, 19.7 ps at TT and 20.8 ps
at FF (release 03). The output registers' clock gates hang on the
trunk ends of the tree for that reason.

Power and IR
------------

.. list-table:: Power on the workload run at TT, by part, from sign-off's per-instance list with the limits' macro loads (sign-off ECO 02 and sign-off grade 03, estimates)
   :header-rows: 1

   * - Part
     - Release 1.1
     - Release 1.2
   * - SRAM clock pins (29)
     - 112.9 mW
     - 120.8 mW
   * - macro loads of the limits for the IR analysis
     - 65.0 mW
     - 65.0 mW
   * - macro enable and data pins, and macro leakage
     - 3.8 mW
     - 3.8 mW
   * - clock tree
     - 8.1 mW
     - 11.5 mW
   * - registers
     - 12.0 mW
     - 12.8 mW
   * - logic
     - 3.9 mW
     - 4.1 mW
   * - cell leakage
     - 0.3 mW
     - 0.4 mW
   * - total
     - 206.1 mW
     - 218.3 mW

Each row is taken once, rounded to 0.1 mW. The earlier form of this table
counted the leakage twice, once in each group and once in its own row, and
summed 3.5 mW over the total (run record lp 01).

.. list-table:: Static IR drop (release 03, at TT, the bumps of release 1.1)
   :header-rows: 1

   * - Rail
     - Our worst drop
     - Left for the chip
   * - VDD
     - 2.71%
     - 0.29%
   * - VSS
     - 2.50%
     - 0.50%

Test
----

The grade has the same 16 chains, modes and test pins as release 1.1, with
its own order of flops (the chain list of its hand-off set). No chain of the
grade inverts. Chains 0, 1, 4, 6, 7, 9, 10, 12 and 13 hold 1,105 flops,
chains 5, 8, 11 and 14 hold 1,106, chains 2 and 3 hold 1,107, and chain 15
holds the 227 ``reg_clk`` flops, so a load takes 1,107 shift cycles.

Hand-off set
------------

``make views`` builds the grade's set into ``build/grade/views`` with the
same files and checks as release 1.1's. The Liberty and SPEF files are at SS,
TT and FF with the grade's period, the functional SDC is the grade's and the
shift SDC is release 1.1's. The abstract's pins are checked equal to release
1.1's, pin for pin.

Release 1.3, the low-power grade
================================

Release 1.3 is release 1.2 with its power recovered. It has release 1.2's
function, ports, pin positions and order, outline, reserved tracks, supply
straps, scan modes, period and port budgets, so it fits the same slot of the
chip, and its abstract has release 1.2's pins exactly (``make views`` checks
them pin for pin). Every SRAM clock pin now runs only in the cycles in which
its macro is accessed, and the layout carries spare cells for a later
metal-only fix. Its figures come from layout L2 (run records lp 01 and lp
02) and its sign-off (sign-off lp 01), and its hand-off set is built into
``build/lp/views``.

Power and IR
------------

.. list-table:: Power at TT by part, mW: the whole workload run (sign-off grade 03 and sign-off lp 01) and sustained traffic (run record power 01), estimates
   :header-rows: 1

   * - Part
     - Release 1.2, whole run
     - Release 1.3, whole run
     - Release 1.3, traffic window
     - Release 1.3, sustained
   * - SRAM clock pins (29)
     - 120.8
     - 11.4
     - 90.1
     - 98.4
   * - macro loads of the limits for the IR analysis
     - 65.0
     - 65.0
     - 65.0
     - 65.0
   * - macro enable and data pins, and macro leakage
     - 3.8
     - 3.6
     - 6.6
     - 6.7
   * - clock tree, with the SRAM gates
     - 11.5
     - 12.0
     - 20.2
     - 20.6
   * - registers, with the spare flops
     - 12.8
     - 12.9
     - 24.4
     - 25.8
   * - logic
     - 4.1
     - 4.1
     - 31.5
     - 40.5
   * - cell leakage
     - 0.4
     - 0.4
     - 0.3
     - 0.3
   * - total
     - 218.3
     - 109.4
     - 238.0
     - 257.4

.. list-table:: Static IR drop of release 1.3 (sign-off lp 01 and run record power 01, at TT, the bumps of release 1.1)
   :header-rows: 1

   * - Rail
     - Whole run
     - Traffic window
     - Sustained, estimate
     - Left for the chip, sustained
   * - VDD
     - 0.88%
     - 1.97%
     - 2.13%
     - 0.87%
   * - VSS
     - 0.80%
     - 2.29%
     - 2.47%
     - 0.53%

Over the whole run the block draws about half of release 1.2's current,
because the SRAM clocks follow the accesses and the bench's workload
configures the block for most of its run. Under sustained traffic the banks
are accessed in most cycles, the accumulators and the reorder buffer switch,
and the block draws 238.0 mW in the traffic window and about 257 mW with the
next block loading. That is over release 1.3's 195 mW goal, and the chip
should budget it and its IR drop, not the whole-run figures. The gates still
save about 31 mW of SRAM clock power against release 1.2 in the same window
(run record power 01).

Clock
-----

The tree is release 1.2's design with each SRAM pin behind its own clock
gate, so the insertion moves by a few ps and the chip balances its tree to
release 1.3's own Liberty view. In shift mode the gates are open and every
SRAM clock runs as in release 1.2.

.. list-table:: Insertion delay in ps, functional and shift mode (release 1.3, clock reports)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
     - Skew
     - SRAM pins from the mean
   * - ``clk``
     - SS
     - 322.4
     - 343.8
     - 372.8
     - 50.4
     - -15.4 to +19.6
   * - ``clk``
     - TT
     - 243.0
     - 262.7
     - 292.5
     - 49.5
     - -16.8 to +14.1
   * - ``clk``
     - FF
     - 196.5
     - 216.5
     - 248.2
     - 51.7
     - -19.9 to +14.8
   * - ``reg_clk``
     - SS
     - 175.6
     - 191.3
     - 206.0
     - 30.4
     - none
   * - ``reg_clk``
     - TT
     - 133.2
     - 146.0
     - 157.2
     - 24.0
     - none
   * - ``reg_clk``
     - FF
     - 108.6
     - 120.0
     - 129.3
     - 20.7
     - none

Sign-off's skew figure reads 50.6, 49.6 and 51.8 ps at SS, TT and FF, and
the port registers lie within 20.0 ps of the mean arrival at every corner.

.. list-table:: Clock tree paths in release 1.3's Liberty views, rising edge at 0 ps slew, in ps
   :header-rows: 1

   * - Corner
     - ``clk`` minimum
     - ``clk`` maximum
     - ``clk`` midpoint
     - ``reg_clk`` minimum
     - ``reg_clk`` maximum
     - ``reg_clk`` midpoint
   * - SS
     - 299.9
     - 365.9
     - 332.9
     - 160.4
     - 198.8
     - 179.6
   * - TT
     - 227.7
     - 289.2
     - 258.5
     - 122.6
     - 152.1
     - 137.4
   * - FF
     - 186.0
     - 246.4
     - 216.2
     - 100.8
     - 125.5
     - 113.2

At SS the ``clk`` midpoint is 332.9 ps, 5.8 ps later than release 1.2's
327.1 ps, and the ``reg_clk`` midpoint 21.2 ps later than release 1.2's.
A chip tree balanced for release 1.2 clocks our registers about 6 ps early,
which the chip should take out by balancing to release 1.3's view.

Test
----

Release 1.3 has the same 16 chains, modes and test pins as release 1.2, with
its own order of flops and the 128 spare flops among them. Chain 0 holds
1,113 flops, chains 1 and 4 to 14 hold 1,114, chain 2 holds 1,115, chain 3
holds 1,116, and chain 15 holds the 227 ``reg_clk`` flops, so a load takes
1,116 shift cycles. No chain inverts.

Spare cells
-----------

The hand-off set lists the 640 spare cells (``rqe_top.spare_cells.txt``) with
their cell, place, clock region and, for flops, their chain and position.
Each of the 16 regions has 40 spares in four clusters: eight SDFHx1 scan
flops, eight NAND2x1, eight NOR2x1, four each of INVx1, BUFx2, AOI21x1 and
AOI22x1, and their tie cells. Every gate input is tied to the level that
lets the other inputs through. A spare flop has D tied low, its clock on the
nearest leaf of the tree and its scan pins in a chain, so a fix that uses it
routes no clock but must take it out of its chain or keep the chain's order
in the chain list. The kit's scan flops have no reset, so a fix that needs
one takes a spare NOR2. One spare flop came out as SDFHx2.

Release 1.4, the output stall flag
==================================

Release 1.4 is release 1.3 with one more status bit, the output stall flag in
STATUS bit 22 (interface specification, section Output stall flag). It was
made as a metal-only ECO on layout L2: 17 of L2's spare cells were connected
and 37 nets were routed again, and every cell, the clock tree, the pins, the
outline and M7 to M9 stayed as they were (run record ECO2 01). Its figures
come from that layout and its sign-off (sign-off ECO2 01), and its hand-off
set is built into ``build/eco2/views``. The abstract has release 1.3's 691
pins exactly, so release 1.4 drops into release 1.3's slot without a change
at the chip, and a chip that reads STATUS bit 22 as 0 on release 1.3 reads
the flag on release 1.4.

Reading the flag
----------------

The flag is set at every ``clk`` edge at which a repair word is offered and
not taken (``rep_valid`` high, ``rep_ready`` low). A STATUS read returns it
and clears it, so each read tells whether the receiver held the output back
since the previous read. A stall at the read's own sampling edge sets the
flag again, so a stall is never lost between two reads. ``rst_n`` clears the
flag and ``reg_rst_n`` alone does not, so a host that resets only the
register port still sees the stalls of the traffic before it. A STATUS read
that ``reg_rst_n`` cuts short may clear the flag without showing it. A host
that polls STATUS to watch the packetizer's back-pressure should therefore
read it once after ``rst_n`` to start from a known point and take each 1 as
one or more stalls in the interval since the previous completed read.

Masks
-----

The ECO changes M1 to M6 and V1 to V5 and leaves the base layers, V6 to V8
and M7 to M9 as in release 1.3. M6 and V5 carry one changed net, the
``rep_ready`` port buffer's output, whose one M6 segment moves by 0.3 um
where the stall term taps it. The reserved M7 tracks, the straps and the
clock trunks are untouched. The hand-off set lists the changed masks by layer
and net (``rqe_top.changed_masks.txt``) and the spare cells with the 17 used
ones marked (``rqe_top.spare_cells.txt``).

.. list-table:: Release 1.4 against release 1.3 (sign-off ECO2 01 and sign-off lp 01)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup at SS (sign-off)
     - +24.4 ps
     - +22.0 ps
   * - hold at FF (sign-off)
     - +3.5 ps
     - +3.5 ps
   * - clock skew at SS, TT and FF (sign-off)
     - 50.6, 49.6 and 51.8 ps
     - 50.5, 49.6 and 51.75 ps
   * - power in the traffic window, TT
     - 238.035 mW
     - 238.040 mW
   * - IR drop in the traffic window, VDD and VSS
     - 1.97% and 2.29%
     - 1.97% and 2.29%
   * - cells
     - 119,349, 640 of them spares
     - 119,349, with 17 spares and 5 of their tie cells in use

Release 1.4's sign-off judges its power and IR in the traffic window, with
release 1.3's window figures as bounds, and the new logic adds 0.005 mW there.
The chip should budget release 1.3's sustained figures for it (section Power
and IR under sustained traffic), which were not measured again on the ECO's
layout. The change's own paths have +31.7 ps from the ready port, +58.6 ps
from the sample's registers and +132.2 ps from the flag to the read register
at SS.
The Liberty views, the SPEF and the SDC are written again from the ECO's
layout, and they differ from release 1.3's only by the new nets.

Test
----

The flag's flop is the spare flop ``spare_5_38_flop``, which was already in
chain 12 at position 158. Its scan input and clock stay as they were, so the
chains, their order and their lengths are release 1.3's, and no chain
inverts. Its clock leaf is driven by a buffer with no gate on its way from
``clk``, so it runs in every functional cycle.
