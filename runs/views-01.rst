Views 01: the hand-off views of route 07
========================================

``make views FLOW_THREADS=4`` ran at commit ``6d0888c`` on a copy of the
routed database of route 07 and wrote the hand-off set to ``build/views``. No
layout stage ran again. The views took about a minute from an empty views
folder, and a second ``make views`` did nothing.

=====================  ==========  =========================================
File                   Size        Content
=====================  ==========  =========================================
``rqe_top.gds``        231 MB      merged layout with the cells and filler
``rqe_top.def``        207 MB      final placement and routing
``rqe_top.v``          31 MB       final netlist, scan chains stitched
``rqe_top.lef``        12 MB       abstract
``rqe_top.SS.lib``     1.8 MB      timing model at SS (and TT, FF)
``rqe_top.SS.spef``    245 MB      parasitics (and TT, FF)
``rqe_top.func.sdc``   0.35 MB     functional constraints (and shift)
``rqe_top.rules.rpt``  212 bytes   rule counts, see the rule check record
``MANIFEST``                       name, bytes and sha256 of each file
=====================  ==========  =========================================

The kit has one set of extraction rules, so the three SPEF files are the same
file (one sha256 in the manifest). The netlist holds about 375,000 filler and
3,184 tap instances, which have a LEF view but no Liberty, so a timing tool
that reads the netlist without the cell LEFs warns about them and treats them
as empty boxes.

Fill
----

On this flow the fill of the GDS is the filler cells that the finish stage
places in every gap of the rows (``FILLER_ASAP7_75t_L``, ``FILLERxp5`` and
their SLVT twins). The ASAP7 kit on this machine has no metal fill deck, the
flow's platform has no fill configuration (its sky130 and IHP platforms have
one), and its KLayout DRC deck has no density rule. The block therefore gets
no metal fill, and none was made up for it. The kit's design rule manual was
not searched for density rules.

Abstract
--------

The abstract from route 07's own flow already cut every reserved M7 track
open over the whole block, but its supply pins were on M9 alone. The grid
makes its pins on M9, so the M8 straps came out as one large M8 blockage, and
the implant layers of the cells came out as obstructions too. The abstract
script now adds each M8 strap to its net's pin, keeps obstructions on M1 to
M7 only, and stops if any special net other than VDD and VSS has a shape on
M8 or M9.
The new check (``scripts/check_abstract.tcl``) reads the LEF alone, with the
M7 grid of the final DEF and the layer rules of the kit's technology LEF. A
reserved track counts as open when no blockage or pin comes within half a
wire width plus the M7 spacing of it anywhere over the block's height.

=============================  =====================  ===================
Figure                         route 07's abstract    this run
=============================  =====================  ===================
reserved M7 tracks open        1,388 of 1,388         1,388 of 1,388
reserved M7 tracks blocked     0                      0
VDD, VSS pin shapes on M8      0, 0                   32, 32
VDD, VSS pin shapes on M9      65, 65                 65, 65
obstruction layers             M1 to M9, 4 implants   M1 to M7
check                          FAIL (no M8 pins)      PASS
=============================  =====================  ===================

The signal pins sit on the edges of the interface specification::

    signal_pins east M4 283
    signal_pins south M5 116
    signal_pins south M7 2
    signal_pins west M4 288

The two south M7 pins are ``clk`` and ``reg_clk``. The check was seen to fail
on a copy of the abstract with one M7 blockage 0.2 um wide across the block
at x = 100 um and with VSS's M8 shapes deleted::

    supply_pin_shapes VSS M8 0
      reserved track at x 100.112 um blocked by 1 shapes
    reserved_tracks_open 1387
    reserved_tracks_blocked 1
    check_abstract: FAIL

.. image:: views-01-abstract.png
   :width: 640

The M7 blockages of the abstract (blue) and its signal pins, without the M8
and M9 straps, which cover the whole block. The small frame near the south
edge, west of the middle, is the close-up below, 4 um by 2 um, in which each reserved track is
marked by a red line inside the gap that the script cut.

.. image:: views-01-tracks.png
   :width: 640

Liberty
-------

