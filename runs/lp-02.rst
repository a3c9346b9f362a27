LP 02: release 1.3's layout
===========================

Release 1.3 is a new layout of its RTL (run record lp 01) in release 1.2's
floorplan, pins, macros and grid, with spare cells and with the flow's clock
measure brought to sign-off's. This record covers the three layouts that
decided the flow, the correlation of the flow's clock arrivals with
sign-off's, the spare cells, and layout L2, which release 1.3 takes.

Clock measure against sign-off
------------------------------

Release 1.2's trim read 53.5 ps where sign-off read 57.3 ps, and its
branches differed from sign-off's by 2 to 14 ps. On layout G3 we compared
every register clock pin with the sink rows of sign-off's timing facts
(sign-off grade 03), with ``scripts/clock_arrivals.tcl`` for our side and
``scripts/clock_branches.py`` for the comparison, branch by branch over the
1,699 leaf nets of ``clk`` and the 12 of ``reg_clk``. The comparison fails
when a branch is more than 2 ps off or a sink is missing on either side, and
was seen to fail on a latency that does not parse, a missing sink and a cut
file.

.. list-table:: Our arrivals less sign-off's on layout G3, ``clk``, func mode, ps
   :header-rows: 1

   * - Corner
     - Case
     - Worst branch
     - Mean
     - Branches over 2 ps
     - Skew, sign-off
     - Skew, ours
   * - SS
     - before
     - -5.17
     - 1.13
     - 194
     - 57.3
     - 51.8
   * - SS
     - after
     - +0.29
     - 0.11
     - 0
     - 57.3
     - 57.1
   * - TT
     - before
     - -5.32
     - 1.08
     - 256
     - 55.2
     - 52.3
   * - TT
     - after
     - +0.17
     - 0.05
     - 0
     - 55.2
     - 55.2
   * - FF
     - before
     - -5.47
     - 1.30
     - 313
     - 55.4
     - 53.3
   * - FF
     - after
     - -0.09
     - 0.04
     - 0
     - 55.4
     - 55.4

Three things differed, and one did not:

* The extraction engine. The router's extraction counts up to a quarter
  more capacitance per micron on M2 to M5 than OpenROAD's and 0.5 to 0.7 ohm
  less on each via, so the long trunks on M6 and M7 came out early and the
  leaves late. None of its options brought a branch within 4.6 ps. Release
  1.3's routed repair and finish stage therefore write the DEF and extract it
  in OpenROAD with sign-off's cut resistances (``flow/lp/parasitics.tcl``),
  which gives sign-off's file but for its date line. Each extraction takes
  about 1.5 minutes.
* The measure. Sign-off takes each register clock pin midway between its
  earliest early and latest late arrival, and the trim took the late
  arrival with derates, which ranks branches up to 7.5 ps apart from the
  midpoint. Release 1.3's trim ranks by the midpoint.
* The sinks. Sign-off's figure covers register clock pins only, not SRAM
  pins or clock gates, and release 1.3's trim leaves the SRAM pins out. Run
  record grade 02 and the plan said otherwise.
* The cut resistances were not a difference on G3: the flow's stages already
  set V1 to V8 as sign-off does. The timer was not either: on sign-off's own
  file it reads every branch within 0.3 ps.

The shift mode was not compared branch by branch. Its tree is the same as
the functional mode's, and our clock report reads the same figures in both.

Layouts
-------

Each layout ran the whole flow from release 1.3's synthesis at eight threads.

.. list-table:: Release 1.3's layouts (flow's final report and our clock report, ps)
   :header-rows: 1

   * - Layout
     - Change
     - Setup SS
     - Hold SS, TT, FF
     - Skew SS, TT, FF
     - Mean insertion SS
   * - T1
     - release 1.2's flow and trim on release 1.3's netlist, no spares
     - +23.8
     - +23.2, +13.4, +5.5
     - 60.3 at SS by the trim's measure (late, derated, SRAM pins too)
     - 368.3 (late)
   * - L1
     - spares; extraction from the DEF; trim on the midpoint of register pins
     - +22.5
     - +15.3, +12.0, +3.0
     - 53.9, 55.1, 57.7
     - 344.1
   * - L2
     - L1, with the gated trees' middle buffers resizable and one trim round
     - +22.5
     - +15.0, +11.3, +3.5
     - 50.4, 49.5, 51.7
     - 343.8

