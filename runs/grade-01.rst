Grade 01: a designed clock tree for 1.55 GHz
============================================

Release 1.2 runs ``clk`` at 0.6451 ns, 44.5 ps less than release 1.1. This
record covers the layouts that led to the grade's release layout, the tree
attempts that failed included. Every run went from the floorplan to the stage
named at four or eight threads with the grade's constraints. The setup figures
are the flow's worst slack at SS, and the insertion and skew are the mean of
early and late arrival at the ``clk`` registers at SS.

Release 1.1's tree at the grade's period
----------------------------------------

Release 1.1's flow on the grade's netlist (run ``base``) reached global route
at -15.3 ps and -153 ps of TNS. The tree was as long as release 1.1's, with
tuning passes that took the estimated arrivals to 326 to 392 ps. The worst
paths were enables of the tag store's clock gates, which a gate sees about
156 ps before its registers, and the east ports, whose registers sat 59 ps
after the mean arrival. In release 1.1's sign-off the two registers of a
tuple path split two levels below the root, with four tuning buffers on the
launch side, so the 5% derates acted on almost the whole 470 ps.

Attempts
--------

=====  ======================================================  =================  =========  =========
Run    Change                                                  Insertion (est.)   Global     Routed
=====  ======================================================  =================  =========  =========
base   release 1.1's tree                                      326 to 392         -15.3      not routed
t1     trunk from the pin to a tap in each of 16 regions,      351 to 439,        not run    not routed
       no gate copies                                          mean 423
t1     gates on a tap of their own beside the register tap     gated branches     not run    not routed
                                                               40 ps earlier
t1b    one trunk level fewer                                   taps 15 ps         not run    not routed
                                                               earlier
t2     gate copies by region in the RTL, gates moved among     314 to 346,        +28.2      +18.8
       their registers as ``ICGx5``, gates of up to 32         mean 327
       registers within 40 um drive them straight, clusters
       of 32 within 45 um, tuning window 30 ps
east   t2 with the output gate's copies held east              not read           +20.2      +17.5
t2r    t2 without the tree builder's root buffer behind        333 to 391,        not run    not routed
       each gate                                               mean 376
w20    t2 with a tuning window of 20 ps                        335 to 382,        +11.6      not routed
                                                               mean 369
t3     t2 with a tuning window of 25 ps                        336 to 364,        +22.5      +22.0
                                                               mean 350
G      t2 with ``reg_clk`` tuned and the stage that routes     314 to 346,        +21.7      +16.2
       again the trunk nets below M6                           mean 327
t4     G with the clock wires estimated on M6                  as G               not run    not routed
t5     G with a second tuning on the routed wiring, before     as G               +21.7      -11.6
       the repairs on the routed database
G2     G with the output gate's copies on the trunk ends,      310 to 344,        +25.7      +24.9
       delayed only up to the mean (release layout)            mean 324
=====  ======================================================  =================  =========  =========

Without gate copies (t1) the bank read gates came latest, 395 to 514 ps
before tuning, and the reorder buffer's write gate 536 to 546 ps, since each
still drives 256 registers over the die. The tuning then delayed everything
to them. On a tap of their own the gates start at the taps' time rather than
at the end of the registers' tree, which took 40 ps off every gated branch,
and feeding the taps from the first trunk level took 15 ps off the trunk.

With the copies (t2) the branches before tuning spread from 207 to 371 ps.
The tree builder had given even ten registers three levels of buffers behind
a gate, so gates of few registers close together now drive them straight as
``ICGx5``. Routed, t2 met setup by 18.8 ps, with 48.5 ps of skew at SS, 44.0
at TT and 44.9 at FF, and with ``reg_clk`` at 85.7 ps, whose gated branch the
tuning had not seen. Our rule check found three trunk nets with a piece of
1.1 to 1.5 um on M4 or M5.

Holding the output gate's copies east (``east``), as release 1.1 holds its
gate, put copies away from their registers and crowded the east end: 2,088
gcell edges over the adjusted capacity against 1,335, detailed routing in
200 s against 85 s, and -10.0 ps of hold at FF before the routed repair. It
was dropped. Taking out the root buffer behind each gate (t2r) pushed the
latest gated branch from 371 to 391 ps, since a gate then drives the first
level over its whole region. Narrower tuning windows chased the latest pin
upwards: 20 ps added 42 ps of mean insertion, and 25 ps added 23 ps and gave
54.8 ps of routed skew at SS. Both were dropped.

Two attempts went at the skew that routing adds. Estimating the clock wires
on M6, where the trunks run, built exactly the same tree as G (t4), since
the estimates follow the platform's extraction rules. A second tuning on the
extracted wiring of the routed database (t5), which delayed 408 early
branches at the slow corner and routed their nets again, took the routed
skew to 46.5 ps at SS, 32.3 at TT and 36.2 at FF, but the new clock arrivals
cost setup: -12.7 ps at SS and -13.7 ps of hold at FF before the repairs, and
-11.6 ps of setup after two rounds of them. It was dropped, so G keeps its
skew.

