==========================
Saskatoon-RQE review table
==========================

The design plan was reviewed before design work began by reviewers who had
only the requirements and the plan. Each finding below came with a failing
case, and each has a fix in the design and a test or run that covers it. The
bench runs are those of the top-level
testbench, selected by name.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - A request with 32 neighbors is followed by the block's last request with
       four, which finishes first. Freeing the buffer then lets the next block
       overwrite symbols that the long request still reads.
     - serious
     - Each buffer counts its requests whose last read has not landed, and is
       freed only when it is ended and the count is zero.
     - bench run ``buffers``
   * - R2
     - A request sent with the first symbol word reads unwritten rows, and a
       buffer free for only a cycle or two leaves no time to configure it
       through the 250 MHz port.
     - serious
     - Staged set with a commit per buffer. The head request waits for its
       buffer to be loaded and committed, and illegal or early commits are
       refused.
     - bench runs ``commit`` and ``config``
   * - R3
     - d1, a1 and b1 were seeded with y instead of the ISI, A was not made odd,
       and d was not clamped to W - 2 (about 6% of tuples at K' = 10).
     - serious
     - All six Rand calls, the odd rule and the clamp as RFC 6330 section
       5.3.5.4 gives them.
     - reference model tests, bench run ``config``
   * - R4
     - A register-port reset alone returned the set to zeros under live tuples,
       fired a false V-table write from a half-reset handshake, and lost a write
       acknowledged before ``rst_n``.
     - serious
     - The ``clk`` logic reads only committed sets, handshakes are reset on both
       sides by either reset, crossing writes are acknowledged once done, and
       main-domain accesses get ``reg_err`` during ``rst_n``.
     - bench runs ``reset_main``, ``reset_reg`` and ``reset_both``
   * - R5
     - At 63% and 2:1 the core is about 170 um tall, too short for banks
       stacked two high.
     - serious
     - Banks in one unrotated row of sixteen SRAMs across the middle of the
       core.
     - run records ``place-03`` (floorplan figures) and ``route-03``
   * - R6
     - Slot logic of about 10,000 um2 overfills two bands at the read-pin
       heights of a stacked field.
     - serious
     - South and north bands along the bank row, with the crossbar sliced by
       bit.
     - run record ``place-03`` (congestion map, crossbar slack +83 ps at
       placement) and the routed runs ``route-02`` and ``route-03``
   * - R7
     - The estimate table summed to 89,000 cells, not 85,000, so the sizing
       rule alone could pick seven slots and lose throughput.
     - serious
     - ``NUM_SLOTS`` is the value nearest 85,000 among those that meet every
       target. The first synthesis gave 76,200, 86,400 and 96,600 cells at
       six, seven and eight slots, so the estimate now reads 86,400 at seven
       slots, which also meet the throughput target.
     - run record ``synth-01``, bench run ``workload``
   * - R8
     - Registering the SRAM address after the pick makes four cycles from pick
       to slot, not three.
     - minor
     - Latency table corrected to 26 to 31 cycles.
     - bench run ``latency``
   * - R9
     - A block that needs no repair symbol has no request to carry
       ``req_last``, so its buffer is never freed and the next load waits
       forever.
     - minor
     - Release request that makes no symbol and only ends its buffer.
     - bench run ``buffers``
   * - R10
     - The single-port queue SRAM cannot enqueue and dequeue in one cycle, so a
       request every cycle starves the tuple generator.
     - minor
     - Reads win, a skid register absorbs the write, and ``req_ready`` comes
       from a registered count.
     - bench run ``stall``
   * - R11
     - The V-table SRAMs are read every cycle under load, so a write either
       corrupts a read or waits forever.
     - minor
     - A write takes one read slot, and a tuple around it may see either word,
       as the interface specification states.
     - bench run ``vtab``
   * - R12
     - ESI 2^24 - 1 with K' above K gives ISI 2^24, which a 24-bit bus
       truncates to 0.
     - minor
     - The ISI is carried in 25 bits.
     - reference model test, bench run ``config``
   * - R13
     - The next block's first request reaches the head while the old block in
       the same buffer still drains, and runs on the old symbols and set.
     - serious
     - An ended flag per buffer, set when the last or release request leaves
       the head. A head request waits while its buffer is ended.
     - bench run ``buffers``
   * - R14
     - A commit for the next block lands while the current block is still
       loading, and the current block runs on the new set.
     - serious
     - A commit is refused while its buffer is committed, and the free clears
       that state.
     - bench run ``commit``
   * - R15
     - W = 17, P = 10, P1 = 22 with a1 = 11 and b1 = 10 loops between 10 and
       21, so the slot never finishes.
     - serious
     - A legal set needs P1 from P to 2P, W of at least 3 and P1 of at least
       2, which bounds the loop.
     - bench run ``config``, reference model tests of the loop bound
   * - R16
     - A 2:1 core 150 um tall is narrower than the bank row, and with the V
       tables in the row the core must be at least about 332 x 166 um.
     - serious
     - Minimum core stated in the plan, and the synthesized area checked
       against it at first synthesis and before freeze.
     - run record ``synth-01`` (13,347 um2 of cells at seven slots against
       the 9,820 um2 that the minimum core needs)
   * - R17
     - With a registered ready, words in the two or three cycles before the
       synchronized reset acts are accepted and then lost.
     - minor
     - Ready outputs and ``reg_ack`` are held low by the synchronized reset,
       and the interface specification says such transfers may be dropped.
     - bench runs ``reset_main`` and ``reset_reg``

A second review of the buffer protocol found three more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - S1
     - Ending the blocks out of load order can leave the head request waiting
       on a buffer that the loader will not fill next.
     - minor
     - Rule specified, blocks are ended in load order. The design does not
       detect a violation.
     - a check of the testbench's requester, in every run
   * - S2
     - A buffer could be freed while its last request is still in the tuple
       generator, after leaving the queue but before reaching a slot.
     - serious
     - The count increments in the cycle a request leaves the head, together
       with the end.
     - bench run ``buffers``
   * - S3
     - After ``rst_n`` in the middle of a block, the rest of the old block
       loads as if it were a new block.
     - serious
     - Restart rule. After ``rst_n`` the next word is word 0 of symbol 0 of a
       new block, into buffer 0.
     - bench run ``reset_main``

Release 1.1 adds the order error, STATUS bit 21, as an ECO. A review of the
rule, the specification's wording and the RTL patch, with directed and random
simulations of the patched RTL, found no fault in the RTL and four in the
text.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - T1
     - A release for buffer 0 that is meant for the next block waits at the
       head while the earlier block drains. Reads that show buffer 0 ended and
       then free come before the release has left the head, yet the first
       wording of the rule asked them to show bit 21.
     - wording
     - The first read that must show the bit counts from the acceptance of
       both the request and the last word of the block that it ends.
     - bench run ``order``, a release sent for the next block
   * - T2
     - A release with nothing outstanding keeps the ended bit up for one
       cycle, so later reads show bit 21 without it, against the wording
       "a read sees either both or neither".
     - wording
     - The text says that no read shows b ended without bit 21 and no read
       shows bit 21 first, and that the ended bit clears at the free.
     - bench run ``order``
   * - T3
     - The example said the next read shows buffer 1 ended, but the read often
       comes after the free.
     - wording
     - The example says ended or already free.
     - bench run ``order``
   * - T4
     - A crossing read acknowledged within two ``reg_clk`` edges after
       ``rst_n`` falls ends normally, with values sampled before the reset,
       where the text said every such access ends with ``reg_err``. The same
       holds for COUNT and in release 1.0.
     - minor
     - The text now allows it, and bit 21 is promised at 0 only in a read
       that starts once ``rst_n`` has been high for four ``reg_clk`` cycles.
     - bench run ``order`` (reads after ``rst_n``), and the own test
       ``make unit-reset-read`` outside the locked bench, which sweeps the fall
       of ``rst_n`` across STATUS and COUNT reads in 250 ps steps on releases
       1.0 and 1.1 (run record reset read 01)

Release 1.2, the 1.55 GHz grade, was reviewed on its plan before the work
began, and the RTL change that the grade's tree needed was reviewed when it
was made (G6).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - G1
     - "Drop-in" read as the same clock latency. With about 300 ps of
       insertion where the chip balanced to 437.9 ps, our registers clock
       138 ps early, a west input keeps 206 ps inside instead of 344 ps, and
       the east outputs eat the packetizer's hold.
     - serious
     - The grade fits the same footprint and pins, but its insertion is its
       own. The chip balances to the grade's Liberty view, as for release
       1.1, and the integration notes give the new latency.
     - the grade's Liberty clock-tree figures and the integration notes,
       section Release 1.2, the 1.55 GHz grade; port budgets in sign-off
       count from the mean
       arrival (sign-off grade 02 on layout G2, release run release 03 on
       layout G3)
   * - G2
     - The tree gives the east ports almost nothing. A port path's clock cost
       is 5% of its register's insertion plus its offset from the mean, about
       15 ps at 300 ps, so the east group stays near -10.7 ps at 1.55 GHz.
     - serious
     - The east group is budgeted and closed on its own: SLVT and sizing on
       the output stage and the ``rep_ready`` fan-out first, then
       ``rep_ready`` registered with a two-entry skid buffer, which adds no
       first-word cycle.
     - the east group of the grade's setup table (run records grade 01 and
       grade 02); the layout met it without the skid buffer, so the output and the bench
       runs are release 1.1's
   * - G3
     - The power goal left no room for closure. Only dynamic power scales with
       frequency, so 220.3 mW leaves about 7% of leakage for SLVT, upsizing,
       gate copies and hold buffers.
     - serious
     - Goal 225 mW (frequency scaling plus about 2% for closure cells). The
       grade's own post-route IR on both rails decides against 3% (2.82%
       scaled).
     - sign-off ``power`` and ``ir`` of the grade, with power split by clock
       tree, registers, logic, macros and leakage (sign-off grade 02 on
       layout G2, release run release 03 on layout G3)
   * - G4
     - 0.6452 ns is slower than 1.55 GHz, since 1 / 1.55 GHz = 0.64516 ns
       and 0.6452 ns is 1549.9 MHz.
     - minor
     - 0.6451 ns (1550.1 MHz). Every path loses 44.5 ps, and the inside
       budgets are 344.1 and 304.1 ps.
     - the grade's SDC and its ``period_ns`` goal
   * - G5
     - Useful skew cannot close the tuple path. 60 ps of skew less the 45 ps
       aim leaves 15 ps, short of the 20.1 ps that the tuple modulo path
       needs.
     - minor
     - That path may take one more register stage within the latency bound
       (31 of 40 cycles), with a reason from a report.
     - the grade's setup table and latency bench run; the tree closed the
       path without the stage (run records grade 01 and grade 02)
   * - G6
     - A bank read gate clocks 256 registers over up to 220 um in both bands,
       so its branch is the latest in the tree and the tuning delays every
       other branch to it. Copies made in the layout on route 08 left our
       equivalence check undecided.
     - serious
     - The grade's RTL gives each widely spread gate (bank read, accumulator
       group, reorder buffer write and output, late load data) one copy for
       each region of the tree that holds eight or more of its registers,
       each with the same enable and scan enable. A script derives the
       tables from release 1.1's routed DEF, and every register keeps its
       name.
     - the grade's synthesis (16,810 registers under release 1.1's names,
       394 copies), our equivalence check of the grade's synthesized and
       routed netlists, and the grade's bench, coverage and mutants

