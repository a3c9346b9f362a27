Route 09: the release layout
============================

Route 09 is the layout that commit ``7af4d1d`` builds: route 08 with each
clock gate left as synthesis wrote it (clock 01, run I). ``make layout`` took
2.5 minutes from the floorplan to the final database at eight threads, and
gave the same figures as the four-thread run I.

======================================  ==========  ==========  ==========
Stage                                   SS setup    FF setup    FF hold
======================================  ==========  ==========  ==========
repair behind the tree                  -8.9        +150.9      +5.7
global route, with repair               +25.8       +166.9      +6.6
detailed route, extracted               +24.4       +167.4      +6.5
one repair round, final                 +24.4       +166.9      +7.6
======================================  ==========  ==========  ==========

At TT the final slacks are +117.0 ps of setup and +12.1 ps of hold, and the
router left no violation. The design has 122,043 standard cells in 42,725 um2
with the macros (70% of the core), SLVT at 8.3%. Global route left 901 gcell
edges over the adjusted capacity, each with free tracks, against 773 on route
08. The rule report counts 0 wires on reserved tracks, 0 trunk wires off M6
and M7 and 0 padding misses, and the own checks all pass: every one of the 16
chains shifts, the control outputs are known after reset, and the bench
figures on the final netlist are 258.8 Gb/s and 31 cycles. Our equivalence
check proved the final netlist equal to the RTL.

Sign-off 04 read this layout at +27.7 ps of setup at SS and +7.5 ps of hold
at FF, 3.3 ps over and 0.1 ps under the flow's last figures.

Setup by group
--------------

``scripts/setup_groups.tcl`` on each final database with its SS parasitics,
worst of 20 paths in ps. The "clock" column is the capture arrival less the
launch arrival of the worst path, derates included.

==============  ========  ========  ========  ========  ===============
Group           route 07  setup 01  route 08  route 09  clock, route 09
==============  ========  ========  ========  ========  ===============
west ports      +33.6     +77.3     +68.3     +41.0     -61.9
east ports      +9.7      +48.2     +36.8     +27.1     -64.5
bank to slot    +80.6     +68.6     +77.1     +65.2     -84.9
pick loop       +13.7     +49.1     +68.6     +47.5     -64.4
SRAM outputs    +12.6     +57.7     +54.5     +45.7     -63.2
register port   +489.2    +481.6    +488.8    +498.5    0
all paths       +8.0      +40.8     +36.8     +24.4     -62.5
==============  ========  ========  ========  ========  ===============

Against route 08 every group of the main clock lost 9 to 27 ps, and the clock
column shows why. The longer tree (435.5 ps of mean insertion at SS against
356.7) widens the gap between the late launch and the early capture by 10 to
27 ps through the 5% derates. The worst path of route 09 is no longer in a
port group. It runs from the tuple generator's modulo stage into its entry
registers, through 23 cells and 19.5 ps of wire.

.. image:: route-09.png

Not checked
-----------

We did not try a metal ECO on this layout. The figures that include an SRAM
path rest on the kit's typical-only macro views.
