=====================================
Saskatoon-RQE interface specification
=====================================

``rqe_top`` takes intermediate symbols and repair requests on two links at the
west edge and returns repair symbols in request order on a link at the east
edge. A register port on the south edge carries the configuration and status.
The links and the repair output run on ``clk``, and the register port runs on
``reg_clk``, which is asynchronous to it. The design plan explains how the
block works inside. This document gives what is seen at the ports, which is
what the testbench checks.

Ports
=====

Every output is driven straight from a flop, except ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 1.45 GHz in ``func`` and 100 MHz in ``shift``.
   * - ``rst_n``
     - in
     - 1
     - async
     - Main reset, active low.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock, 250 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low.
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - A symbol word is offered.
   * - ``sym_ready``
     - out
     - 1
     - ``clk``
     - The block takes the word at this edge if ``sym_valid`` is high.
   * - ``sym_data``
     - in
     - 256
     - ``clk``
     - One word of an intermediate symbol.
   * - ``sym_last``
     - in
     - 1
     - ``clk``
     - Marks the last word of a block, which must be word 3 of a symbol.
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - A repair request is offered.
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - The block takes the request at this edge if ``req_valid`` is high.
   * - ``req_esi``
     - in
     - 24
     - ``clk``
     - Encoding symbol ID of the requested symbol.
   * - ``req_blk``
     - in
     - 1
     - ``clk``
     - Buffer (0 or 1) whose block the request reads.
   * - ``req_last``
     - in
     - 1
     - ``clk``
     - Last request of the block in that buffer.
   * - ``req_release``
     - in
     - 1
     - ``clk``
     - The request makes no symbol and only ends the block. Implies
       ``req_last``.
   * - ``rep_valid``
     - out
     - 1
     - ``clk``
     - A repair word is offered.
   * - ``rep_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the word at this edge if ``rep_valid`` is high.
   * - ``rep_data``
     - out
     - 256
     - ``clk``
     - One word of a repair symbol, word 0 first.
   * - ``rep_esi``
     - out
     - 24
     - ``clk``
     - ESI of the symbol, on each of its words.
   * - ``rep_last``
     - out
     - 1
     - ``clk``
     - Marks word 3.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Access request, held until ``reg_ack``.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Access done, held until ``reg_req`` falls.
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high.
   * - ``reg_err``
     - out
     - 1
     - ``reg_clk``
     - The access failed and changed nothing, except a V-table write that
       ``rst_n`` cuts, which may have been done. Valid while ``reg_ack`` is
       high.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in ``func``.
   * - ``test_mode``
     - in
     - 1
     -
     - Connects the reset pins directly to the internal resets for scan
       capture, 0 in ``func``.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Tied low in the RTL and driven by the chains after
       stitching.

Links
=====

The symbol link, the request link and the repair output follow one rule. A
transfer happens at a rising edge of ``clk`` where valid and ready are both
high. The sender holds valid and the payload steady until the transfer. Our
ready outputs depend only on registered state, and the sender must not wait
for ready before raising valid. The block holds ``rep_valid`` and its payload
the same way, until ``rst_n``.

Symbol link
-----------

A block is the L = W + P intermediate symbols of one source block, at most 256,
sent in index order as 4L words. The n-th word of a block (from 0) is word
``n mod 4`` of symbol ``n / 4``. ``sym_last`` marks the last word, which must be
word 3 of a symbol. A buffer that reaches 1,024 words is loaded with or without
``sym_last``, and the next word starts a new block.

Blocks go into buffers 0, 1, 0, 1 and so on, starting at buffer 0 after
``rst_n``. ``sym_ready`` stays low while the buffer due next is still busy with
an earlier block, and rises at the ``clk`` edge where that buffer is freed. STATUS bit 8 shows which
buffer the next block goes into.

Request link
------------

