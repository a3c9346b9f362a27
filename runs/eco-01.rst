ECO 01: the order error, patched into release 1.0's routed database
====================================================================

Release 1.1 adds STATUS bit 21, the order error (interface specification,
section Order error), as an ECO on route 09, the routed database of release
1.0. The RTL change is ``eco/rtl.patch``: one flag register in the symbol load
unit and its read in STATUS. ``rtl/``, ``tb/`` and the flow stayed as they
were, and ``make layout`` still gives route 09's DEF (sha256
``f078a998...``). The sign-off run of this record read the ECO's first layout,
built by the stages of commit ``382fca2``. A CI rehearsal then showed that the
cone search did not repeat exactly, and the fixed search of commit
``f18be3f`` gives the release layout, which has two gates fewer (see
Repeatability). Release 02 signs that layout off.

Changed logic
-------------

The patched RTL synthesizes to 87,338 cells against release 1.0's 86,701,
and the two netlists differ in many places where the logic did not change,
so the changed cones were found by function. ``eco/cones.py`` simulated
route 09's netlist and the patched netlist over 8,192 random patterns and
compared all 17,571 common endpoints::

    changed 2
      differs input u_regs.response_rdata[21]$_DFFE_PP_ D
      new input u_sym_load.order_error$_DFFE_PP_ D
    routed endpoints without a target 0
    cells copied 14 registers 1
    routed nets reused 23

The flag's set logic took 10 gates and the register. The read of bit 21 took
3 gates in place of the one (``_143344_``, an AO332) that formed the bit from
COUNT and the V-table data with a constant 0 for STATUS. The 23 reused nets
are route 09's own nets with the same values as the new netlist's, such as
the queue head's decode, so the new logic hangs on existing wiring rather than
on copies of it.

The edit stage placed the 14 cells with every other cell locked, hung the
register on the nearest main-tree leaf (``clknet_leaf_107_clk``, 3.8 um from
its driver), put it into scan chain 2 just ahead of the nearest flop on that
leaf, and swept the one dead gate. Detailed routing of the 44 nets whose pins
changed took 15 s with no violation, and the whole ECO from the release
database to the final report under a minute of layout time. Our equivalence
check proved the ECO's netlist equal to the patched RTL in under 20 s.

.. image:: eco-01-cells.png
   :width: 480

The picture shows the new cells and their nets: the flag beside the symbol
load unit at the top, and the read of bit 21 near the register port below.

Sign-off ECO 01
---------------

The whole sign-off of ``signoff/rqe_top_eco1.toml`` with ``--record``, in both
modes at SS, TT and FF, ran on the first layout (16 cells added) with four
jobs for 72 minutes and gave::

    PASS  frozen       5 of 5 items passed
    PASS  goals        11 of 11 items passed
    SIGNOFF PASS rqe_top_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ===============  ===============
Figure                                 release 1.0      release 1.1
                                       (sign-off 04)    (sign-off ECO 01)
=====================================  ===============  ===============
setup slack, SS (func)                 +27.7 ps         +27.6 ps
hold slack, FF (func and shift)        +7.5 ps          +7.5 ps
skew, main clock                       38.0 ps          37.9 ps
mean insertion, SS                     437.6 ps         437.9 ps
port registers from the mean, FF       16.2 ps          16.1 ps
clock slew at TT                       36.5 ps          36.5 ps
IR drop, VDD / VSS                     2.58% / 2.35%    2.58% / 2.35%
power on the workload                  206.1 mW         206.1 mW
placed cells, registers                122,043, 16,809  122,058, 16,810
wire length                            1,342,817 um     1,342,984 um
DRC markers outside the stock classes  0                0
=====================================  ===============  ===============

The frozen check against release 1.0's DEF kept pins, pin order, outline and
placement, with ``_143344_`` the only exception. Its figures on the first
layout and on the release layout (``--only frozen,goals``), and the ECO's own
goals:

==============  ========  ========  =====  ============================================
Figure          first     release   Bound  Derivation
==============  ========  ========  =====  ============================================
cells added     16        14        20     1 register, at most 12 gates for the flag's
                                           next state (a function of 17 register bits,
                                           at least 4 gates of up to five inputs), at
                                           most 6 for bit 21's read, and room for one
                                           hold buffer
cells removed   1         1         1      bit 21's old read, one gate in route 09
cells resized   0         0         0      every start cell is locked
cells moved     0         0         0      every start cell is locked
nets rerouted   66        60        80     the nets whose pins changed (48 and 44),
                                           and up to two thirds as many again that the
                                           router rips up beside them (18 and 16 here)
==============  ========  ========  =====  ============================================

Setup by group
--------------

``scripts/setup_groups.tcl`` on each final database with its SS parasitics,
worst of 20 paths in ps, on the release layout. Only the port groups moved,
by the 0.3 ps that the new sink added to the mean clock arrival from which
port budgets count.

==============  ===========  ===========
Group           release 1.0  release 1.1
==============  ===========  ===========
west ports      +41.0        +40.5
east ports      +27.1        +26.8
bank to slot    +65.2        +65.2
pick loop       +47.5        +47.5
SRAM outputs    +45.7        +45.7
register port   +498.5       +498.5
all paths       +24.4        +24.4
==============  ===========  ===========

The new paths have room. On the global routes the flag's worst input path had
+123.0 ps at SS and the worst hold on a new path +25.8 ps.