G keeps t2's tree, tunes ``reg_clk`` too, and ends with a stage on the
routed database for the trunk pieces below M6. The router takes them where a
via stack at a buffer's pin finds no free M6 track nearby, as under the M6
straps, so that stage routes those nets again, and from the second round on
moves the buffer at the hop by the hop's length towards its free end. On G
five nets needed four rounds::

    route: round 1, 5 clock trunk nets with wires below the trunk layers
    route: round 2, 4 clock trunk nets with wires below the trunk layers
    route: round 3, 3 clock trunk nets with wires below the trunk layers
    route: round 4, 0 clock trunk nets with wires below the trunk layers

Sign-off grade 01 read G and failed one item, the port registers at SS::

    fail port_skew/func/SS/clk: 0.033121 ns (at most 0.032255), u_rob.rep_data[135]$_DFFE_PP_/CLK at 0.3688, mean 0.3357; 88 of 714 port registers over

All 88 were output registers behind the output gate's copies. The gate taps
of the two east stretches came 25 to 40 ps after the others, since they hang
66 um from their trunk end, and the trees behind the copies added the rest.
G2 hangs the output gate's copies on the trunk ends, a stage ahead of the
other gates, and the tuning delays their branches only up to the tree's mean
arrival. The output registers then sit 12.8 ps before to 9.0 ps after the
mean at SS. Hanging them on the trunk ends and tuning them as every other
branch first brought them to 371 ps, all 256 after the limit, since the
tuning aims at the latest pin.

Release layout
--------------

The release layout is G2, built by the stages of commit ``33fb279``. It has
87,716 cells from synthesis (394 gate copies in place of 123 gates, 7.7%
SLVT), 121,852 standard cells after layout with 10.9% SLVT, 42,902 um2 of
cell area, 1,831 gcell edges over the adjusted capacity at global route with
free tracks on all of them, and 0 router violations. The flow's final report
reads +24.9 ps of setup at SS and +8.6 ps of hold at FF. Three trunk nets
needed three rounds of the last stage. Our clock report, from the final
database and its extracted parasitics:

======  ==================  =========  ====================
Corner  Insertion (mean)    Skew       SRAM pins from mean
======  ==================  =========  ====================
SS      311.5 to 369.2      57.7       -12.6 to +14.0
        (337.0)
TT      231.9 to 288.4      56.5       -9.3 to +13.2
        (258.0)
FF      186.7 to 243.1      56.4       -11.0 to +14.4
        (213.3)
======  ==================  =========  ====================

``reg_clk`` has 33.2 ps of skew at SS. The shift mode gives the same figures.
The mean insertion is 101 ps below release 1.1's 437.9 ps, though above the
plan's aim of about 300 ps. The skew misses our aim of 45 ps at every corner
and keeps only 2.3 ps from the limit of 60 ps at SS. Routing adds 20 to 25 ps
to the spread that the tuning leaves at the tree stage (310 to 344 ps), and
the latest registers are accumulators behind clock gates in the north-east
stretches (up to 369.2 ps). G had 52.1 ps with its output registers later.

Setup by group at SS, worst of 20 paths in ps, from
``scripts/setup_groups.tcl`` on each final database with its SS parasitics.
The clock column is the capture arrival less the launch arrival of the worst
path, derates included. Release 1.1's column is at its own period, 44.5 ps
longer.

==============  ===========  ==========  ==========  ===========  ================
Group           release 1.1  t2          G           G2           clock, G2
==============  ===========  ==========  ==========  ===========  ================
west ports      +40.5        +59.8       +51.4       +48.8        -66.2
east ports      +26.8        +26.4       +19.7       +26.4        -46.0
bank to slot    +65.2        +56.1       +50.6       +53.5        -63.9
pick loop       +47.5        +42.7       +30.7       +37.6        -49.6
SRAM outputs    +45.7        +35.6       +37.3       +30.6        -71.5
register port   +498.5       +449.5      +448.1      +457.8       0
all paths       +24.4        +18.8       +16.2       +24.9        -28.5
==============  ===========  ==========  ==========  ===========  ================

The east group met the grade's period with SLVT and sizing from the repair
steps alone, so ``rep_ready`` keeps release 1.1's output stage, and the bench
runs are unchanged (review row G2). The tuple generator's modulo path, which
would miss by 20.1 ps on release 1.1's layout at the grade's period, is not
among the 20 worst paths of G2 (the 20th keeps +31.9 ps), so it needs no
extra stage (review row G5). The worst path of all runs from the tuple
generator's job registers to a V-table SRAM's address.

Our equivalence check proved G2's routed netlist equal to the grade's RTL,
and our own checks pass on it: scan shift through all 16 chains, outputs
known after reset, 10.87% SLVT, and 276.7 Gb/s and 31 cycles to the first
word on the final netlist at 0.6451 ns.

.. image:: grade-01.png

Not checked
-----------

The figures rest on the flow's own extraction. Sign-off read G in sign-off
grade 01 and G2 in sign-off grade 02. The insertion aim of about 300 ps and
the skew aim of 45 ps were not met; the attempts above are what was tried,
and G2's skew keeps a thin margin to the limit.