On T1 and L1 the latest branch was the tree of one accumulator group gate of
slot 6 in the north-east stretch (region 15), behind a tuning buffer that the
trunk drives, which the trim must not resize. Its middle buffer (BUFx8)
took 40 ps to drive one leaf buffer. On L1 the trim's first round took the
spread from 52.4 to 50.6 ps, and its second round, whose rerouting moved that
branch 4 ps later, to 54.1 ps. L2 lets the trim resize the buffers inside
gated trees (``clkbuf_N_*``) with sizes up to BUFx16f, and stops after one
round: 52.4 to 51.1 ps by the trim's own measure, and 50.4 ps at SS in our
clock report after the finish stage's extraction. Our clock report reads the
same in both modes.

Layout L2
---------

L2's DEF has sha256 ``4cfc5729...``. The whole flow took about 12 minutes at
eight threads, 7 of them in the routed repair stage with its two extractions
from the DEF.

.. list-table:: Setup by group, L2, SS, extracted parasitics, ps
   :header-rows: 1

   * - Group
     - Worst
     - Mean of 20
     - Launch
     - Capture
   * - west
     - +53.3
     - +67.6
     - 368.2
     - 320.0
   * - east
     - +26.5
     - +31.1
     - 368.2
     - 305.5
   * - bank to slot
     - +40.1
     - +66.4
     - 379.3
     - 325.7
   * - pick loop
     - +34.0
     - +53.5
     - 364.0
     - 318.2
   * - SRAM outputs
     - +22.5
     - +111.4
     - 359.3
     - 316.3
   * - register port
     - +457.3
     - +471.7
     - 0.0
     - 0.0
   * - gate enables
     - +34.5
     - +194.5
     - 359.4
     - 260.7
   * - all
     - +22.5
     - +30.6
     - 359.3
     - 316.3

The gate enables' capture column is the gates' own clock, about 80 ps ahead
of the macros'. The worst is a V table's gate, whose enable comes from the
tuple generator's read select (90.8 ps at the macro on release 1.2, 34.5 ps
at the gate here). The banks' gates have 89.6 ps and more, the reorder
buffer's 156.5 ps and more and the request queue's 177.0 ps.

Our own checks of L2 passed: the scan shift through all 16 chains (16,939
flops), known control outputs after reset on the synthesized and final
netlists, SLVT 12.93% of 119,349 cells at 70.2% utilization, 276.7 Gb/s and
31 cycles on the final netlist at 0.6451 ns, the rule check with every count
zero, and the router's count of zero violations. Our equivalence check proved
L2's routed netlist equal to release 1.3's RTL.

Spare cells
-----------

``flow/lp/spares.tcl`` runs at the end of global placement. Each of the 16
regions of the tree gets four clusters, one in each quarter where rows cover
a free bin with all its neighbours, away from macros, halos and the region's
sides. A cluster holds a tie-low and a tie-high cell, two SDFHx1 flops, two
NAND2x1, two NOR2x1, an INVx1, a BUFx2, an AOI21x1 and an AOI22x1. That is
640 spares (128 flops) and 128 tie cells, 0.54% of the final cells. Each
gate input is tied to the level that lets the other inputs through, so a fix
can leave the inputs that it does not need on their ties. The kit has no
MUX2, so an AOI22 with a spare INV stands in for one.

The flops take D from the cluster's tie-low net, ``scan_en`` on SE and
``clk`` on CLK, and the stitch stage takes them into the chains by place, so
chains 0 to 14 hold 1,113 to 1,116 flops and chain 15 the 227 ``reg_clk``
flops. The clock tree puts them on the nearest leaf; region 15, which had no
register tap in release 1.2, now has one. The gates, tie cells and tie nets
are marked do-not-touch, and no repair changed them. The flops cannot carry
that mark, since the stitch stage, the tree and the hold repair connect their
pins, and the repairs upsized one of them to SDFHx2. The spare cell list
(``make spare-cells``, in the hand-off set) gives each spare's cell, place,
region and chain position, and fails when a spare is missing from a region,
an input is not tied, a flop is off the chains or a mark is gone. It was
seen to fail on a layout without spares, on one before stitching, on one
with an untied input, on a wrong chain list and on a DEF.

What was not run
----------------

The flow's extraction was compared with sign-off's branch by branch only on
G3 and only in the functional mode. Spare flops and gates are not tested by
any simulation beyond the scan shift, which passes through the flops.
