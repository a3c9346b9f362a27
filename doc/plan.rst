=========================
Saskatoon-RQE design plan
=========================

Saskatoon-RQE generates RaptorQ repair symbols (RFC 6330) for one of the four
encoder slices of the line-card ASIC. The precode block upstream solves each
source block and streams its intermediate symbols to us. A repair symbol is the
XOR of the intermediate symbols that its tuple names, so the block is a tuple
generator in front of a wide gather-and-XOR engine. It is one flat level,
``rqe_top``, on ASAP7 at 1.45 GHz, with 25 SRAM macros and seven accumulator
slots. Synthesis at RTL freeze gives 86,726 cells, and the routed layout
of route 09 holds 122,043 standard cells.

A symbol is 128 bytes and travels as four 256-bit words, word 0 first. The store
holds two blocks of up to 256 intermediate symbols, so one block loads while
the other encodes. Ports, handshakes and registers are specified in the
interface specification, and the chip-level view is in the integration notes.
Figures worked out before synthesis are called estimates, measured figures
name the run that made them, and figures that include an SRAM path rest on the
kit's abstract, typical-only macro models.

Data flow
=========

Symbols enter on the west, land in the bank store, are gathered through the
crossbar into accumulator slots, and leave in request order on the east.
Requests enter on the west beside the symbols and drive the tuple generator.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Unit
     - Module
     - Job
   * - symbol load
     - ``rqe_sym_load``
     - Registers the symbol link and writes each word into its bank. Keeps the
       buffer states and loads buffers 0 and 1 in strict alternation from reset.
   * - request queue
     - ``rqe_req_queue``
     - Holds 64 requests (ESI, buffer, last, release) in one single-port 64x28
       SRAM, with a bypass when empty and a skid register.
   * - tuple generator
     - ``rqe_tuple``
     - Computes the ISI and the tuple of RFC 6330 section 5.3.5.4 from the four
       V tables, one 256x32 SRAM each. Holds the head request until its buffer
       may run, and allocates a slot and a reorder-buffer entry.
   * - slot (``NUM_SLOTS``)
     - ``rqe_slot``
     - Walks the tuple into neighbor indices, requests bank reads, and XORs
       the four words into its accumulator. Holds the crossbar select of each
       of its word positions.
   * - scheduler
     - ``rqe_sched``
     - One picker per bank over all slot requests, with rotating priority.
   * - bank (8)
     - ``rqe_bank``
     - Two 256x128 SRAMs used as one 256-bit word, the SRAM address register
       and the read data register.
   * - reorder buffer
     - ``rqe_rob``
     - 16 symbols in four 64x64 two-port register files, the ESI tags, the
       output register and the repair counter.
   * - register port
     - ``rqe_regs``
     - Request/acknowledge port on ``reg_clk``, staged set, commits, V-table
       access, status, and the crossings to ``clk``.

The wrappers ``rqe_sram_256x128``, ``rqe_sram_256x32``, ``rqe_sram_64x28``,
``rqe_rf_64x64``, ``rqe_clock_gate`` and ``rqe_sync`` hide the macros, the
clock-gating cell and the synchronizer flops. The kit has no usable simulation
model for the 64x28 SRAM or the 64x64 register file, so we write behavioral
models of their ports for simulation only.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0.6896 ns (1.45 GHz)
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1
     - scan shift through the 16 chains

Setup is timed at SS, 0.63 V, 100 C and hold at both SS and FF, with 5% OCV
derates, 21 ps of setup uncertainty and 8 ps of hold uncertainty on both
clocks. The SDC clocks carry the names of their ports.

Store layout
============

Each of the eight banks is two 256x128 SRAMs, the low half holding bits 127:0
and the high half bits 255:128. Word ``w`` (0 to 3) of intermediate symbol
``i`` (0 to 255) in buffer ``k`` lives in bank ``(i + w) mod 8`` at row
``{k, i[7:3], w}``. For example, word 2 of symbol 13 in buffer 1 is in bank 7
at row 0x86.

A symbol's four words therefore sit in four different banks, and each bank row
holds exactly one word of one buffer. A tuple with eight neighbors needs at most eight
cycles of reads from idle banks, wherever its neighbors fall. A load writes one
word a cycle and takes that bank's SRAM port for the cycle. The scheduler masks
the bank (``load_mask``), so gathers on it wait one cycle. Because the load and
the gathers use different buffers, they cannot touch the same row.

Buffers and commits
===================

Each buffer ``k`` (0 or 1) has a load state (free, loading, loaded), a
committed flag, an ended flag, an outstanding count and its committed
configuration set. The table gives what sets and clears each of them.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Field
     - Set by
     - Cleared by
   * - loading
     - the first word of a block, in the buffer the loader is due to fill next
     - the free, ``rst_n``
   * - loaded
     - ``sym_last``, or the 1,024th word of the block
     - the free, ``rst_n``
   * - committed
     - an accepted commit for buffer ``k``
     - the free, ``rst_n``
   * - ended
     - a request with ``req_last`` or ``req_release`` leaving the queue head
     - the free, ``rst_n``
   * - count
     - +1 in the cycle a request that is not a release leaves the queue head
     - -1 when that request's slot writes its first word into the reorder
       buffer, and ``rst_n``

The buffer is freed in the cycle after it is both ended and at a count of zero.
The free returns it to free and clears committed and ended. ``sym_ready`` is
low while the buffer the loader fills next is neither free nor loading.

A request waits at the head of the queue until its buffer is loaded, committed
and not ended, and a release request waits in the same way even though it
makes no symbol. The host therefore commits a set for every block, including a
block that is only released. If a release could leave on an uncommitted buffer,
a commit meant for the next block in that buffer would be accepted while the
released block was still there, and the release's free would then clear it.
The next block would wait for a commit that the host had already made.

Counting at the head, in the same cycle as the end, closes the gap in which a request has left the queue but has not yet
reached a slot. Otherwise a buffer could be freed under a request still in the
tuple generator.

