Clock 01: an even main tree
===========================

Route 07 met the 60 ps skew limit by 5 ps, and the same settings gave 40 to
55 ps from one placement to the next. This record covers the work that took
the main tree to about 30 ps at every corner, which is now route 08, the
layout of commit ``85e036e``.

Cause
-----

We mapped the arrival at every register of route 07 (SS, extracted, the mean
of the early and late edge) over the die. Two things set the spread.

* Clock gates whose registers spread far. A bank's read gate drives 256
  registers over up to 220 um that straddle the bank row, and the reorder
  buffer's write gate spans the whole die. Their branches were the latest, up
  to 27 ps after the mean in the middle of the south band.
* The tree builder's own balance. Plain registers alone spread from 28 ps
  before to 13 ps after the mean, with the north band's middle earliest.
  Estimated arrivals at the tree stage already spread by 49 ps, and routing
  moved each region by at most 10 ps, so the spread came from the builder
  rather than from the router.

The SRAM clock pins sat 15 ps either side of the registers, because the
builder balances them as macros with an insertion delay of their own.

Attempts
--------

Each run went from the floorplan to the final database at four threads, and
the skew is from our clock report at SS with the macros.

=====  =====================================================  ==========  ==========  ===========
Run    Change                                                 skew (ps)   setup (ps)  hold FF
=====  =====================================================  ==========  ==========  ===========
r07    stock tree (route 07)                                  54.3        +8.0        +7.3
A      gate copies by band and stretch, each SRAM pin put     177.9       -0.8        +7.7
       straight on the nearest buffer that drives registers,
       clock wires estimated on M6
B      as A, on M5, and only on buffers that drive nothing    not routed  not routed  not routed
       but registers
C      B, each early leaf delayed by a buffer per pass        not routed  not routed  not routed
D      each SRAM pin behind a buffer of its own, passes that  28.2        -19.3       +8.5
       delay the largest early branches from the root down
F      D, with repair allowed more area for period            35.6        +8.1        +7.9
G      F, with the reorder buffer's output side held east     35.5        +26.6       +7.0
H      G, with repair aiming at 20 ps (route 08)              30.3        +34.4       +6.9
I      H without the gate copies (route 09)                   35.2        +24.4       +7.6
=====  =====================================================  ==========  ==========  ===========

In A the SRAM pins landed from 97 ps before to 81 ps after the mean. Several
hung on buffers high in the tree that also drive a few registers, and the
V-table SRAMs at the west end of the row had no leaf near them. B built
exactly the same tree as A, so the tree builder does not read the clock wire
setting, and we kept M5, whose estimates matched route 07's routed arrivals.
Its SRAM pins still came 82 ps before to 39 ps after the mean at the tree
stage, since a leaf's buffer is sized for its registers, not for an SRAM.
In C a buffer put straight on an SRAM clock pin added 48 to 76 ps, and
delaying every early leaf on its own raised the latest arrival by 30 ps a
pass, so it never converged.

D gave the best skew, but repair on the routed database stopped at -19 ps.
Its log said that further steps cost more area than the period was worth.
With that trade eased (F) the flow met timing, and the reorder buffer's
output region and the 20 ps repair aim of setup 01 (G, H) put setup well
clear.

Route 08
--------

Route 08 is H, built again by ``make layout`` at eight threads, which gave
exactly the same figures as the four-thread run. Sign-off 03 read 37.4 ps of
setup at SS (3.0 ps over the flow), 6.7 ps of hold at FF (0.2 ps under it)
and 28.8 ps of skew. The flow made 272 copies of
clock gates, gave the 29 SRAM and register-file clock pins a buffer each, and
added 1,749 tuning buffers in eight passes. The estimated arrivals went from
182 to 360 ps before the first pass to 312 to 364 ps before the last.

=========  ======  ====================  =========  ===========================
Corner     Mode    insertion (ps)        skew (ps)  SRAM pins from the mean (ps)
=========  ======  ====================  =========  ===========================
SS         func    343.8, 356.7, 372.3   30.3       -14.7 to +11.6
TT         func    250.2, 263.8, 278.1   29.6       -15.4 to +11.6
FF         func    196.9, 211.0, 224.8   30.3       -16.4 to +11.1
SS         shift   343.8, 356.7, 372.3   30.3       -14.7 to +11.6
TT         shift   250.2, 263.8, 278.1   29.6       -15.4 to +11.6
FF         shift   196.9, 211.0, 224.8   30.3       -16.4 to +11.1
=========  ======  ====================  =========  ===========================

Insertion is given as the earliest, mean and latest register. ``reg_clk`` has
10.2 ps of skew at 151 ps of insertion at SS. The shift mode has the same tree,
so its figures equal those of the functional mode.

The mean insertion at SS grew from 318 to 357 ps. Port budgets count from the
mean arrival, so the ports lose only what the 5% derates take from the extra
39 ps, about 4 ps.

Route 09
--------

Without the copies each gate drives all of its registers again, and a bank's
read gate spans both bands. Its branch is the latest in the tree, so the
tuning delays the rest to meet it, and the mean insertion at SS is 435.5 ps,
79 ps more than route 08. The skew stays within the aim, and setup at SS
loses 10 ps, mostly to the 5% derates on the longer tree. The eight passes
added 1,473 tuning buffers, and the estimated arrivals went from 286 to 434
ps before the first pass to 399 to 438 ps before the last.

=========  ======  ====================  =========  ===========================
Corner     Mode    insertion (ps)        skew (ps)  SRAM pins from the mean (ps)
=========  ======  ====================  =========  ===========================
SS         func    416.8, 435.5, 452.0   35.2       -16.1 to +10.1
TT         func    308.7, 324.1, 338.7   30.0       -11.6 to +6.8
FF         func    245.6, 260.6, 274.3   28.7       -11.0 to +4.9
=========  ======  ====================  =========  ===========================

The shift mode gives the same figures. ``reg_clk`` has 3.5 ps of skew at
151.6 ps of insertion at SS. Run I, the same layout at four threads, read
+27.7 ps of setup at SS and +7.5 ps of hold at FF in sign-off's slack group,
3.3 ps over and 0.1 ps under the flow.

Not checked
-----------

The tuning reads estimated parasitics, and the last pass is not measured
again until the layout is extracted. We have not tried a metal ECO on the
routed tree, so the skew after one is an estimate (see the design plan,
section Design margins).