Each corner's model was written in its own session from the routed database,
that corner's SPEF and the functional constraints without
``set_driving_cell``. Each model carries ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` and ``reg_clk``. Against the block's own
timing, with no slew at the clock pin, the two figures are the earliest and
latest register clock arrivals without the 5% derate (241.5 / 0.95 = 254.2
and 338.9 / 1.05 = 322.7 at SS):

======  ==================  ===============================  ===================
Corner  ``clk`` in model    ``clk`` in the block, derated    ``reg_clk`` model
======  ==================  ===============================  ===================
SS      254.2 to 322.7 ps   241.5 to 338.9 ps, mean 288.7    129.6 to 141.6 ps
TT      194.3 to 243.9 ps   184.6 to 256.1 ps, mean 220.4    98.6 to 108.1 ps
FF      160.8 to 201.4 ps   152.7 to 211.5 ps, mean 182.4    80.7 to 89.3 ps
======  ==================  ===============================  ===================

``make view-arcs`` put each model's arcs beside the block's own timing under
the same conditions (no outside delay, no input slew, the constraints' output
load). The setup and hold arcs of the inputs match the block to 0.1 ps, derate
included. The clock-to-output arcs are the block's figures without the
derate, 4.7% lower on the late side and 5% higher on the early side. The
budget slack from the model counts each arc from the middle of the two clock
tree paths, as the chip would, with the outside delays of the port budgets.
The slack with the hand-off SDC counts from the reference register's derated
arrival, which is why it is 10 to 40 ps lower.

=====================  ===========  ===========  ==========  ==========
SS, arc                Model (ps)   Block (ps)   Budget      Hand-off
                                                 slack,      SDC slack
                                                 model       (ps)
                                                 (ps)
=====================  ===========  ===========  ==========  ==========
sym_data[0] setup      -64.8        -64.8        +165.0      +144.6
sym_data[0] hold       159.5        159.5        +120.9      +101.0
sym_valid setup        34.8         34.8         +65.4       +45.0
rep_ready setup        19.7         19.7         +40.4       +20.0
rep_ready hold         209.2        209.2        +71.2       +51.3
rep_data[0] late       447.2        469.3        +189.8      +150.8
rep_data[0] early      426.3        405.5        +129.9      +91.7
reg_wdata[0] setup     37.2         37.2         +2,006.2    +1,995.0
reg_wdata[0] hold      64.1         64.1         +63.5       +52.4
reg_rdata[0] late      317.7        334.0        +1,996.9    +1,976.8
=====================  ===========  ===========  ==========  ==========

=====================  ===========  ===========  ==========  ==========
FF, arc                Model (ps)   Block (ps)   Budget      Hand-off
                                                 slack,      SDC slack
                                                 model       (ps)
                                                 (ps)
=====================  ===========  ===========  ==========  ==========
sym_data[0] hold       121.3        121.3        +51.8       +39.0
sym_valid hold         132.4        132.4        +40.7       +28.0
rep_ready hold         135.8        135.8        +37.3       +24.5
rep_data[0] early      246.1        233.9        +57.0       +31.5
reg_wdata[0] hold      49.4         49.4         +27.6       +21.5
reg_rdata[0] early     172.5        164.2        +79.5       +69.7
=====================  ===========  ===========  ==========  ==========

At TT ``rep_ready`` has 14.5 ps of setup in the model and +96.6 ps of
hand-off slack, and ``sym_data[0]`` 134.8 ps of hold and +60.5 ps. The
``build/flow/views/arcs.CORNER.rpt`` files hold all three corners for nine
ports. The ``rep_ready`` setup slack here (+20.0 ps) is above sign-off's
+5.7 ps of route 07 because these sessions have no input driving cell.

Three things that the model writer leaves out or changes, for the
integration notes:

- The clock-to-output arcs and the clock tree paths carry no on-chip
  variation, while the setup and hold arcs carry the block's 5% (10% on the
  SRAMs). The chip should derate the block instance's delays
  (``set_timing_derate -cell_delay``, 0.95 early and 1.05 late) and leave its
  checks as they are (no ``-cell_check`` derate), and should take the mean
  insertion as the middle of the two clock tree paths.
- ``rst_n`` and ``reg_rst_n`` come out as plain setup arcs to both clocks,
  without the asynchronous bound and the waived hold of the constraints. The
  chip has to time them as asynchronous inputs itself.
- The model is of functional mode only. ``scan_en`` and ``test_mode`` have no
  arcs, because the constraints hold them at 0, and there is no shift-mode
  model. Each output has its early and late arcs as two arcs, the early one
  marked by a condition that is always true. A reader that takes both as
  plain arcs, as OpenSTA does, gets the right early and late figures.

SDC
---

``flow/handoff_sdc.tcl`` reads each mode's constraints on the routed database
with all three corners' parasitics and writes them back as literal commands,
in ps and fF with ``set_units``, with no ``source``, variable or file of the
build machine. The port delays are the budgets (280, 320 and 1800 ps in
``func`` with 207 and 1200 ps on the scan ports, 3000 ps on every port in
``shift``), each counted from the register that the sign-off helper picks as nearest the mean
arrival, named by ``-reference_pin`` (``u_regs.cross_w[3]$_DFF_P_/CLK`` for
``reg_clk``). The earlier abstract stage wrote only the functional SDC, with
that register chosen on placement estimates at SS.

``scripts/check_sdc.tcl`` reads each SDC alone into a fresh session with the
final netlist and the kit's views, and fails on any warning or error that the
read prints. Both passed with 0 warnings and 2 clocks, and OpenSTA 3.1.0 also
read the functional SDC without a warning. A copy with ``rep_ready`` spelt
``rep_rdy`` failed with three warnings about a port that does not exist, one
each from its two input delays and its driving cell.

Not checked
-----------

Only nine ports were compared with the model, not all 689. The proposed
derate for the chip was not tried in a chip session, and no session read the
abstract and the Liberty views together as a macro. The GDS was not compared
with the abstract, and no DRC or LVS ran on it in this run. The shift SDC was
checked for names only, and its reference registers are those of functional
mode's tree.