Two cases show why both the count and the ended flag are needed. Suppose block
A in buffer 0 has a request with 32 neighbors just before its last request,
which has four. The last request finishes about 20 cycles sooner, but the count
holds buffer 0 until the long one has read its last word, so the next block
cannot overwrite it. Now suppose block C, the next block for buffer 0, has its
first request at the head while A is still draining. Buffer 0 is still loaded
and committed, but it is ended, so C's request waits for A to finish and for C
itself to load and commit.

Blocks must be ended in the order they were loaded, and the result of a
violation can be a hang until ``rst_n``. The testbench asserts the rule on its
requester. Release 1.0 does not detect a violation. Release 1.1 records it in
an order error flag beside the buffer states, read as STATUS bit 21. The flag
is set at the edge where a last or release request of buffer ``k`` leaves the
head while the other buffer is loaded, not ended and due for the next load,
which means it holds the older block. Only ``rst_n`` clears it, and nothing
else in the design changes. The interface specification gives the rule in
full, in its section on the order error.

Configuration sets
------------------

The register port holds a staged set of K, K', J, W, P and P1 on ``reg_clk``
that software writes at any time. A commit for buffer ``k`` copies it into that
buffer's committed set on ``clk``. The commit is refused with ``reg_err`` while
buffer ``k`` is committed, which keeps a commit for the next block from landing
on the block still running, and when the staged set is illegal. A legal set
has W of at least 3, P of at least 1, P1 from P to 2P and at least 2, W + P of
at most 256, K of at least 1 and K of at most K'.

The requirements name K', W, P and P1. We also need K, because the ISI is the
ESI below K and ESI + K' - K above it, and J, because the tuple uses J(K').
The ``clk`` logic reads only the committed sets, which only ``rst_n`` clears,
so a reset of the register port alone cannot change the set under a running
tuple.

The V tables are written through the register port and serve both buffers. A
V-table access takes one read slot from the tuple generator, so a tuple issued
around a write may see the old or the new word.

Tuple generator
===============

The generator follows RFC 6330 section 5.3.5.4. With the committed set of the
request's buffer it computes::

    X  = ESI                      if ESI < K
       = ESI + K' - K             otherwise (25 bits)
    A  = 53591 + 997 * J, plus 1 if that is even
    B  = 10267 * (J + 1)
    y  = (B + X * A) mod 2^32

    v  = Rand[y, 0, 2^20]
    d  = min(Deg[v], W - 2)
    a  = 1 + Rand[y, 1, W - 1]
    b  = Rand[y, 2, W]
    d1 = 2 + Rand[X, 3, 2]        if d < 4
       = 2                        otherwise
    a1 = 1 + Rand[X, 4, P1 - 1]
    b1 = Rand[X, 5, P1]

where ``Rand[z, i, m]`` is the XOR of ``V0[(z + i) mod 256]``,
``V1[(floor(z / 2^8) + i) mod 256]``, ``V2[(floor(z / 2^16) + i) mod 256]``
and ``V3[(floor(z / 2^24) + i) mod 256]``, reduced mod ``m``. Note that the
seeds differ. The calls for v, a and b use y, and the calls for d1, a1 and b1
use the ISI itself. The ISI needs 25 bits because an ESI of 2^24 - 1 with K'
above K gives an ISI of 2^24, and bit 24 then reaches the V3 index.
``Deg[v]`` is the smallest ``j`` with ``v < f[j]``, over the 31 thresholds
``f[0]`` to ``f[30]`` of RFC 6330 section 5.3.5.2, which are typed into the RTL.
With K' = 10, W - 2 is 15 and clamps about 6% of tuples.

The generator issues one read a cycle to all four V tables, in the order a1,
b1, a, b, v, and then d1 only when d is below 4. The product X * A is formed
behind the request's front register, and y is first needed by the third read.
Whether d is below 4 is known two cycles after the read of v, which is when the
d1 read goes out. A shared pipelined unit reduces each 32-bit XOR modulo its
9-bit divisor (W - 1, W, P1 - 1 or P1), and the modulo 2^20 is a bit select.
A tuple therefore takes six reads, or five when d is 4 or more, and this sets
the throughput.

Each slot expands its tuple into neighbor indices as RFC 6330 section 5.3.5.3
gives them. The LT part is ``b``, then ``d - 1`` more of ``b = (b + a) mod W``.
The PI part first steps ``b1 = (b1 + a1) mod P1`` while ``b1`` is at least P,
gives ``W + b1``, and then ``d1 - 1`` times steps once and skips the same way
before giving ``W + b1``. A repeated index cancels, as XOR does. The bound P1
of at most 2P ends the PI skip loop for any a1. With ``g = gcd(a1, P1)`` the
walk visits all values congruent to ``b1`` mod ``g``, and the smallest of them
is below ``g``, which is at most P1 / 2 and so at most P. Without the bound,
W = 17, P = 10, P1 = 22, a1 = 11 and b1 = 10 cycle through 10 and 21 forever.

Slots, scheduler and crossbar
=============================

A slot takes at most one word per word position per cycle, so it can take four
words a cycle from four different banks. Its walker produces one neighbor index
a cycle into a short window, and each word position gathers its own word of
each neighbor in that window. Word positions can therefore run ahead of one
another, which is how the gathers are reordered around busy banks.

Each bank's picker chooses one (slot, word position) request a cycle with
rotating priority. A pick in cycle ``t`` is registered as the SRAM address in
``t + 1``, the SRAM output appears in ``t + 2``, the bank read register holds
it in ``t + 3``, and the crossbar and XOR write it into the accumulator at the
end of ``t + 3``. The slot carries a registered delay line from the grant
to that cycle, with the crossbar select for each word position (one-hot over
the eight banks).

The crossbar is an AND-OR select per destination bit over the eight bank read
registers, followed by the XOR into the accumulator. At seven slots that is
7 x 4 x 256 = 7,168 destination bits with eight sources each. A finished slot
offers its four words to the reorder buffer, one word a cycle, and can take a
new tuple as soon as it offers word 0. Each word position of the new tuple
waits until the reorder buffer has taken that word of the old result.

The tuple generator sits at the west end and the slots are spread along the
bank row, so the issue is registered. The generator picks the lowest free slot
from a registered copy of each slot's ``slot_free``, and in the next cycle the
chosen slot starts from its own bit of a one-hot issue register, with the tuple
fields registered beside it. A slot just picked stays masked until its own
``slot_free`` has fallen.

