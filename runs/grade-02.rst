Grade 02: trimming the grade's clock skew on the routed wiring
==============================================================

Sign-off grade 02 passed layout G2 but gave a clock skew figure of 61.9 ps at
SS, over the 60 ps of the requirements (TT 59.4 ps, FF 58.7 ps). This record
covers the trim that layout G3 adds in the grade's routed-repair stage
(``flow/grade/eco.tcl``), the trials that led to it, failed ones included,
and G3's figures against G2 and release 1.1.

The measure
-----------

Sign-off's figure is the spread of the late clock arrival, without derates,
over the clock pins of the ``clk`` registers and SRAMs, read from its own
extraction. On G2 the extremes were:

* earliest: the 66 registers of three clock gate copies of slot 1, group 0,
  which drive their registers straight (309.3 ps in sign-off's reading), 10 ps
  before the next branch;
* latest: the gated branches of the north-east stretches, behind the gate taps
  of regions 10 and 15, with two buffer levels under each gate copy (up to
  371.1 ps), 6 ps after the next.

The trim reads the late arrival with the SDC's derates on the flow's routed
parasitics, which on G2 spread 62.2 ps against sign-off's 61.9 ps, with the
same registers at both ends. Our own clock report, on the mean of early and
late arrival, read 57.7 ps on G2.

Trials
------

Each trial ran in one session at eight threads on a copy of G2's database
after the routed repairs (``13_eco``): read the routed parasitics, change the
tree, legalise, route the changed nets again, extract and read again. They
are scratch scripts, not flow stages; the figure is the trim's measure after
routing, and the slacks are the flow's at SS and FF.

=====  =====================================================  ========  ============  ===========
Trial  Change                                                 Spread    Hold SS, FF   Setup SS
=====  =====================================================  ========  ============  ===========
G2     none                                                   62.2      +21.1, +8.6   +24.9
tr1    tuning buffers above late branches taken out; early    58.0      +4.8, +5.0    +25.0
       branches delayed at the highest node, band of 26 ps
tr2    tuning buffers made stronger in place of taking them   48.6      +3.3, +7.0    +25.2
       out
tr3    tr2, early delays only where all of a branch is        56.5      +5.3, +2.2    +25.2
       before the mean, band of 25 ps
tr4    tr3 with the flow's hold repair after the trim         not       not routed    not routed
                                                              routed
tr5    no resizing of buffers fed straight from the trunk;    53.3      +5.3, +4.1    +23.4
       a delay cell on each data pin under 5 ps of hold
tr6    band of 22 ps, hold margin of 8 ps, each size judged   63.2      +18.7, +7.5   +24.9
       on its own branch only
tr7    each size judged also against the neighbours'          58.4      +18.7, +7.6   +25.1
       latest before it
tr8    each size judged on the latest pin below the same      52.6      +18.7, +7.5   +24.9
       driver, in passes
=====  =====================================================  ========  ============  ===========

What each trial showed:

* tr1: a gate copy fed over the long wire from its gate tap, once its tuning
  buffer was gone, had a slower input edge and a slower gate delay, so its
  branch came only 14 ps earlier, not 29; eleven more loads on the tap of
  region 15 made that tap 4.7 ps later for all its branches.
* tr2: delaying at the highest node delayed 757 registers behind one buffer
  and left 3.3 ps of hold at SS.
* tr3: two of the resized buffers hang straight on a trunk net. Routing that
  net again gave it a slower edge (133 ps against 108 ps at the buffer's
  input), so the branches of region 15 came 1.9 ps later instead of 6 ps
  earlier. The scan hops into the delayed registers of slot 1 kept 2.2 ps of
  hold at FF.
* tr4: the flow's hold repair, with its larger uncertainty on SRAM clock
  pins, added 1,130 buffers; at a 5 ps margin without it, 995 buffers for
  10 endpoints. Dropped.
* tr5: a delay cell in front of each of the ten scan inputs instead, and no
  resizing of buffers fed straight from the trunk.
* tr6: a stronger buffer loads its neighbours' driver; judged on its own
  branch alone, the sizes made neighbouring branches up to 403 ps late.
* tr7: judged against the neighbours' latest before it, no larger size passed
  where two neighbours were nearly equal.
* tr8: the size that brings the branch lowest while no neighbour ends later
  than the latest pin below the same driver did before, in passes.

Two findings moved into the stage after tr8. Routing the gate tap's net anew
for each resized buffer on it came out 3.4 ps slower at that tap (run ``G3a``
below), so a resized buffer keeps its place and the pin shape where its input
wire lands, and only its output net is routed again; where a resized buffer
cannot stay beside a fixed cell, all of them move and their input nets are
routed again. And a second round on the wiring that the first one routed
finds the branches that routing moved.

The stage
---------

The grade's routed-repair stage now runs, after the repairs and before the
trunk pieces below M6 are routed again, two rounds of:

* read the routed parasitics and the late arrivals at SS, and the mean;
* make tuning buffers above branches later than the mean plus 22 ps stronger
  (BUFx3, BUFx4f, BUFx6f or BUFx12f), the size that brings the branch lowest
  while its earliest pin stays inside the band and no neighbour under the same
  driver ends later than the latest did; none fed straight from the trunk;
* give a branch below a gate or buffer that starts before the mean less
  22 ps, and ends before the mean, one tuning buffer more;
* put a delay cell (``HB1xp67``) in front of each register data pin left with
  less than 8 ps of hold at either loaded corner;
* legalise with only the cells within 3 um free, route the changed nets.

The output registers' gates are left alone, since their port budgets count
from the mean arrival. The stage then routes again the trunk nets with pieces
below M6, as before.

Runs of the stage
-----------------

=====  ======================================================  ========  ============  ===========
Run    Stage                                                   Spread    Hold SS, FF   Setup SS
=====  ======================================================  ========  ============  ===========
G3a    tr8 as a stage, one round, every net of a resized       56.6      +17.1, +7.6   +24.2
       buffer routed again
G3a2   a second round on G3a's database (scratch)              54.5      +18.7, +7.6   +24.0
G3b    two rounds, no neighbour later than the latest before   56.5      +18.7, +7.6   +24.5
       it, every net of a resized buffer routed again
       (scratch, from the routed database)
G3     G3b with resized buffers keeping their input wire       52.8      +18.7, +8.1   +23.6
       (release layout)
=====  ======================================================  ========  ============  ===========

In G3 the first round made 26 tuning buffers stronger and added 4, the
second 11 and 2, and 19 delay cells went in front of scan inputs. The
resized buffers could not all stay (a padding check failed beside a fixed
cell), so they moved with their neighbours; the trim's estimate of the
latest pin (395.6 ps) still matched the routed result (395.7 ps). Two trunk
nets then needed two rounds of the trunk reroute::

    clock trim: before clk late arrivals 335.8 to 398.1 ps (62.2), mean 362.9, 16612 pins
    clock trim: after clk late arrivals 341.0 to 395.7 ps (54.7), mean 364.3, 16612 pins
    clock trim: before clk late arrivals 341.0 to 395.7 ps (54.7), mean 364.3, 16612 pins
    clock trim: after clk late arrivals 342.5 to 395.3 ps (52.8), mean 364.6, 16612 pins
    route: round 1, 3 clock trunk nets with wires below the trunk layers
    route: round 2, 2 clock trunk nets with wires below the trunk layers
    route: round 3, 0 clock trunk nets with wires below the trunk layers

Release layout G3
-----------------

G3 is built by the stages of commit ``b0bb60b``: 121,877 standard cells with
10.9% SLVT, 42,906 um2 of cell area, 0 router violations, +23.9 ps of setup at
SS and +8.1 ps of hold at FF in the flow's final report. Our clock report,
from the final database and its extracted parasitics (mean of early and late
arrival, ps):

======  ==================  ==========  ==========  ====================
Corner  Insertion (mean)    Skew, G3    Skew, G2    SRAM pins from mean
======  ==================  ==========  ==========  ====================
SS      315.6 to 367.4      51.8        57.7        -14.1 to +12.5
        (338.5)
TT      235.0 to 287.3      52.3        56.5        -10.7 to +11.8
        (259.3)
FF      189.9 to 243.1      53.3        56.4        -11.6 to +13.2
        (214.6)
======  ==================  ==========  ==========  ====================

``reg_clk`` keeps 33.2 ps at SS. The shift mode gives the same figures. On
the trim's measure the final database spreads 53.5 ps (342.1 to 395.6 ps),
and without derates on the flow's parasitics 51.0 ps, where G2 read 59.2 ps
and sign-off 61.9 ps. The mean insertion rose 1.5 ps. The skew still misses
our aim of 45 ps; the latest branches left are gate copies straight on the
gate taps of regions 10 and 15, whose taps hang on tuning buffers fed from
the trunk, which the trim does not resize.

Setup by group at SS, worst of 20 paths in ps, from
``scripts/setup_groups.tcl`` on each final database with its SS parasitics;
the clock column is the capture less the launch arrival of the worst path.

==============  ===========  ===========  ===========  ================
Group           release 1.1  G2           G3           clock, G3
==============  ===========  ===========  ===========  ================
west ports      +40.5        +48.8        +51.3        -63.6
east ports      +26.8        +26.4        +28.3        -43.8
bank to slot    +65.2        +53.5        +47.7        -69.6
pick loop       +47.5        +37.6        +37.6        -49.6
SRAM outputs    +45.7        +30.6        +30.6        -71.5
register port   +498.5       +457.8       +457.8       0
all paths       +24.4        +24.9        +23.9        -41.5
==============  ===========  ===========  ===========  ================

Sign-off's reading
------------------

Release 03 signed off G3 under the release bars. Its clock skew figure fell
from 61.9 to 57.3 ps at SS (59.4 to 55.2 ps at TT, 58.7 to 55.4 ps at FF),
under the 60 ps of the requirements, but by less than our measure, which
fell from 62.2 to 53.5 ps. Sign-off's latest registers moved little
(371.1 to 370.9 ps); its earliest went from 309.3 to 313.6 ps.

Pin by pin, sign-off's late arrivals on G3 lie 2.0 to 14.4 ps before ours
without derates (8.9 ps on average, 2.0 ps standard deviation), and the
difference follows the branch:

====================================================  ==========  ==========
Branch                                                Ours        Sign-off
====================================================  ==========  ==========
slot 6, group 3, gate 2 copy, behind a resized        375.6       370.9
buffer (sign-off's latest)
slot 6, group 0, gate 0 copy, behind two tuning       326.6       313.6
buffers on gate tap 2 (sign-off's earliest)
slot 3, group 1 registers (our latest)                376.8       366.0
====================================================  ==========  ==========

So the trim sorted the branches by a measure whose per-branch error is as
large as the spread that it removed. Two differences are known. Sign-off's
extraction sets the cut layers' resistance to the platform's via values
before it runs, which the flow's extraction does not do. And on the same
parasitics (sign-off's of G2) our timer read the spread 1.5 ps wider than
sign-off's and the two ends 8.5 and 10.1 ps later, so the timing setup
differs too. The next step is to judge the trim on an extraction with the
platform's via resistances. It was not run, since a layout change needs a
whole sign-off again.

.. image:: grade-02.png

Not checked
-----------

The trials ran as scratch scripts on G2's database and are not rebuilt by
``make``; the stage that came of them is. Sign-off's figures for G3 are in
run record release 03. The cause of the per-branch difference between our
measure and sign-off's was not settled. The skew aim
of 45 ps is not met, and the insertion aim of about 300 ps is not met
(338.5 ps).
