Setup 01: the reorder buffer's output side held east, repair aimed at 20 ps
===========================================================================

Route 07 met setup at SS with +8.0 ps in the flow and +5.7 ps in sign-off,
and the east ports, the pick loop, the SRAM outputs and the tuple generator
all stood within a few ps of the 8 ps aim of the repair rounds on extracted
parasitics. This run is route 07 with two changes to placement and repair.
The RTL, the clock tree settings, the repair rounds and
the constraints are the same. ``make layout`` at four threads took 5.0
minutes from the floorplan to the views.

==============================  ===================  ===================
Stage, slowest corner           route 07             setup 01
==============================  ===================  ===================
repair behind the tree, SS      -37.5 (TNS -2,677)   +4.9 (TNS 0)
global route, SS                -24.2 (TNS -1,568)   +34.8 (TNS 0)
detailed route, extracted, SS   -16.0 (TNS -70.3)    +40.6 (TNS 0)
final, SS setup                 +8.0                 +40.8
final, FF hold                  +7.3                 +8.4
sign-off, SS setup              +5.7                 +44.5
sign-off, FF hold               +7.3                 +8.3
==============================  ===================  ===================

Groups
------

The groups come from ``scripts/setup_groups.tcl`` on each run's final
database with its SS parasitics and the tree's clocks. It takes the 20 worst
setup paths of each group and splits every path into the launch and capture
clock arrival, the port delay, cell delay and wire delay. The data path is
cell plus wire delay of the worst path. Note that for a port path the launch
is the late arrival at the register that the SDC takes as the mean. The
script runs in the place-and-route tool with ``GROUPS_LAYOUT``,
``GROUPS_SPEF``, ``GROUPS_SDC`` and ``GROUPS_REPORT`` set (``GROUPS_CORNER``
and ``GROUPS_COUNT`` default to SS and 20), and without a SPEF it estimates
the wires from the placement.

==============  ==========  ==========  ===========  ===========  ==========
Group           worst (ps)  worst (ps)  data path    data path    mean of 20
                route 07    setup 01    route 07     setup 01     route 07 /
                                                                  setup 01
==============  ==========  ==========  ===========  ===========  ==========
west ports      +33.6       +77.3       271.9        235.7        55.7 / 110.1
east ports      +9.7        +48.2       269.9        225.3        10.9 / 56.2
bank to slot    +80.6       +68.6       456.1        479.8        84.6 / 78.9
pick loop       +13.7       +49.1       569.9        521.7        28.6 / 57.4
SRAM outputs    +12.6       +57.7       352.2        322.1        141.8 / 138.1
register port   +489.2      +481.6      100.8        94.1         517.0 / 518.6
all paths       +8.0        +40.8       490.9        490.0        10.4 / 46.6
==============  ==========  ==========  ===========  ===========  ==========

Sign-off's worst path in route 07 was in the east group, ``rep_ready`` into
the written flags of the reorder buffer. The flow read it so::

    rep_ready -> u_rob.written[12]    slack 9.7  launch 341.6  capture 296.2
                                      cell 228.4  wire 41.5  10 stages

Cause and fix
-------------

East ports. ``rep_ready`` enables about 370 flops of the reorder buffer: the
256 output flops at the east edge, and the head pointer, the written flags,
``rep_esi``, the count and ``rep_valid``. The placer had put the second set
250 um west (x of about 100 um), next to the tag store that the tuple
generator writes, so the fanout tree crossed most of the south band with up
to 9 ps of wire a stage. With ideal clocks this path shows some 45 ps more
slack than it has behind the tree, because the port delay counts from
the late arrival of the mean register while the capture takes the early
arrival with no common path to credit. Timing-driven placement therefore
never saw it as critical. Global placement now holds those registers
(``output_side_pattern``) in a region at the east end of the south band, from
``output_region_reach`` (24 um) west of the south register files to the core
edge, and removes the region once the cells are spread. The output flops of
``rep_data`` stay out of it, since bits 255:128 belong in the north band. The
worst written flag now has 199 ps of data path against 270, with 8 ps of wire.

Pick loop and SRAM outputs. Both are logic: 17 to 19 stages through the
rotating-priority prefix, and the V-table clock-to-output (240 ps with the
typical-only derate) into the modulo adder. Their wires are a few ps, so
placement has nothing to give. In route 07 they sat at the 5 ps aim of the
repair behind the tree and the 8 ps aim of the repair rounds. ``setup_margin``
is now 20 ps for the repair behind the tree and at global route, which took
48 ps out of the worst pick loop and 30 ps out of the worst SRAM path.

West ports, bank to slot and register port had room in route 07 and need no
fix. The bank-to-slot paths lost 12 ps, with 24 ps more data path (more cell
delay and less wire on the widest crossbar fanout), and keep 68 ps.

Clock tree
----------

The tree is built with the same settings but on the new placement. Its skew
at SS fell from 54.3 to 41.6 ps (mean insertion 317.9 to 309.8 ps), and 35.5
and 35.3 ps at TT and FF. This moves every group. The launch-to-capture
difference of the worst paths changed by -1 to +9 ps, against 36 to 48 ps of
shorter data path in the east, pick-loop and west groups, so most of their
gain is the fixes' own. The written flags are now clocked 20 to 26 ps earlier
than in route 07 and the mean register 8 ps earlier, which takes back 12 to
18 ps of the 70 ps that their data path gained.

Trials
------

Each trial ran from the floorplan through global route in a folder of its
own, on the same netlist.

==========================================  ==================  ==================
Trial                                       repair, SS          global route, SS
==========================================  ==================  ==================
region with ``rep_data`` too, margin 5 ps   +4.4 (TNS 0)        +13.7 (TNS 0)
region, margin 20 ps (this run)             +4.9 (TNS 0)        +34.8 (TNS 0)
no region, margin 20 ps                     -29.4 (TNS -1,581)  -9.4 (TNS -251.5)
==========================================  ==================  ==================

The margin alone left ``rep_ready`` as the worst path and raised SLVT to
10.7% at global route, so it is kept only together with the region.

Checks
------

Sign-off's slack group passed all 36 items (setup +44.5 ps at SS, hold +8.3
ps at FF and +14.1 ps at TT). The worst sign-off path is now
``u_tuple.xor_valid`` into the V-table SRAM address, the same as the flow's.
Sign-off now reads 3.7 ps more than the flow, where it read 2.3 ps less on
route 07, and we have not traced the difference. The router left no
violation, the rule check counted 0 wires on reserved tracks, 0 trunk wires
off M6 and M7 on 489 trunk nets and no padding miss on 23,192 padded cells.
The clock report passed at every corner and mode. Sign-off's clocks and
electrical groups passed all 16 and 13 items, with 41.5 ps of skew, 18.2 ps
of port-register offset from the mean (23.6 ps on route 07) and 37.1 ps of
clock slew at TT. The design has 118,303 standard cells in 42,297 um2 (70%),
SLVT at 7.2%, and 861 gcell edges over the adjusted capacity at global route
against 791.

The group report stops with exit status 2 and says why when it cannot run,
as it did for a layout file that does not exist.

Not checked
-----------

Sign-off's other groups (DRC, LVS, IR, power, routing, placement, macros,
grid and the function groups) and the own checks were not run on this
layout, nor the equivalence check of its final netlist. No picture was made.
The 20 ps margin was tried on one placement only, and the skew moved between
40 and 55 ps from one placement to the next on route 07's settings.