Reorder buffer
==============

An entry is allocated in request order when the tuple issues, so the head of
the buffer always belongs to the oldest outstanding request. A finished slot
writes its four words into its entry at address ``{tag, word}`` of the four
64x64 register files, which together give 256 bits a row and 16 entries of four
words. The output register reads the head entry in order and keeps the ESI tag
beside each word. If the output stalls, the buffer fills, the slots stop, and
``req_ready`` falls in turn.

Resets
======

Both resets are asynchronous at the pins. Each passes through a two-flop
synchronizer into its own domain and then acts synchronously, because ASAP7 has
no scan flop with an asynchronous reset. Each reset is also synchronized into
the other domain, where it holds the crossing handshakes in reset on both sides.
On ``clk`` each unit takes the synchronized reset through a register of its
own, one cycle later, so the reset is buffered within each unit rather than
from one net across the core. With ``test_mode`` high the pins drive the
internal resets directly, for scan capture.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Reset
     - Clears
     - Leaves alone
   * - ``rst_n``
     - request queue, tuple generator, slots, scheduler, reorder buffer, buffer
       states (all free, uncommitted, not ended, counts zero, next load buffer
       0), committed sets, repair counter
     - V tables, bank contents, everything on ``reg_clk``
   * - ``reg_rst_n``
     - staged set (all fields 0) and the register-port state
     - committed sets and all of the ``clk`` domain, so traffic goes on

The ready outputs and ``reg_ack`` are driven low while their domain is in
reset, so no port accepts a transfer while the logic behind it is in reset. A
transfer made before the reset reaches the logic is dropped with everything
else in flight. After ``rst_n`` the precode block and the requester restart. The
next word on the symbol link is word 0 of symbol 0 of a new block, and it goes
into buffer 0. Without this rule the rest of an interrupted block would load as
if it were a new block.

Minimum length
--------------

Either reset, alone or with the other, must be held low for at least 32 ns
with both clocks running. The length comes from the slower clock, ``reg_clk``
at 4 ns. The reset reaches the register domain through two synchronizer stages,
which take up to three periods (12 ns) once the asynchronous edge is counted.
The handshake on the other side then has to settle. Its level, cleared by the
reset, crosses back through a second two-stage synchronizer in up to another
three periods (12 ns). That gives 24 ns, and we round up to eight ``reg_clk``
periods, or 32 ns, which is about 47 periods of ``clk``. The ``clk`` side needs
far less, because its synchronizer takes about 2 ns and the synchronous resets
clear the pipeline registers in one edge.

Latency
=======

The requirement is 40 cycles from a request at the west pins to the first word
of its symbol at the east pins, for a symbol of eight or fewer neighbors, with
no other request in flight, no block loading, no V-table access and the output
ready. We count from the edge that accepts the request to the edge that
transfers word 0 of its symbol.

The table follows a request whose symbol has eight neighbors and no PI skip
steps, edge by edge as the design is built. The operand that arrives last at
the tuple entry is b, from the fourth V-table read.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edges
     - Cycles
   * - input register, queue bypass, head leaves into the front register
     - 0 to 2
     - 2
   * - ISI in the front register, first V-table read (a1)
     - 2 to 3
     - 1
   * - reads of b1 and a, read of b
     - 3 to 6
     - 3
   * - SRAM read, XOR register and modulo pipeline for b, into its entry
     - 6 to 14
     - 8
   * - slot pick and issue register, slot start
     - 14 to 16
     - 2
   * - walker start, first request and first grant
     - 16 to 18
     - 2
   * - the other seven neighbors, one grant a cycle
     - 18 to 25
     - 7
   * - SRAM address register, SRAM read, bank read register, crossbar and XOR,
       result offered
     - 25 to 29
     - 4
   * - reorder buffer write register, output register, transfer of word 0
     - 29 to 31
     - 2
   * - total
     -
     - 31

The d1 read, when d is below 4, lands before b and adds nothing. Fewer
neighbors take a cycle less each, and each PI value that the walker skips adds
one cycle. With P1 prime and P of at least 3, a symbol skips at most P1 - P
values. Other legal sets can skip a few more, and every set with P1 - P of at
most 9, which includes every RFC 6330 set of L at most 256, still stays within
the bound.
A set with a wider gap can take more than 40 cycles. The latency run of the
testbench reports the worst over its requests, eight-neighbor symbols with
nine skips on a set with P1 - P of 9 among them, as
``FIGURE first_word_cycles``.

Throughput
==========

The tuple generator sets the rate. A tuple takes six reads when d is below 4
and five otherwise. From the degree thresholds, ``v < f[3]`` has a probability
of 704294 / 2^20 = 0.672, so a tuple takes 0.672 x 6 + 0.328 x 5 = 5.67
cycles on average. At the requirement's one symbol per six cycles the output
carries 1024 bits x 1.45 GHz / 6 = 247.5 Gb/s, and at the average of 5.67 it
carries about 262 Gb/s. The figure is for random ESIs; other mixes, such as
tuples whose neighbors share banks, can be slower.

The other resources have room, as the table shows. The mean degree is about
4.8 LT neighbors plus 2.3 PI neighbors, so a symbol needs about 29 word reads.

.. list-table::
   :header-rows: 1

   * - Resource
     - Cycles per symbol
   * - tuple generator (the limit)
     - 5.67
   * - banks, 8 words a cycle (7 while a block loads)
     - 3.6 (4.1)
   * - reorder buffer write port
     - 4
   * - output link
     - 4

A slot is held from issue until its word 3 is taken, about 18 cycles for a
symbol of mean degree, so about 18 / 5.67 = 3.2 slots are busy on average. The
requirements expect throughput to fall roughly in proportion below eight slots.
In this design it should not fall until about four, and the workload run at the
chosen ``NUM_SLOTS`` is what decides. At seven slots it gives 258.8 Gb/s
(sign-off 02).

The workload run of the testbench sends random ESIs against a block of L near
256, with the output always ready. It measures a sustained window of at least
1,000 symbols after the first 32 and reports ``FIGURE repair_gbps``, which must
be at least 247.0.