A request asks for the repair symbol with ESI ``req_esi`` of the block in buffer
``req_blk``. The last request of a block carries ``req_last``. A block that
needs no more symbols is ended with a release request (``req_release``), whose
``req_esi`` is ignored and which produces no output. The queue holds at least
64 requests and keeps them in order. ``req_ready`` is low while the queue is
full, which happens when requests come faster than about one in six cycles, or
when the output stalls.

The link does not take a request in every cycle. The queue memory has a single
port, and a read of it wins over a write, so while requests back up in the
queue ``req_ready`` may fall for one cycle after each such read. The link then
takes about five requests in six. While the queue holds no more than two
requests, the memory is not used and ``req_ready`` stays high.

Repair output
-------------

Every request that is not a release produces exactly one repair symbol, as four
words in order with ``rep_esi`` on each and ``rep_last`` on word 3. Symbols
leave in the order their requests were accepted. ``rep_valid`` may fall between
the words of a symbol. ``rep_ready`` may be low for any length of time, and
nothing is lost.

Word ``w`` of the repair symbol is the XOR of word ``w`` of each intermediate
symbol that the tuple of RFC 6330 section 5.3.5.4 names, walked as RFC 6330
section 5.3.5.3 gives. The ISI is the ESI when the ESI is below K and
ESI + K' - K otherwise, in 25 bits. The tuple uses the committed set of the
request's buffer and the V tables as written through the register port. The
design plan writes the formulas out in its section on the tuple generator.
The XOR is bitwise, so bit ``j`` of the output word comes from bit ``j`` of the
input words and byte order is left to the system.

Register port
=============

An access is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   and holds all of them until it sees ``reg_ack``.
2. The block raises ``reg_ack`` when the access is done, with ``reg_rdata`` and
   ``reg_err``, and holds all three while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack`` at the first ``reg_clk`` edge that sees
   ``reg_req`` low.

