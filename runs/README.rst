Runs
====

One row for each run that decided something. Slacks are in ps at the slow
corner, and each record beside this file gives the reports behind its row.
Overflow counts the gcell edges left without a free track at global route, and
the DRC count is the router's, except where a row names the deck. A run on
another run's layout says "as route NN" for each figure that it did not
measure again. The TNS, area and cell counts of runs D and G of clock 01 come
from their kept final reports. Routes 08 and 09 are recorded in clock 01 and
route 09 also in its own record. ECO 01 is release 1.1, an ECO on route 09's
database. The rows from ``grade-01`` on are the 1.55 GHz grade of release 1.2
at its own period, and their cell counts are the flow's standard cells where
a row says so. ECO2 01 is release 1.4, a metal-only ECO on L2's routed database, and power
01 signs off the released layouts again for power and IR alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area (um2)
     - Cells
   * - ``place-01``
     - detailed placement
     - +5.0
     - 0
     - -7.2 (ideal clocks)
     - 0
     - not routed
     - 42,672
     - 112,676
   * - ``synth-01``
     - synthesis, 8 slots
     - -156.2 (ideal clocks, unbuffered)
     - -16,277
     - not timed
     - not placed
     - not routed
     - 39,275
     - 96,257
   * - ``synth-01``
     - synthesis, 7 slots
     - -164.2 (ideal clocks, unbuffered)
     - -25,203
     - not timed
     - not placed
     - not routed
     - 37,731
     - 85,974
   * - ``place-02``
     - detailed placement
     - -7.2
     - -22.3
     - -7.3 (ideal clocks)
     - 0
     - not routed
     - 42,693
     - 113,462
   * - ``place-03``
     - detailed placement
     - -15.1
     - -33.8
     - -7.2 (ideal clocks)
     - 0
     - not routed
     - 41,019
     - 100,477
   * - ``route-01``
     - routed, repaired, final database
     - -23.0
     - -370.3
     - +8.2 (FF)
     - 0
     - 0
     - 43,048
     - 124,100
   * - ``route-02``
     - routed, partial sign-off
     - +13.9
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 42,919
     - 123,683
   * - ``route-03``
     - routed, GDS and views, partial sign-off
     - +11.6
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 42,908
     - 123,447
   * - ``signoff-01``
     - whole sign-off of route 03, 25 passed, failed crossings, IR, DRC and record
     - +11.6
     - 0
     - +7.2 (FF)
     - as route 03
     - 504 deck markers, 0 router violations
     - as route 03
     - as route 03
   * - ``route-04``
     - routed, GDS and views, sign-off with IR
     - +7.2
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 42,505
     - 122,043
   * - ``route-05``
     - routed, GDS and views, sign-off with IR
     - +7.4
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 42,516
     - 120,914
   * - ``route-06``
     - routed, GDS and views, sign-off with IR
     - +3.1
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 42,643
     - 123,554
   * - ``route-07``
     - routed, GDS and views, sign-off with IR
     - +8.0
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 42,643
     - 123,539
   * - ``signoff-02``
     - whole sign-off of route 07, 27 passed, failed only drc and record on the pending rows
     - +5.7
     - 0
     - +7.3 (FF)
     - as route 07
     - 0 deck markers outside the stock classes
     - as route 07
     - as route 07
   * - ``views-01``
     - hand-off views of route 07, abstract and SDC checks passed
     - as route 07
     - as route 07
     - as route 07
     - as route 07
     - as route 07
     - as route 07
     - as route 07
   * - ``rules-01``
     - rule report of route 07, 0 reserved-track wires, 0 trunk wires off M6 and M7, 0 padding misses
     - as route 07
     - as route 07
     - as route 07
     - as route 07
     - as route 07
     - as route 07
     - as route 07
   * - ``setup-01``
     - routed, GDS and views, sign-off slack, clocks and electrical
     - +40.8
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 42,297
     - 118,303
   * - ``clock-01`` D
     - routed, final database
     - -19.3
     - -69.8
     - +8.5 (FF)
     - not kept
     - 0
     - 42,888
     - 124,904
   * - ``clock-01`` F
     - routed, final database
     - +8.1
     - 0
     - +7.9 (FF)
     - not kept
     - not kept
     - not kept
     - not kept
   * - ``clock-01`` G
     - routed, final database
     - +26.6
     - 0
     - +7.0 (FF)
     - not kept
     - 0
     - 42,487
     - 116,711
   * - ``clock-01`` H
     - routed, final database, at four threads
     - +34.4
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 42,468
     - 117,034
   * - ``route-08``
     - routed, GDS and views (the layout of commit ``85e036e``)
     - +34.4
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 42,468
     - 117,034
   * - ``signoff-03``
     - whole sign-off on route 08, SIGNOFF PASS, set aside for the equivalence check
     - +37.4 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - as route 08
     - 0 (deck)
     - as route 08
     - as route 08
   * - ``clock-01`` I
     - routed, final database, at four threads, without clock gate copies
     - +24.4
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 42,725
     - 122,043
   * - ``route-09``
     - routed, GDS and views (the layout of commit ``7af4d1d``), the release layout
     - +24.4
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 42,725
     - 122,043
   * - ``signoff-04``
     - whole sign-off with the record on route 09, SIGNOFF PASS
     - +27.7 (sign-off)
     - 0
     - +7.5 (FF, sign-off)
     - as route 09
     - 0 (deck)
     - as route 09
     - as route 09
   * - ``release-01``
     - make signoff with the release bars on a clean checkout of ``125944e``, SIGNOFF PASS
     - +27.7 (sign-off)
     - 0
     - +7.5 (FF, sign-off)
     - as route 09
     - 0 (deck)
     - as route 09
     - as route 09
   * - ``eco-01``
     - release 1.1 ECO on route 09 (first layout, 16 cells added), routed, GDS and views; whole sign-off with the record, SIGNOFF PASS
     - +24.4 (flow), +27.6 (sign-off)
     - 0
     - +7.6 (FF, flow), +7.5 (FF, sign-off)
     - not reported (incremental global route)
     - 0, and 0 (deck)
     - 42,727
     - 122,058
   * - ``release-02``
     - make signoff with the release bars on a clean checkout of ``f18be3f``, both releases, the ECO's final layout (14 cells added), SIGNOFF PASS on both
     - +27.7 and +27.6 (sign-off)
     - 0
     - +7.5 and +7.5 (FF, sign-off)
     - as route 09, and not reported (incremental global route)
     - 0 (deck), 0 (deck)
     - 42,725 and 42,726
     - 122,043 and 122,056
   * - ``eco-02``
     - whole sign-off with the record of release 1.1's configuration on its released layout, SIGNOFF PASS
     - +27.6 (sign-off)
     - 0
     - +7.5 (FF, sign-off)
     - as release 02
     - 0 (deck)
     - as release 02
     - as release 02
   * - ``grade-01 base``
     - 1.55 GHz grade with release 1.1's tree, global route
     - -15.3
     - -153
     - +7.5 (FF)
     - 0
     - not routed
     - 42,343
     - 118,979 (standard cells)
   * - ``grade-01 t2``
     - grade with the designed tree and the gate copies, routed
     - +18.8
     - 0
     - +5.3 (FF)
     - 0
     - 0, and 3 trunk pieces below M6 (rule check)
     - 42,649
     - 117,769 (standard cells)
   * - ``grade-01 east``
     - t2 with the output gate's copies held east, routed, stopped in the repair on the routed database
     - +17.5
     - 0
     - -10.0 (FF, before repair)
     - 0
     - not finished
     - not finished
     - not finished
   * - ``grade-01 t3``
     - t2 with a tuning window of 25 ps, routed
     - +22.0
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 42,706
     - 118,336 (standard cells)
   * - ``grade-01 G``
     - t2 with ``reg_clk`` tuned and the trunk pieces below M6 routed again, GDS and views; read by sign-off grade 01
     - +16.2
     - 0
     - +8.5 (FF)
     - 0
     - 0, and 0 in the rule check
     - 42,820
     - 120,925 (standard cells)
   * - ``grade-01 t5``
     - G with a second tuning on the routed wiring, routed, repaired on the routed database; dropped
     - -11.6
     - -37.5
     - +8.5 (FF)
     - as G
     - 0
     - not read
     - not read
   * - ``signoff-grade-01``
     - whole sign-off with the record of the grade on G, SIGNOFF FAIL (88 output registers over 5% of the period from the mean arrival at SS)
     - +23.0 (sign-off)
     - 0
     - +8.4 (FF, sign-off)
     - as G
     - 0 (deck)
     - as G
     - 120,925
   * - ``grade-01 G2``
     - release 1.2's layout: G with the output gate's copies on the trunk ends, GDS and views
     - +24.9
     - 0
     - +8.6 (FF)
     - 0
     - 0, and 0 in the rule check
     - 42,902
     - 121,852 (standard cells)
   * - ``signoff-grade-02``
     - whole sign-off with the record of the grade on G2, SIGNOFF PASS (clock skew figure 61.9 ps, over the requirements' 60 ps, listed open in the README)
     - +26.6 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - as G2
     - 0 (deck)
     - as G2
     - 121,852
   * - ``grade-02 tr1``
     - trim trial on G2's routed database: tuning buffers above late branches taken out, early ones delayed at the highest node; skew measure 58.0 ps; dropped
     - +25.0
     - 0
     - +5.0 (FF)
     - as G2
     - not read
     - not read
     - not read
   * - ``grade-02 tr2``
     - trim trial: tuning buffers made stronger instead; 48.6 ps, but 3.3 ps of hold at SS behind 757 delayed registers; dropped
     - +25.2
     - 0
     - +7.0 (FF), +3.3 (SS)
     - as G2
     - not read
     - not read
     - not read
   * - ``grade-02 tr3``
     - trim trial: early delays only on wholly early branches; 56.5 ps, a rerouted trunk net slower, 2.2 ps of hold at FF; dropped
     - +25.2
     - 0
     - +2.2 (FF)
     - as G2
     - not read
     - not read
     - not read
   * - ``grade-02 tr5``
     - trim trial: no resizing on the trunk, delay cells on 10 scan inputs; 53.3 ps
     - +23.4
     - 0
     - +4.1 (FF)
     - as G2
     - not read
     - not read
     - not read
   * - ``grade-02 tr6``
     - trim trial with a 22 ps band, sizes judged on their own branch; 63.2 ps; dropped
     - +24.9
     - 0
     - +7.5 (FF)
     - as G2
     - not read
     - not read
     - not read
   * - ``grade-02 tr7``
     - trim trial, sizes judged against the neighbours' latest before; 58.4 ps; dropped
     - +25.1
     - 0
     - +7.6 (FF)
     - as G2
     - not read
     - not read
     - not read
   * - ``grade-02 tr8``
     - trim trial, sizes judged on the latest pin below the same driver, in passes; 52.6 ps
     - +24.9
     - 0
     - +7.5 (FF)
     - as G2
     - not read
     - not read
     - not read
   * - ``grade-02 G3a``
     - tr8 as a flow stage, one round, GDS not built; skew measure 56.6 ps
     - +24.1
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - not read
     - not read
   * - ``grade-02 G3b``
     - two rounds, every net of a resized buffer routed again (scratch, from the routed database); 56.5 ps; dropped
     - +24.5 (before the trunk reroute)
     - 0
     - +7.6 (FF)
     - as G2
     - not read
     - not read
     - not read
   * - ``grade-02 G3``
     - release 1.2's layout: G2 with the trim in two rounds, resized buffers keeping their input wire, GDS and views; skew 51.8 ps at SS in our clock report
     - +23.9
     - 0
     - +8.1 (FF)
     - 0
     - 0, and 0 in the rule check
     - 42,906
     - 121,877 (standard cells)
   * - ``reset-read-01``
     - RTL simulation of STATUS and COUNT reads across the fall of either reset, releases 1.0 and 1.1 (review case T4), RESET READ PASS; fails on three broken copies
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - ``release-03``
     - make signoff with the release bars on a clean checkout in its three parts (releases 1.0 and 1.1 at ``04a84b7``, release 1.2 at ``7dc14b5``), SIGNOFF PASS on all three; release 1.2's clock skew figure 57.3 ps
     - +27.7, +27.6 and +26.6 (sign-off)
     - 0
     - +7.5, +7.5 and +7.3 (FF, sign-off)
     - as route 09, release 02 and G3
     - 0 (deck) on each
     - 42,725, 42,726 and 42,906
     - 122,043, 122,056 and 121,877
   * - ``signoff-grade-03``
     - whole sign-off with the record of the grade on G3, SIGNOFF PASS; the same figures as release 03
     - +26.6 (sign-off)
     - 0
     - +7.3 (FF, sign-off)
     - as G3
     - 0 (deck)
     - as G3
     - 121,877
   * - ``lp-01``
     - release 1.2's power split by part from sign-off's per-instance list (218.3 mW, 120.8 mW in the 29 SRAM clock pins), the enable duties on its workload run (banks 8.5%), the enable slacks that decided the gates; release 1.3's RTL and its gate check
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - 87,056 from synthesis
   * - ``lp-02 T1``
     - release 1.3's netlist in release 1.2's flow, no spares; trim's own measure 60.3 ps, latest a gated tree in region 15
     - +23.8
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 42,874
     - 122,033 (standard cells)
   * - ``lp-02 L1``
     - spares, extraction from the DEF as sign-off's, trim on sign-off's midpoint of register pins in two rounds; skew 53.9 ps at SS, 57.7 at FF in our clock report
     - +22.5
     - 0
     - +3.0 (FF)
     - 0
     - 0, and 0 in the rule check
     - 42,782
     - 119,352 (standard cells)
   * - ``lp-02 L2``
     - release 1.3's layout: L1 with the gated trees' middle buffers resizable and one trim round; skew 50.4 ps at SS, 51.7 at FF in our clock report
     - +22.5
     - 0
     - +3.5 (FF)
     - 0
     - 0, and 0 in the rule check
     - 42,781
     - 119,349 (standard cells, 640 spares)
   * - ``signoff-lp-01``
     - whole sign-off with the record of release 1.3 on L2, SIGNOFF PASS; 109.4 mW, IR 0.88%, clock skew figure 50.6 ps at SS
     - +24.4 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - as L2
     - 0 (deck)
     - as L2
     - 119,349
   * - ``release-04``
     - make signoff with the release bars on a clean checkout of ``ac4b8e1``, all four layouts exactly as released or recorded, SIGNOFF PASS on all four; the parts of releases 1.0 and 1.1 stopped once on a full disk and passed when run again in the same clone
     - +27.7, +27.6, +26.6 and +24.4 (sign-off)
     - 0
     - +7.5, +7.5, +7.3 and +3.5 (FF, sign-off)
     - as route 09, release 02, G3 and L2
     - 0 (deck) on each
     - as route 09, release 02, G3 and L2
     - 122,043, 122,056, 121,877 and 119,349
   * - ``eco2-01``
     - release 1.4's metal-only ECO on L2: 17 spares taken, 37 nets routed again with every other net's wiring kept, masks M1 to M6 and V1 to V5 changed (M6 and V5 on one net); ECO paths +31.7, +58.6 and +132.2
     - +22.5
     - 0
     - +3.5 (FF)
     - 0 (only the change's nets routed)
     - 0, and 0 in the rule check
     - 42,781
     - 119,349 (0 added, removed, resized or moved)
   * - ``signoff-eco2-01``
     - whole sign-off with the record of release 1.4 on the ECO's layout, SIGNOFF PASS; 238.04 mW and IR 2.29% (VSS) in the traffic window, clock skew figure 50.5 ps at SS; a first start ended when the machine ran out of memory
     - +22.0 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - as ECO2 01
     - 0 (deck)
     - as ECO2 01
     - 119,349
   * - ``power-01``
     - power and IR of the four released layouts in the workload run's traffic window, load stretch and idle stretch, with the chip's sustained estimate: 252.8 mW and 2.73% on VDD in the traffic window for releases 1.0 and 1.1, 269.2 mW and 2.88% for release 1.2 (3.01% by the estimate), 238.0 mW and 2.29% on VSS for release 1.3 (257.4 mW by the estimate, over its 195 mW goal)
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
   * - ``release-05``
     - make signoff with the release bars on a clean checkout of ``96c4733``: all five layouts exactly as released or recorded, SIGNOFF PASS on releases 1.2 and 1.3 with every own check; stopped for time once release 1.4's part had started, which ran alone and had not finished at the session's end; the parts of releases 1.0 and 1.1 not run
     - +26.6 and +24.4 (sign-off)
     - 0
     - +7.3 and +3.5 (FF, sign-off)
     - as G3 and L2
     - 0 (deck) on each
     - as G3 and L2
     - 121,877 and 119,349
   * - ``latency-01``
     - the latency run with eight-neighbor requests that skip nine PI values on a set with P1 - P of 9, on every release: 40 cycles in sign-off's bench check of each RTL (record renewed) and in our own checks of each synthesized and final netlist; 41 cycles and a failing run with P1 - P of 10; whole sign-offs of releases 1.0 and 1.4 with the release bars, SIGNOFF PASS
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