Sizing
======

``NUM_SLOTS`` sets the number of accumulator slots, 8 planned and 4 to 12
accepted. The first estimate, by part, was this.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells (8 slots)
   * - slots (accumulators, crossbar, XOR, walker)
     - 69,000
   * - bank read registers and bank control
     - 3,000
   * - scheduler
     - 2,500
   * - tuple generator
     - 6,000
   * - symbol load and request queue
     - 1,500
   * - reorder buffer and output
     - 4,500
   * - register port and crossings
     - 2,500
   * - total
     - 89,000

The first synthesis (synth 01) corrects it. Eight slots come to about 96,600
cells, not 89,000, because a slot with its share of the scheduler and the
reorder buffer takes about 10,200 cells rather than 8,600.

.. list-table::
   :header-rows: 1

   * - ``NUM_SLOTS``
     - Cells (synthesis)
   * - 6
     - 76,200
   * - 7
     - 86,400
   * - 8
     - 96,600

``NUM_SLOTS`` is the value, from 4 to 12, that comes nearest 85,000 cells among
those that meet every target, throughput included. Seven slots give 86,400
cells and about 259 Gb/s on the workload run, so ``NUM_SLOTS`` is 7. Nothing is
added or cut to reach a size.

Floorplan
=========

The floorplan follows the data flow from west to east, with the bank store as
a row across the middle of the core.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128`` (banks)
     - 16
     - 16.72 x 84
     - 22,472
   * - ``fakeram7_256x32`` (V tables)
     - 4
     - 8.36 x 42
     - 1,404
   * - ``fakeram7_64x28`` (request queue)
     - 1
     - 14.63 x 6
     - 88
   * - ``fakeregfile_64x64`` (reorder buffer)
     - 4
     - 8.36 x 28
     - 936
   * - total
     - 25
     -
     - 24,900

The sixteen bank SRAMs stand unrotated in one row, 84 um tall. The two halves
of a bank face each other across a pin channel of about 5 um. The low half is
mirrored (MY), which puts its read pins at the bottom of its pin edge, and the
high half is flipped (MX), which puts them at the top. A bank is then
2 x 16.72 + 5 = 38.4 um wide and the row 8 x 38.4 = 307.5 um. The channels
carry pin escapes only and are placement blockages, because rows that short
beside a macro get no well taps. Pins leave on M4 into the channel and reach
the bands on M5 over the macros, which block only M1 to M4.

The south band under the row holds bits 127:0 of the bank read registers,
crossbar, XOR and accumulators, and the north band over it holds bits 255:128.
In each band the crossbar is sliced by bit along the row, so bank data runs
east and west on M4 and M6, and the slot selects and enables cross the row
north to south on M5 and M7 over the macros. Slot control and the scheduler sit
in the south band near the middle, which keeps the pick loop short. The request
queue and the tuple generator sit at the west end near the input pins. The V
tables stand in the row at its west end, two high in two columns. The bands
are over 42 um tall, but a V table in a band would fill 42 um of it beside the
input pins and cut the band in two, while in the row it costs nothing (place
01). The reorder buffer sits at the east end next to the output pins, two
register files in each band. The register port logic sits on the south edge,
and the main clock enters at the middle of the south edge.

Routing demand in a band is an estimate worth keeping in view. Each band
carries 8 x 128 = 1,024 bank-bit nets, averaging about a third of the row, or
about 105 mm of wire. A band 41 um tall has about 460 mm of M4 and M6 track
along the row, so the crossbar alone takes about a quarter of it.

Minimum core
------------

With the V tables in the row, two columns of two at the west end, the row is
307.5 + 2 x 8.36 + 5 = 329 um long. Allowing
for halos, the core must be at least about 332 um wide, and at 2:1 it is then
166 um tall, with bands of 41 um. Below that the row does not fit.

Outline
-------

The outline is a rectangle twice as wide as tall, fixed at RTL freeze from the
synthesized cell area at 63% starting utilization. Utilization counts the
macros with the cells, so with ``A_cells`` the synthesized cell area and
``A_macros`` = 24,900 um2 the core area is::

    A_core = (A_cells + A_macros) / 0.63

The die of height ``H`` and width ``2H`` keeps a margin ``m`` on every side for
the pins and the edge of the grid, and ``m`` is 2.16 um (eight rows) in this
plan. Solving ``(2H - 2m)(H - 2m) = A_core`` gives::

    H = (3m + sqrt(m^2 + 2 A_core)) / 2

The core height is then rounded to the nearest whole row of 0.27 um, which
moves the utilization by less than 0.1%. For example, the plan's estimate of
12,000 um2 of cells gives ``A_core`` = 58,571 um2, ``H`` = 174.4 um and a die of about
348.8 x 174.4 um. The core is 344.5 x 170.1 um (630 rows), with bands of about
43 um.

At RTL freeze (commit ``e372533``) synthesis gives 86,726 cells with 13,473.6
um2 of cell area, so ``A_core`` = (13,473.6 + 24,900.3) / 0.63 = 60,910.9 um2
and ``H`` = 177.7 um. Rounded to 642 rows the core is 351.000 x 173.340 um, and
the die is 355.320 x 177.660 um (63,126 um2) at 63.07% starting utilization.
This outline is now fixed, and later netlists are placed in it.

The minimum core of 332 x 166 um (55,112 um2) corresponds to about 9,800 um2 of
cells. The first synthesis checks its area against that figure. If the area
falls below it, the bank row and the 63% rule cannot both hold, and the
floorplan goes back to review.

Pins
----

The symbol and request links, 288 pins in all, are on the west edge, and the
repair output, 283 pins, is on the east edge. Both use M4. The register port and
the test pins are on the south edge on M5, the register port west of the middle
and the test pins east of it. The clock and reset pins are at the middle of the
south edge. ``clk`` and ``reg_clk`` are on M7, off the reserved tracks, so their
nets meet the clock layer rule from the pin on.

Clocking
========