A new access may start once both are low. The port serves one access at a
time, and it starts one whenever ``reg_req`` is high and ``reg_ack`` is low.
``reg_ack`` rises within 64 ``reg_clk`` cycles of ``reg_req`` for any access.
An access to the register domain alone is acknowledged at the first ``reg_clk``
edge that sees ``reg_req``, and one that crosses to ``clk`` by the eighth
``reg_clk`` edge after that one. ``reg_rdata`` is 0 on a write and
on an error. A write that crosses to ``clk`` is acknowledged only after it has
been done there.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 36 18 14

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
     - Needs ``clk``
   * - 0x000
     - ID
     - RO
     - [31:0] 0x5251_4531
     - constant
     - no
   * - 0x001
     - K
     - RW
     - [15:0] K, source symbols in the block
     - 0 (``reg_rst_n``)
     - no
   * - 0x002
     - KP
     - RW
     - [15:0] K'
     - 0 (``reg_rst_n``)
     - no
   * - 0x003
     - J
     - RW
     - [9:0] J(K')
     - 0 (``reg_rst_n``)
     - no
   * - 0x004
     - W
     - RW
     - [8:0] W
     - 0 (``reg_rst_n``)
     - no
   * - 0x005
     - P
     - RW
     - [8:0] P
     - 0 (``reg_rst_n``)
     - no
   * - 0x006
     - P1
     - RW
     - [8:0] P1
     - 0 (``reg_rst_n``)
     - no
   * - 0x010
     - COMMIT
     - WO
     - [0] buffer k
     -
     - yes
   * - 0x011
     - STATUS
     - RO
     - see below
     - 0 (``rst_n``)
     - yes
   * - 0x012
     - COUNT
     - RO
     - [31:0] repair symbols sent since ``rst_n`` (``rep_last`` transfers),
       wrapping
     - 0 (``rst_n``)
     - yes
   * - 0x400 to 0x7FF
     - VTAB
     - RW
     - [31:0] word of table ``addr[9:8]`` (V0 to V3) at entry ``addr[7:0]``
     - not reset
     - yes

K, KP, J, W, P and P1 form the staged set. They read back what was written.
Bits above their fields are ignored on a write and read as 0. Unused bits of
COMMIT are ignored.

A write to COMMIT copies the staged set into the committed set of buffer k.
It succeeds only if buffer k is not committed and the staged set is legal. A
legal set has W of at least 3, P of at least 1, P1 from P to 2P and at least 2,
W + P of at most 256, and K from 1 to K'. With no other request in flight, no
block loading, no V-table access and the output ready, the first word of a
symbol of eight or fewer neighbors comes within 40 cycles of the ``clk`` edge
that accepts the request, for sets with P1 - P of at most 9, which includes
every RFC 6330 set. The V tables serve both buffers, and their contents
survive both resets but are unknown after power-up.

.. list-table:: STATUS fields
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - buffer 0 state: 0 free, 1 loading, 2 loaded
   * - [2]
     - buffer 0 committed
   * - [3]
     - buffer 0 ended
   * - [5:4]
     - buffer 1 state
   * - [6]
     - buffer 1 committed
   * - [7]
     - buffer 1 ended
   * - [8]
     - buffer the next block loads into; while a block loads, the buffer it
       loads into. The bit changes when the block is loaded.
   * - [15:9]
     - requests accepted that have not yet left the head of the queue
   * - [20:16]
     - reorder buffer occupancy, 0 to 16; a long output stall leaves it at 15
       or 16
   * - [21]
     - order error, from release 1.1 (0 in release 1.0)
   * - [22]
     - output stall flag, from release 1.4 (0 in earlier releases)
   * - [31:23]
     - 0

STATUS and COUNT are sampled at one ``clk`` edge while the access crosses. A
change in the same cycle may or may not show.

Errors
------

``reg_err`` is returned, and nothing is changed (except a V-table write that
``rst_n`` cuts, which may have been done), for:

* an address outside the map,
* a write to ID, STATUS or COUNT, or a read of COMMIT,
* any access that needs ``clk`` while the main domain is in reset,
* a COMMIT for a buffer that is committed,
* a COMMIT of an illegal staged set.

Blocks and requests
===================

A buffer is free, loading or loaded, and separately committed or not and ended
or not. It is ended when its last or release request leaves the head of the
queue, and it is freed once it is ended and all symbols requested from it have
read its last word. The free clears committed and ended.

A request waits at the head of the queue, and so holds up the requests behind
it, until its buffer is loaded, committed and not ended. A release request
waits in the same way, so the host must commit a set for every block, even a
block that is only released. Requests of the two loaded blocks may be
interleaved, but blocks must be ended in the order they were loaded.

The usual sequence for one block is:

1. Write the staged set (K, KP, J, W, P, P1).
2. Commit it to the buffer that the block will load into, also for a block
   that will only be released. Retry on ``reg_err`` until that buffer is freed.
3. Send the block on the symbol link.
4. Send its requests, the last one with ``req_last``, or end it with a release.

The commit, the load and the requests may overlap in any order, because the
requests wait for the other two. The V tables are written once, before the
first request.

Order error
-----------

This section is new in release 1.1. Release 1.0 reads 0 in STATUS bit 21 and
behaves as described here in every other way.

Ending blocks out of load order stays a host error, and the block may still
hang until ``rst_n``. Release 1.1 only records it, in STATUS bit 21, so that
the host can tell why the encoder stopped.

The bit is set at the ``clk`` edge where a last or release request of buffer b
leaves the head of the queue, if at that edge the other buffer is loaded, is
not ended, and is the buffer that the next block loads into (STATUS bit 8).
That buffer then holds the block loaded before b's, whether it is committed or
not. Nothing else sets the bit. Ending a block while the other buffer is free
or still loading is in load order, because a loading buffer holds the newer
block.

The bit is set at the same edge as buffer b's ended bit (STATUS bit 3 or 7),
and STATUS is sampled at one edge. A read that shows b ended by the offending
request therefore shows bit 21 too, and no read shows bit 21 before that ended
bit. The ended bit clears again when the buffer is freed, which can be the
next cycle for a release, while bit 21 stays. The first read that must show
bit 21 is the first one that shows buffer b ended or free, among the reads
made after both the offending request and the last word of the block that it
ends were accepted. A request that names buffer b while an earlier block still
holds it waits for the next block there, and is judged when it leaves the
head.

For example, block A loads into buffer 0 and block B into buffer 1, and the
host then sends B's last request before any request of A. The request leaves
the head once B is committed, the next STATUS read shows buffer 1 ended or
already free, and bit 21 shows with it. Buffer 1 is freed once B's symbols
are read, and the next block waits for buffer 0, which A holds until it is
ended.

Once set, the bit stays set through every later read and through
``reg_rst_n``. Only ``rst_n`` clears it, also when it falls in the middle of a
block. A STATUS read that starts once ``rst_n`` has been high for four
``reg_clk`` cycles shows it at 0.

Output stall flag
-----------------

This section is new in release 1.4. Earlier releases read 0 in STATUS bit 22
and behave as described here in every other way.

STATUS bit 22 tells the host that the receiver has held the repair output
back. The flag is set at each rising edge of ``clk`` at which ``rep_valid`` is
high and ``rep_ready`` is low, that is, where a repair word is offered and not
taken. Nothing else sets it.

The STATUS read that samples the flag clears it and returns it as it stood
before the sampling edge. A stall at the sampling edge itself sets the flag
again, so it shows in the next read. A STATUS read that ends with ``reg_err``
has sampled nothing and changes nothing. ``rst_n`` clears the flag and
``reg_rst_n`` alone does not. A STATUS read that ``reg_rst_n`` cuts short
may already have sampled the flag on ``clk``, and it is then cleared without
being shown.

The host cannot see the ``clk`` edge at which a read samples, so a read is
judged by the stalls at the ports, counted from its reference point. A read
starts when ``reg_req`` rises and ends at the ``reg_clk`` edge at which
``reg_ack`` is seen, and a completed read is one acknowledged without
``reg_err``. The reference point is the latest of these times:

* the end of the previous completed STATUS read, or its start where that read
  showed 0,
* the end of each ``reg_rst_n`` pulse that cut a STATUS read short since then,
* the end of the last ``rst_n`` pulse, where power-up counts as one.

The start of a previous read that showed 0 can stand for its end, because a
stall after its start came at or after its sampling edge and is still in the
flag. A read then shows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stalls at the ports
     - Bit 22
   * - One or more between the reference point and the read's start
     - 1
   * - None from the previous completed read's start, or from the end of the
       last ``rst_n`` pulse if that is later, to the read's own end
     - 0
   * - Any other case
     - 0 or 1

For example, the receiver holds ``rep_ready`` low for 100 cycles while words
wait, and read R0 then shows 1. A single stall falls during the next read R1,
which may show either value. If R1 shows 0, the stall came at or after its
sampling edge, and the next read R2 must show 1. If R1 shows 1, R2 may show
either. Had ``rst_n`` fallen between R1 and R2, R2 would have to show 0 in
both cases, and had ``reg_rst_n`` cut a STATUS read short there, R2 could
show either.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A load and gathers on one bank
     - The load wins the bank for its cycle and the gathers wait. They read the
       other buffer, so only the timing changes.
   * - A V-table write and tuple reads
     - The write takes one read slot. Each of the six Rand values of a tuple in
       progress may use the old or the new word. A request accepted after
       ``reg_ack`` rises for the write always uses the new word. A request
       still waiting at the head of the queue when ``reg_ack`` rises also uses
       the new word.
   * - A V-table read and tuple reads
     - The read takes one read slot and returns the word. Tuples keep their
       values, and a tuple read may wait for the slot.
   * - A COMMIT for a committed buffer
     - Refused with ``reg_err``. A commit that meets the free of its buffer in
       the same ``clk`` cycle is also refused, and a retry succeeds.
   * - A COMMIT and the load or the requests of its block
     - The order is free. Requests, releases included, wait until the buffer is
       committed.
   * - A request naming a buffer after its end
     - The request waits for the next block in that buffer to load (and to be
       committed) and then runs on that block.
   * - A request before its block has loaded
     - The request waits at the head, and requests behind it wait too.
   * - Enqueue and dequeue on the single-port queue
     - Reads win the SRAM, and a skid register holds the write. Accepted
       requests are all kept, in order, and ``req_ready`` may fall for a cycle
       as the request link section says.
   * - Blocks ended out of load order
     - Not allowed. The block may hang until ``rst_n``. Release 1.0 does not
       detect it. Release 1.1 sets STATUS bit 21 at the edge where the
       offending last or release request leaves the head of the queue, as the
       section on the order error gives, and changes nothing else.
   * - A register access that needs ``clk`` during ``rst_n``
     - Ends at once with ``reg_err``. ID and the staged registers are served
       normally.
   * - ``rst_n`` while such an access is crossing
     - An access acknowledged by the second ``reg_clk`` edge after ``rst_n``
       falls may still end normally, with values sampled before the reset.
       Any later one ends with ``reg_err``. A V-table write may or may not have
       been done. A commit has no effect, because ``rst_n`` clears the
       committed sets.
   * - ``reg_rst_n`` during an access
     - An access may still be acknowledged before the fourth ``reg_clk`` edge
       after ``reg_rst_n`` falls, and is otherwise abandoned without
       ``reg_ack``. A crossing write or commit may or may not have been done
       (STATUS shows the commit until the buffer is freed). A STATUS read
       may have cleared the output stall flag (release 1.4) without showing
       it. If ``reg_req`` is still high when the reset ends, the access is
       done again.
   * - A stall at the edge where a STATUS read samples
     - The read shows the output stall flag as it stood before that edge, and
       the stall sets it again for the next read (release 1.4).
   * - A transfer at the edge where a reset asserts
     - It may be accepted and then dropped. A repair symbol that is part way
       out stops, and its remaining words are not sent.

Resets
======

Each reset is asynchronous at its pin, is synchronized into its domain and
then acts synchronously. A reset of one domain alone leaves the other running.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What it does
     - What the ports do
   * - ``rst_n``
     - Drops the accepted words and requests, the symbols in flight and the
       output register. All buffers become free, uncommitted and not ended,
       the next block loads into buffer 0, and COUNT, the order error
       (release 1.1) and the output stall flag (release 1.4) return to 0. The
       V tables and everything on ``reg_clk`` are kept.
     - ``sym_ready``, ``req_ready`` and ``rep_valid`` are low from the eighth
       ``clk`` edge after ``rst_n`` falls until the reset ends, and rise again
       within eight ``clk`` cycles after it rises. Register accesses that need
       ``clk`` end with ``reg_err`` meanwhile, and may still do so for four
       ``reg_clk`` cycles after ``rst_n`` rises.
   * - ``reg_rst_n``
     - Clears the staged set to 0 and the register-port state. The committed
       sets and the ``clk`` domain, the output stall flag included, are kept,
       so traffic goes on.
     - ``reg_ack`` is low from the fourth ``reg_clk`` edge after
       ``reg_rst_n`` falls. An access whose ``reg_req``
       is high when the port leaves reset, at the third or fourth ``reg_clk``
       edge after ``reg_rst_n`` rises, is served then.

Either reset, alone or together with the other, must be held low for at least
32 ns, with both clocks running. That is eight ``reg_clk`` periods and about 47
``clk`` periods, and it clears both synchronizers and every handshake between
the domains.

After ``rst_n`` the precode block and the requester must restart. The next word
on the symbol link is word 0 of symbol 0 of a new block, which goes into buffer
0, and each block needs a new commit before its requests run. The V tables
need not be written again. After ``reg_rst_n`` alone, the staged set must be
written again before the next commit.