Release 1.3, the low-power grade of release 1.2, was reviewed on its plan
before the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - L1
     - A gate's enable has about 60 ps less than the macro's enable had. The
       gate's clock arrives 55 to 62 ps before the macro's pin, and its
       enable setup is 45 to 55 ps, so an enable that only just met the
       macro misses the gate.
     - serious
     - Each enable's slack at the macro pin was read on release 1.2's
       database before the RTL changed. The banks' registered enables
       (154.6 ps and more at SS), the V tables' (90.8 ps), the request
       queue's (190.3 ps) and the reorder buffer's write enable (301.8 ps)
       drive their gates. The reorder buffer's read enable had 28.0 ps, so
       its read clocks take a registered superset (a word is stored or was
       written a cycle before), and ``rep_ready`` reaches neither.
     - the enable slack table in run record lp 01, and the ``gate_enable``
       group of the setup table with the east group (run record lp 02)
   * - L2
     - Spare flops as first planned are not in the kit and break full scan.
       Unclocked flops with tied inputs stand off the 16 chains.
     - serious
     - Spare scan flops (the kit's SDFHx1) are stitched into the chains with
       D tied low and the clock on the nearest leaf. A fix that needs a
       reset takes a spare NOR2.
     - scan shift through every chain of release 1.3, sign-off
       ``constrained`` and ``clocks``, and the spare cell list of the
       hand-off set (run record lp 02)
   * - L3
     - Gates in the shared wrappers change releases 1.0 to 1.2, whose
       netlists and DEFs would then no longer come out.
     - minor
     - Release 1.3's changes are a patch on a copy of release 1.2's
       sources, and its layout scripts and settings are its own. A shared
       script changes only where release 1.2's result stays the same.
     - ``make released-layouts``, which ``make signoff`` runs first, with the
       three released DEF hashes
   * - L4
     - The locked bench cannot count the enables, since it reports only the
       throughput and latency figures.
     - minor
     - An own script counts each macro enable's high cycles in a dump of the
       workload run on release 1.2's RTL (``make enable-duty``).
     - the duty table in run record lp 01, which agrees with sign-off's
       activity on every pin
   * - L5
     - The power split does not add up: the parts summed to 221.8 mW against
       218.3 mW signed off.
     - minor
     - Every row comes from sign-off's per-instance list with the limits'
       macro loads, and the rows sum to the total. Sign-off's group figures
       already hold their own leakage, so a separate leakage row counted
       3.6 mW twice.
     - the power tables of the integration notes and run record lp 01
   * - L6
     - A gate enable tied high changes nothing at the ports, because the
       macro's enable still holds the access.
     - minor
     - An assertion beside each gate fails when its clock pulses without an
       access outside shift (without the read clock's superset for the
       reorder buffer's read port), and the reorder buffer checks that
       superset in both directions.
     - ``make unit-sram-gates``, in which all six ways to tie a gate open
       fail with their check, and sign-off's mutants of release 1.3

Release 1.4, the metal-only ECO that adds the output stall flag, and the
power window were reviewed on their plan before the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - S1
     - The read rule for bit 22 ignored the resets and the reads cut short.
       After a stall, then ``rst_n``, a read must show 0, and the first read
       after power-up has no previous read.
     - serious
     - The rule counts stalls from the latest of the previous completed
       read's end, the end of a ``reg_rst_n`` pulse that cut a STATUS read
       short, and the end of the last ``rst_n`` pulse (power-up counts). The
       bench adds one consequence of the flag's function: after a read that
       showed 0, a stall from that read's start on must show, since the
       flag was clear at its sampling edge. Without it the copy that is not
       set again at the sampling edge passes (interface specification,
       section Output stall flag).
     - the bench's check of bit 22 on every STATUS read of all twelve runs,
       with stalls before ``rst_n``, reads cut short by ``reg_rst_n`` and the
       first read after power-up; ``make unit-stall-flag``, in which the
       flag stuck at 0 or 1, cleared by ``reg_rst_n`` and not set again at
       the sampling edge each fail, and so does every one of 24 mutants of
       the new lines
   * - S2
     - A spare flop on a gated leaf misses the stall cycles it must count.
     - serious
     - The mapping takes only a spare flop whose clock reaches ``clk``
       through buffers alone, and the spare list names each spare flop's
       leaf and whether a gate lies on its way.
     - ``make eco2-map-gated``, in which the mapping refuses a spare flop
       moved behind a gate; the spare list of the ECO's layout; the bench on
       the routed netlist and the equivalence checks in sign-off ECO2 01,
       and our equivalence check of the routed netlist
   * - S3
     - The traffic window holds little symbol loading, while on the chip the
       next block loads as this one encodes.
     - serious
     - A second window over the run's load stretch. The chip's figure is the
       traffic window's plus the load's rise over idle, as an estimate.
     - run record power 01, and the integration notes' sustained figures
   * - S4
     - The plan's sustained estimate for release 1.3 was low, at about 195 to
       210 mW.
     - minor
     - The window is measured, and a miss of 195 mW is carried open into
       release 1.4.
     - run record power 01 (238.0 mW in the traffic window), README open list
   * - S5
     - Without a bound of its own, release 1.4's IR could take the chip's
       half percent.
     - minor
     - ``ir_drop_pct`` at most 2.5 beside the bound of release 1.3's window
       figure plus 0.02 points.
     - release 1.4's configuration, whose bound is 2.306%
   * - S6
     - ``main_xreset`` is also asserted by ``reg_rst_n``, so a flag reset by
       it would be lost to a register port reset.
     - minor
     - The flag is reset by a copy of the synchronized ``rst_n`` alone, the
       reorder buffer's, which lies beside the repair port. The port logic's
       own copy is merged with ``reg_rst_n``'s in L2's netlist.
     - the bench's case of a stall, then ``reg_rst_n`` alone, then a read
       that shows 1 (run ``reset_reg``); the copy cleared by ``reg_rst_n`` in
       ``make unit-stall-flag``
   * - S7
     - Skew equal to release 1.3's is too strict, since new wires change the
       coupling onto leaf clock wires.
     - minor
     - Within 1 ps of release 1.3's figure.
     - sign-off ECO2 01 against sign-off lp 01, and our clock report
   * - S8
     - A tap on ``rep_ready``'s port net can take the reorder buffer's
       +24.4 ps.
     - serious
     - The stall term taps the port buffer's output, a branch of the ready
       tree, with one pin a few microns away, and never the port net. The
       ready group is timed right after reconnection.
     - the setup table by group before and after the ECO (run record ECO2
       01), and the ready group on the global routes in the edit stage