The main tree enters at the middle of the south edge. Above the leaf buffers it
routes on M6 and M7 only, with the vertical trunks on M7 off the reserved tracks
and the horizontal spans along the bands on M6. Leaf buffers in each band drive
the flops of their slice, and each SRAM clock pin in the nearby channels has a
buffer of its own at the same level of the tree. The skew in the main domain
must stay within 60 ps. The port registers at the west and east ends must also
sit within 30 ps of the mean clock arrival at every corner, so the tree
balances the two ends of the row against the middle, about 175 um away.

The tree is built in three steps.

1. The SRAM clock pins leave the tree while it is built. The tree builder
   would otherwise balance them as macros with their own insertion delay,
   which put them 15 ps either side of the registers.
2. The tree builder builds both trees. Each SRAM clock pin then gets a buffer
   of its own beside it, fed from the net that feeds the nearest leaf buffer,
   so it hangs on the register tree at the leaf level.
3. The tree builder balances by its own measure, which left about 50 ps
   between the registers by the mean of the early and late arrival, the measure
   of the port budgets and of sign-off. We even it out on that measure in up to
   eight passes. Each pass walks down from the root and delays, by one small
   buffer, the largest branches whose latest pin stays at least 20 ps before
   the latest pin of the tree, so no pass moves the latest arrival by much.

Each clock gate keeps all of its registers. A bank's read gate, for example,
drives 256 registers that straddle the bank row over up to 220 um, so its
branch is the latest in the tree and the tuning delays the rest to meet it.
Copies of such gates in each band and stretch of the row shortened these
branches and took 80 ps off the mean insertion, but our equivalence check
could not pair the registers behind the copies (sign-off 03), so the gates
stay as synthesis wrote them.

The clock wires are estimated on M5 for the tuning. On route 07, with the
stock tree, the estimated arrivals matched the routed ones within 10 ps in
every region of the core. Estimating on M6, where the trunks run, built the
same tree and only moved the estimates.

On route 09 the flow gave the 29 SRAM and register-file clock pins a buffer
each and added 1,473 tuning buffers in eight passes. Its skew is 35.2, 30.0
and 28.7 ps at SS, TT and FF, the SRAM pins sit between 16.1 ps before and
10.1 ps after the mean arrival, and the mean insertion at SS is 435.5 ps
(clock 01).

The ``reg_clk`` tree is small. It enters beside ``clk`` and serves the register
port logic on the south edge west of the middle, under the same layer rule.
The clock-pin slew at the typical corner must stay within 60 ps in both trees,
and we build them to meet that at the slow corner.

``scan_en`` reaches all scan flops and the test pins of the clock gates, so it
gets a buffer tree. It is constant 0 in ``func`` and is timed only in
``shift`` at 100 MHz.

Port budgets
============

Port delays count from the mean clock arrival at the registers. The inside
budget of a port path is the period less the outside delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside
   * - symbol and request links, inputs and ready outputs
     - 280 ps
     - 689.6 - 280 - 21 = 388.6 ps
   * - repair output, outputs and ``rep_ready``
     - 320 ps
     - 689.6 - 320 - 21 = 348.6 ps
   * - register port, each way
     - 1.8 ns
     - 4000 - 1800 - 21 = 2,179 ps

A port register may sit up to 30 ps from the mean arrival, and the late derate
takes another 5%, so the west links keep about 340 ps and the repair output
about 300 ps for cells and wire. All outputs come straight from flops at the
edge, which leaves clock-to-output and a short wire. We plan the input
registers of the west links to load every cycle, with only their valid flags
using the handshake, so that ``sym_valid`` and ``req_valid`` each drive one
flop. ``rep_ready`` enables the
282 output flops at the east edge, which is a fanout tree of about four levels
inside the 300 ps. The minimum outside delay is 0 on all ports, so each input
path must exceed the hold uncertainty plus the port register's offset from the
mean, and hold buffers may be needed at the FF corner.

Design margins
==============

The limits are those of the specification. The block must also keep passing
after a metal ECO and a run on another machine, so the flow aims inside them
by margins of its own, each sized by what we saw move between runs.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Figure
     - Limit
     - Aim
     - Derivation
   * - main clock skew at SS
     - 60 ps
     - 45 ps or less
     - With the stock tree the skew moved from 40 to 55 ps between placements
       of the same settings, so 15 ps is kept back. The tuned tree gave 30 to
       36 ps over four placements (clock 01).
   * - setup slack at SS in sign-off
     - 0
     - +15 ps or more
     - Sign-off read between 2.3 ps below and 3.7 ps above the flow's last
       slack, and a metal ECO or a new placement moved the worst path by
       about 10 ps. The repair rounds aim at 20 ps before routing and 8 ps
       after it.
   * - hold slack at FF in sign-off
     - 0
     - positive
     - Repair aims at 5 ps, and sign-off read 1.8 ps less than the flow on
       the same layout, so about 3 ps remain.

The record of sign-off allows 2% of the period, 13.8 ps, between a run and the
recorded figures. A re-run of the same commit is expected to give the same
layout, since the flow repeats exactly at a fixed thread count, and the four-
and eight-thread runs of routes 08 and 09 also came out the same.

Timing plan
===========

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Path
     - Why it is hard
     - Treatment
   * - bank read register to crossbar, XOR and accumulator
     - One cycle by design. 2,048 source bits fan out 28 ways, and a bank bit
       runs up to about 310 um along its band, through padding and the lost M7
       tracks.
     - About four gate levels, sliced by bit along the row, bank read
       registers at the read pins, SLVT here first.
   * - scheduler pick loop (request, pick, grant, next request)
     - Eight pickers over 28 requesters, and a grant must update its requester
       in the same cycle.
     - The SRAM address is registered after the pick, so the loop holds only
       the pick and the update. Slot control and pickers sit together near the
       middle of the south band.
   * - V-table read to modulo to Deg
     - 32-bit remainder by a 9-bit divisor, then a 31-way compare.
     - Pipelined inside the latency budget.

The 40-cycle bound pins the tuple and gather pipeline, so extra stages cannot
absorb the first two paths. The crossbar logic is an 8-to-1 AND-OR and an XOR,
about 150 ps at SS, which leaves roughly 450 ps of the period for
clock-to-output, setup, uncertainty, derate and the wire along the band. The
routed layouts show that the longest bank bit fits, and in setup 01 the worst
bank-to-slot path kept 68.6 ps at SS. SLVT is limited to 25% of instances and
goes first to this path. Route 09 uses 8.3%. The padding rule widens the
five-input AND-OR cells that synthesis may choose for the crossbar, which adds
to the density of the bands.