Repeatability
-------------

The first CI rehearsal of the ECO copied 17 cells where our build had copied
16, from the same release database. The cone search drew each leaf's random
patterns in the order in which the simulation reached the leaves, and that
order followed Python's string hashing, which changes from run to run. With
other patterns, a net whose values are rarely 1 fell on the other side of the
filter that keeps nearly constant nets out, and a gate was copied instead of
matched. Each leaf's patterns now follow from its name and the seed, the
search uses 8,192 patterns, and nets are kept down to 1 in 256 of either
value. It then gives the same 13 gates and register for seeds 1, 2 and 6330
and for any hash seed, and the release layout is built that way. Both
layouts were proved equal to the patched RTL.

The second CI rehearsal, ``.ci/run`` on a clean clone of commit ``dcf007f``
with an empty home folder, passed in 1,409 s (23.5 minutes), with a whole
sign-off running beside it. Its ECO gave the same final DEF as our build and
as release 02's (sha256 ``84e50954...``), and its ECO stages took 6 s to edit,
11 s to route and 12 s to finish. The ECO's part of CI is the function checks
of its configuration (about 7 minutes, mostly mutants), the patched RTL's
synthesis, the ECO through detailed routing, and the equivalence check.

Own checks and rules
--------------------

On the ECO's layout the rule report counts 0 reserved-track wires, 0 trunk
wires off M6 and M7 on 2,201 trunk nets and 0 padding misses. Our clock
reports give 35.2, 30.0 and 28.6 ps of skew at SS, TT and FF in both modes.
Scan shift passes through all 16 chains and 16,810 flops with 0 wrong bits,
outputs are known after reset on the synthesized and final netlists, SLVT is
8.25% of the cells, and the bench gives 258.8 Gb/s and a first word in 31
cycles on the final netlist. The abstract keeps all 1,388 reserved M7 tracks
open, and ``scripts/same_pins.py``, which ``make views`` now runs, finds its
691 pins, supply pins and header the same as release 1.0's. That comparison
failed, as it must, on a copy of the abstract with ``clk`` moved by one
track.

The bench of release 1.1
------------------------

``eco/tb.patch`` adds the order run, which replaces ``reset_main`` in the
ECO's run list and runs its whole sequence after its own cases, so the bench
keeps twelve runs. The order run ends blocks out of load order by a last
request and by a release, with the older block committed and not, in both
buffers. It also ends blocks in order while the other buffer is loading, free,
or ended but not freed, and it sends a release and a last request meant for
the next block in a buffer while the earlier block there drains (review case
T1). Every STATUS read of every run checks bit 21. The sign-off command's
function checks of the ECO's configuration with that bench gave:

========================  =====================================================
Check                     Result
========================  =====================================================
bench                     12 runs passing, 5.2 s together in Verilator
coverage                  904 of 904 lines and 406 of 406 branches
mutants, default draw     30 of 30, and 18 of 20 in control logic
mutants, ``--seed 2``     28 of 30 and 19 of 20, the flag's other-buffer
                          term inverted among those caught
mutants, ``--seed 3``     29 of 30 and 20 of 20
========================  =====================================================

No surviving mutant touches the new logic. The survivors of the default draw
and of ``--seed 2`` are those that the release 1.0 bench notes explain, or the
same change. The one of ``--seed 3`` inverts the clock of a reorder buffer tag
gate, which we believe changes nothing at the pins, by reading the RTL only.
Copies of the RTL patch whose flag never sets, sets on in-order ends, ignores
whether the older block is ended, or is judged when the request is accepted
rather than when it leaves the head, each fail the order run or others, and
the release 1.0 bench passes every one of them.

Without a metal-only ECO
------------------------

Release 1.0 has no spare cells, so the change had to place new cells and
could not be metal-only. A metal-only version would have needed, near the
symbol load unit and the register port, a spare scan flop with its clock pin
free to join a leaf of the main tree and at least the gates of this patch
(AND2, AND3, AND4, OR3, NOR2, AO21, AO32, OA332 and inverters, 15 in all) or
a set of programmable fill cells. They would have had to be placed after
global placement with their inputs tied, which the design plan's rule that
every cell serves the function would have to allow.

What failed or was not checked
------------------------------

* Sign-off ECO 01 ran before the order run of the bench had landed, so its
  bench, coverage and mutants were those of the release 1.0 bench on the
  patched RTL: 12 runs passing, 99.78% of lines and 99.75% of branches (the
  flag's set branch unreached), and mutants 30 of 30 and 18 of 20. The bench
  with the order run was checked by the function checks above and by the
  release run. Its figures for the record (throughput, first word, power)
  come from runs that the patch leaves as they were.
* The bench does not sweep the fall of ``rst_n`` across a crossing read
  (review case T4), which only the review's own simulations did.
* Chain 2 now holds 1,107 flops and its ``scan_out`` gives ``scan_in``
  inverted, because the new flop adds one inversion and the chain's end was
  left as it was. The chain list and the shift test follow, and the
  integration notes say so.
* The cone search's matching rests on random patterns. A wrong match would
  change the function, which the equivalence checks would catch; they proved
  the ECO's netlist.
* The same limits as sign-off 04 apply: the rule deck samples the die's
  windows, LVS traces metal only, and the SRAM, power and IR figures rest on
  the typical-only macro views.