Two more paths cross the whole row and get a full cycle each. Load data runs
from the west input register to the write registers of every bank, and
result words run from the slot slices to the reorder buffer at the east end.
If either misses, one register on the way costs a cycle of latency, which the
margin covers.

Customer rules
==============

The fab and the top-level team add three rules to the kit for yield and for the
chip's own routing over the block.

* Every fourth M7 track is reserved for the chip and carries none of our wiring.
* Clock nets above the leaf buffers route on M6 and M7 only.
* Every cell with five or more input pins gets one site of padding on each side.

The rule script reads the installed kit at build time and writes routing
obstructions on the reserved tracks, the layer range for the clock trunks and
the padding on each qualifying cell master. It changes no kit file, and the
kit's decks still apply. The check script reads the final database and
counts wiring on reserved tracks, trunk clock wiring outside M6 and M7, and
cells that lack their padding. All three counts must be zero.

Power
=====

The grid uses the cell rails, straps on M5 and M6, and the main straps on M8
and M9. M7 carries only the via stacks between M6 and M8, placed off the
reserved tracks. The M5 straps over the macros connect to their M4 supply pins.

Static IR drop must stay within 3% on each rail, which is 21 mV at the nominal
0.7 V. The analysis loads each 256x128 SRAM with 3.5 mW and each smaller macro
with 1 mW, so the bank row alone draws 56 mW and the other macros 9 mW, about
93 mA at 0.7 V. The cells add their share from the workload run's activity.
The bank row carries the densest load, so the M5 and M6 straps are closest over
the row and the channels.

Test
====

Every flop is on a scan chain, 16 chains in all. The ``reg_clk`` flops form
chain 15 on their own, so no chain crosses clocks, and the ``clk`` flops share
chains 0 to 14, balanced in length. No chain ends on a synchronizer's first stage.
The route and port buffer to ``scan_out`` would load the flop that has to
resolve metastability. Clock gates take ``scan_en`` on their test pin, so gated
flops are clocked during shift. Shift runs at 100 MHz on both clock ports.
The chains are stitched by location after the first global placement, and
``scan_out`` is tied low in the RTL until then.

Verification
============

The reference model follows RFC 6330 section 5.3.5 and is written from this
plan. Its tests cover the cases that the formulas single out: odd J,
K' = 10 where W - 2 clamps d, d below and above 4, the PI skip loop, and an ISI
above 2^24. The self-checking testbench is written from the interface
specification by someone other than the RTL's author. It loads
pseudo-random V tables through the register port, because the RTL does not
depend on their values. Its workload and latency runs report the two figures
above and fail when either misses its target, so the netlist runs hold the
design to both.

Release 1.2: the 1.55 GHz grade
===============================

Release 1.2 is a faster grade of release 1.1 for line cards that need more
repair bandwidth. ``clk`` runs at 0.6451 ns (1550.1 MHz, rounded down so
that the grade is never slower than 1.55 GHz) in ``func``, and everything
else stays as in release 1.1: the function with STATUS bit 21, the level
``rqe_top``, the ports and modes, pin positions and order, the outline
(355.32 x 177.66 um), the reserved tracks, the 25 macros, ``NUM_SLOTS`` = 7,
full scan and clock gating. It is a new layout of release 1.1's RTL, with
its own clock insertion, so the chip balances its tree to the grade's
Liberty view. Releases 1.0 and 1.1 still rebuild exactly from the same
checkout.

Constraints
-----------

The grade's functional constraints differ from release 1.1's only where the
period moves a figure. The shift mode is release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Constraint
     - Release 1.1
     - Grade
     - Reason
   * - ``clk`` period
     - 689.6 ps
     - 645.1 ps
     - the grade's clock
   * - crossings between ``clk`` and ``reg_clk``
     - 689.6 ps
     - 645.1 ps
     - each crossing path is bounded by one period of the shorter clock
   * - ``rst_n`` and ``reg_rst_n`` to the synchronizers
     - 689.6 ps
     - 645.1 ps
     - one ``clk`` period keeps the two domains within a cycle
   * - ``scan_in`` and ``scan_out`` of chains 0 to 14
     - 207 ps
     - 193.6 ps
     - 30% of the ``clk`` period outside the block

The port budgets are the neighbours' delays in ps and do not move. 280 ps on
the west links leaves 645.1 - 280 - 21 = 344.1 ps inside, and 320 ps on the
repair output leaves 304.1 ps, counted from the mean clock arrival at our
registers.

Clock tree
----------

Release 1.1's tree has 437.9 ps of mean insertion at SS. Each clock gate
keeps all of its registers, a bank's read gate drives 256 registers over up
to 220 um in both bands, and tuning buffers delay every early branch to the
latest one. Worse, two registers of the same unit often hang on branches
that split two levels below the root, so the 5% derates act on almost their
whole insertion. The grade's tree is designed from the floorplan instead.

1. The bank row splits the core into the south and north bands, and each
   band is cut into eight stretches of 43.9 um, which gives 16 regions.
2. A root buffer at the ``clk`` pin feeds a band root at the edge of the
   bank row in each band. Each band root feeds an H-shaped trunk along its
   band whose ends sit a quarter of the core either side of the middle, and
   each end feeds the taps of the four stretches nearest it. The trunk
   routes on M6 and M7.
3. Each region gets a register tap for its registers on ``clk`` and a gate
   tap for its clock gates, side by side. The tree builder grows a tree
   below each register tap. The gate tap feeds the gates with no tree, so a
   gate and the short tree behind it start about as early as the registers'
   own tree.
4. Each clock gate moves to the middle of its registers and takes the
   ``ICGx5`` cell. A gate whose registers number 32 or fewer and lie within
   40 um (half perimeter) drives them straight, and the others get a tree of
   their own.
5. The copies of the output gate hang on the trunk ends instead, a stage
   ahead of the other gates. Their registers are port registers, which
   sign-off holds within 5% of the period (32.3 ps) of the mean arrival, and
   on a gate tap in the east stretches they came 33.1 ps after it.
6. Each SRAM clock pin gets a buffer of its own, a sibling of the nearest
   leaf buffer below the register taps.
7. Tuning passes delay, by one small buffer at a time, the branches whose
   latest pin comes at least 30 ps before the latest pin of the tree, on the
   mean of early and late arrival. The output registers' branches are delayed
   only up to the tree's mean. A window of 20 ps chased the latest pin
   upwards for 42 ps more insertion, so 30 ps it is.
8. On the routed database, after the routed repairs, a trim works on the
   late arrival at SS with the routed parasitics, the measure of sign-off's
   skew figure, in a band of 22 ps around the mean. Tuning buffers above
   branches later than the band are made stronger, the size that brings a
   branch lowest while no neighbour under the same driver ends later than
   the latest did; a buffer fed straight from the trunk keeps its size,
   since routing a trunk net again made it slower. A branch that lies wholly
   before the mean and starts before the band gets one tuning buffer more,
   and each data pin left with less than 8 ps of hold behind a delayed
   register gets a delay cell. Two rounds run, the second on the wiring
   that the first routed.
9. A last stage on the routed database routes again the few trunk nets on
   which the router took a piece of just over a micron below M6, and moves
   the buffer at such a piece towards a free M6 track if that is not enough.

Routing adds 20 to 25 ps to the spread that the tuning leaves, most of it on
the trees behind clock gates in the north-east stretches. A second tuning on
the routed wiring ahead of the routed repairs cost more setup than it saved
in skew (run record grade 01); the trim after them, which cost 1.0 ps of
setup in the flow's final report, took the skew of our clock report at SS from 57.7 to 51.8 ps
and sign-off's figure from 61.9 ps to 57.3 ps (run record grade 02).
On the release layout the mean insertion is 338.5 ps at SS and the skew
51.8 ps, against our aims of about 300 and 45 ps.

A gate whose registers spread over the die cannot sit among them, so the
widely spread gates are copied in the grade's RTL, one copy for each region
that holds eight or more of its registers, and a region with fewer joins the
copy with the nearest centroid. ``grade/gate_regions.py`` derives the tables
from release 1.1's routed DEF, and the package that it writes
(``grade/rtl/rqe_gate_regions_pkg.sv``) gives each register bit its copy.
``grade/rtl.patch`` clocks each bit from its copy. Every copy has the gate's
enable and scan enable, and every register keeps its name, so our
equivalence check and sign-off pair the registers as before. The bank read,
accumulator group, reorder buffer write and output and late load data gates
become 394 copies in place of 123 gates. The copies made in the layout on
route 08 had left our equivalence check undecided.

Timing
------

Every path of release 1.1 loses 44.5 ps at the grade's period. The tree is
the main lever for internal paths, because registers of one region now share
the trunk up to their tap and the derates act only on what lies below it.
A port path gains little from the tree, since its outside edge sits at the
mean arrival, so its clock cost is 5% of its register's insertion plus that
register's offset from the mean. After the tree, repair uses SLVT and sizing
where the paths need them (release 1.1 uses 8.25% SLVT of the 25% allowed).
The east ports were to be closed on their own, and ``rep_ready`` registered
with a two-entry skid buffer if SLVT and sizing fell short. The grade's
layout met them without that change, and the tuple generator's modulo path
met the period without another register stage (review rows G2 and G5).

Throughput is cycle-bound, so 5.74 cycles a symbol give
1024 x 1.5501 / 5.74 = 276.5 Gb/s, against the grade's own goal of one
symbol per six cycles, 1024 x 1.55 / 6 = 264.5 Gb/s. Power on the workload
rises with frequency, from 206.1 mW to about 220.3 mW, and the goal is
225 mW to leave about 2% for the cells that closure adds. The grade's own
post-route IR analysis on both rails decides against the 3% limit.

Release 1.3: the low-power 1.55 GHz grade
=========================================

Release 1.3 is release 1.2 with its power recovered, for the same slot of
the chip. The level, ports, pin positions and order, the outline, the
reserved tracks, the 25 macros, ``NUM_SLOTS`` = 7, the modes, the period of
0.6451 ns, the port budgets, the function and the 40-cycle bound all stay.
It is a new layout of release 1.2's RTL with gated SRAM clocks, and it
carries spare cells so that a later fix can be metal-only. Releases 1.0 to
1.2 still rebuild exactly from the same checkout, since every change reaches
release 1.3 alone, as a patch on a copy of release 1.2's sources and as
layout settings of its own.

Where the power goes
--------------------

On release 1.2's workload run at TT, 120.8 of 218.3 mW go into the 29 SRAM
clock pins. Each pin takes 1.345 pJ an edge whatever its enable is, 4.16 mW
at 1.5501 GHz. The limits add a fixed 65.0 mW to the macros for the IR
analysis, and the tree, registers, logic and leakage take the other 32.5 mW.
Run record lp 01 gives every row from sign-off's per-instance list.

SRAM clock gates
----------------

Each SRAM clock pin gets a clock gate that opens only in a cycle in which its
macro is accessed, enabled by the signal that drives the macro's enable,
which stays connected. The measured duties on the workload run are low,
because the bench configures the block for most of the run before traffic
starts:

=====================  ==========  ==========  ==========================
Macros                 Pins        Whole run   Traffic only
=====================  ==========  ==========  ==========================
banks, 256x128         16          8.5%        58%
V tables, 256x32       4           12.6%       83%
request queue, 64x28   1           4.3%        29%
reorder buffer write   4           8.5%        58%
reorder buffer read    4           7.5%        51% (the gate's superset
                                               runs somewhat more)
=====================  ==========  ==========  ==========================

The V tables are gated too, since their duty is far below the 90% at which a
gate would gain nothing. Sign-off's power averages over the whole run, so the
gates should take the pins from 120.8 mW to about 11 mW, for about 110 mW in
all, against a goal of 195 mW and an aim of 185 mW.

A gate's clock comes a gate delay ahead of its macro's, about 55 to 62 ps at
SS, so its enable has about 60 ps less than the macro's enable had. The
banks' enables are their SRAM port registers, and the other enables had 90 ps
or more at the macro pins of release 1.2, except the reorder buffer's read
enable, which had 28 ps. Its gate takes a registered superset, set after a
cycle in which any word was stored or written. The gate enables form their
own group in the setup table. In ``shift`` the gates open on ``scan_en``, as
every gate of the design does, so the SRAMs are clocked in every shift cycle
as in release 1.2.

A gate held open changes nothing at the ports, so each gate has an assertion
that fails when its clock rises without an access outside shift.

Spare cells
-----------

About 0.5% of the instances are spares, in four clusters in each of the 16
regions of the tree, placed after global placement. A cluster holds two
NAND2, two NOR2, an INV, a BUF, an AOI21, an AOI22 and two scan flops, with
a tie-low and a tie-high cell. Each gate input is tied to the level that lets
the other inputs through, so a fix can leave unused inputs on their ties. The
kit has no MUX2, and an AOI22 with a spare INV stands in for one. The spare
flops are the kit's SDFHx1 with D tied low, stitched into the chains with
their clock on the nearest leaf, so a fix routes no clock. They have no
reset, and a fix that needs one takes a spare NOR2 as the functional flops
do. The gates and tie cells are marked do-not-touch, so repair leaves them
alone.

Clock tree and skew
-------------------

The tree is release 1.2's design, with each SRAM gate on its region's gate
tap beside its macro's clock pin. Sign-off's skew figure takes the register
clock pins at the midpoint of early and late arrival, on its own extraction.
Release 1.2's trim read the branches on the router's extraction and on the
late arrival, which put them 2 to 14 ps away from sign-off's figure, branch
by branch. Release 1.3's routed repair and final stage extract as sign-off
does and rank branches by sign-off's measure, which reads every branch of
release 1.2's layout within 0.3 ps of sign-off at every corner. We aim at
50 ps of skew or less by sign-off's figure, with the 60 ps limit unchanged.

Release 1.4: the output stall flag, a metal-only ECO
====================================================

Release 1.4 adds one status bit to release 1.3, the output stall flag in
STATUS bit 22, as a metal-only ECO on release 1.3's routed database, layout
L2. Every cell and its place, the fill, the clock tree, the pins and the
outline stay, and spare cells of L2 take the new logic, so only the metal
and via masks from M1 to M6 change. Releases 1.0 to 1.3 still rebuild
exactly, since the RTL and bench changes are patches on copies after release
1.3's.

The flag
--------

``stall_seen`` is set at each ``clk`` edge at which a repair word is offered
and not taken, and the STATUS read that samples it clears it, unless that
edge stalls too:

``stall_seen <= rep_valid & !rep_ready | stall_seen & !sample``

where ``sample`` is the main sequence's decode of a STATUS read, the term
that loads the status word into ``response_rdata``. ``response_rdata[22]``
takes the flag at that edge. The flag is reset by the reorder buffer's copy
of the synchronized ``rst_n``, so ``reg_rst_n`` alone leaves it, as the
interface specification says. Every unit copy of the synchronized ``rst_n``
is the same register, and the register port's own copy is merged with
``reg_rst_n``'s in L2's netlist, so no routed net carries it alone.

The logic on spares
-------------------

The logic is written in the spares' functions, with the late signals last:

==================  =====================================================
Gate                Function
==================  =====================================================
ready inverter      ``!rep_ready``, from the port buffer's output
stall term          ``NAND2(rep_valid, !rep_ready)``
flag inverter       ``!QN``, the flag
keep term           ``NAND2(!sample, flag)``
flag set            ``AOI21(stall term, keep term, reset)`` into D
sample              ``NOR2(NAND2(!s2, !s1), NAND2(NOR2(!s0, !op0), !op1))``
                    from the registers' QN, then inverted and sent east
read merge          ``AOI21(sample, flag, old data)``, then inverted into
                    ``response_rdata[22]``
==================  =====================================================

The read register and the main sequence lie at the register port near the
south-west corner, and the repair port on the east edge, about 310 um away.
Two signals cross that distance in a cycle: the sample, which the flop needs
in the cycle that it clears, and the ready, which arrives 320 ps into the
645.1 ps period. The routed sample term leaves the register port 262 ps after
its clock, so the sample sent east is formed again from the five state and
operation registers, some 90 ps earlier, and enters the flop's gate last. The
flop sits 30% of the way from the ready port, where the ready path and the
sample path leave similar slack: with the flop beside the port the ready
path had 115 ps and the sample path -50 ps, at about 1.2 ps a micron of
crossing on BUFx2 repeaters. The crossings keep to M4 and M5, whose wires
have about a third of the resistance of M2 and M3's, with a repeater every
120 um at most. Repeaters 75 um apart were slower, since the kit's BUFx2
spends most of its delay in its own stages. The stall term sits at the
ready port and reaches the flop over about 80 um without a repeater. On the
final wiring the paths into the flop have +32.1 ps from the ready port and
+58.8 ps from the sample's registers, and the flag has +132.3 ps to the read
register (run record ECO2 01).

The ready tap is the port buffer's output, a branch of the ready tree, never
the port net, whose driver is the SDC's BUFx2 outside. The later branches of
that tree leave the stall term 54 ps later, which the ready path cannot
spare; the port buffer's output crosses on M6, so its new routing moves one
M6 segment, against our aim of keeping M6 and V5.

Routing only the change
-----------------------

The router takes up the wiring of every net whose pins change, and the tie
nets that the spares leave. The rest must keep theirs, but the router moves
nearby wires to make way and cleans up patches on any net. The route stage
therefore detaches every other net's wire, puts a copy of its shapes in as
special wiring that the router takes as fixed, routes the change's nets, and
attaches the wires again. The final DEF then differs from L2's in the
change's nets alone.

Targets
-------

Release 1.4 keeps release 1.3's period, throughput and bound of 40 cycles.
Its power and IR are judged in the traffic window of the workload run, where
they may be no worse than release 1.3's in the same window by 0.5 mW and
0.02 points, with IR at most 2.5%. Setup at SS and hold at FF stay
non-negative, and sign-off's skew figure within 1 ps of release 1.3's.
