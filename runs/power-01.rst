Power 01: the released layouts under sustained traffic
======================================================

Sign-off's power and IR figures so far average the whole workload run, and
most of that run configures the block. This record gives each released
layout's power by part and IR drop on each rail over the whole run, over the
run's traffic window and over its load stretch, beside an idle stretch, and
the sustained figure that the chip should budget. It was made with the runs of ``make power-windows`` on the main checkout at
commit ``74081d0``, three or four at a time beside other runs (review rows S3
and S4).

Windows
-------

``make workload-windows`` runs the workload test of each release's RTL at
the release's period in the simulator with a dump of the port handshakes,
and ``scripts/traffic_window.py`` reads three windows from it:

* the traffic window, from the first repair word taken at the east pins to
  the last request accepted at the west pins;
* the load stretch, the longest run of edges that each take a symbol word
  while no request is accepted and no repair word leaves;
* the idle stretch, the longest run out of reset with no valid on either
  link or on the repair output, less 16 edges at each end. The register port
  works in it, since the workload writes the V tables there.

Each window starts a quarter period before its first edge and ends three
quarters of a period after its last. The bench's 1 ps time step makes the
clock 0.690 ns at release 1.0's period and 0.646 ns at the grade's, in
sign-off's netlist run as in ours, and ``traffic_window.py check-run``
compares each sign-off run with the run that its window came from (the same
period, the same number of ``clk`` edges, and a power figure over exactly
the window's time).

==========  =========  ======================  ======  ======  ========  ======
Release     Window     ns                      Edges   Symbol  Requests  Repair
                                                       words             words
==========  =========  ======================  ======  ======  ========  ======
1.0, 1.1    traffic    31,060.522-35,198.452   5,997   2,015   1,035     4,097
1.0, 1.1    load       30,378.112-31,039.823   959     959     0         0
1.0, 1.1    idle       51.233-30,320.153       43,868  0       0         0
1.2, 1.3    traffic    29,406.082-33,280.143   5,997   2,015   1,035     4,097
1.2, 1.3    load       28,767.188-29,386.701   959     959     0         0
1.2, 1.3    idle       50.550-28,712.924       44,369  0       0         0
==========  =========  ======================  ======  ======  ========  ======

The whole run has 51,521 ``clk`` edges at release 1.0's period (51,561 for
release 1.1, whose run ends 40 edges later, after the traffic) and 52,070 at the
grade's. The traffic window holds 4,097 of the run's 4,440 repair words and
1,035 of its 1,110 requests, with the next block's symbols loading in it
(2,015 words). The load stretch is the loading of the run's last block
before its first request.

Runs
----

Each window was signed off with ``--only power,ir`` on a copy of the
release's configuration that differs only in ``[power]`` ``from_ns`` and
``to_ns``, each with its own ``--out`` (``build/signoff/window-1.3-traffic``
and so on). The whole run's figures are those of the release's own
configuration in release 05, the run of ``make signoff``, whose part for
each release writes the power table. ``scripts/power_table.py`` splits each
run's power by part and sums to sign-off's figure, and
``scripts/window_table.py`` puts the runs side by side. The chip's figure is
the traffic window's with the load's rise over idle added, part by part, and
each rail's drop is scaled from the traffic window's by the power. It is an
estimate, since the chip's next block loads in the traffic window at the
rate that the precode block sends, not at the load stretch's.

The tables below are the output of ``scripts/window_table.py`` on these
runs. For releases 1.0 and 1.1 the whole run was not signed off again here:
release 04 gave 206.1 mW for both, with 2.58% of drop on VDD and 2.35% on
VSS, and their parts are in the integration notes (sign-off ECO 02, in the
section on release 1.2).

.. list-table:: Release 1.3, layout L2, at TT (whole run: release 05)
   :header-rows: 1

   * - Part, mW
     - whole
     - traffic
     - load
     - idle
     - chip (estimate)
   * - SRAM clock pins
     - 11.4
     - 90.1
     - 8.4
     - 0.1
     - 98.4
   * - macro loads for the IR analysis
     - 65.0
     - 65.0
     - 65.0
     - 65.0
     - 65.0
   * - macro enable and data pins, macro leakage
     - 3.6
     - 6.6
     - 3.4
     - 3.2
     - 6.7
   * - clock tree
     - 12.0
     - 20.2
     - 11.3
     - 10.9
     - 20.6
   * - registers
     - 12.9
     - 24.4
     - 12.7
     - 11.2
     - 25.8
   * - logic
     - 4.1
     - 31.5
     - 9.1
     - 0.0
     - 40.5
   * - cell leakage
     - 0.4
     - 0.3
     - 0.4
     - 0.4
     - 0.3
   * - total
     - 109.4
     - 238.0
     - 110.2
     - 90.9
     - 257.4
   * - IR drop, VDD
     - 0.88%
     - 1.97%
     - 0.82%
     - 0.74%
     - 2.13%
   * - IR drop, VSS
     - 0.80%
     - 2.29%
     - 0.76%
     - 0.67%
     - 2.47%
   * - time covered
     - 33,637 ns
     - 3,874 ns
     - 620 ns
     - 28,662 ns
     - traffic, with the load's rise

.. list-table:: Release 1.2, layout G3, at TT (whole run: release 05)
   :header-rows: 1

   * - Part, mW
     - whole
     - traffic
     - load
     - idle
     - chip (estimate)
   * - SRAM clock pins
     - 120.8
     - 120.8
     - 120.8
     - 120.8
     - 120.8
   * - macro loads for the IR analysis
     - 65.0
     - 65.0
     - 65.0
     - 65.0
     - 65.0
   * - macro enable and data pins, macro leakage
     - 3.8
     - 7.5
     - 4.5
     - 3.2
     - 8.8
   * - clock tree
     - 11.5
     - 19.8
     - 10.7
     - 10.4
     - 20.2
   * - registers
     - 12.8
     - 24.4
     - 12.7
     - 11.1
     - 26.0
   * - logic
     - 4.1
     - 31.5
     - 9.1
     - 0.1
     - 40.5
   * - cell leakage
     - 0.4
     - 0.3
     - 0.4
     - 0.4
     - 0.3
   * - total
     - 218.3
     - 269.2
     - 223.2
     - 210.9
     - 281.5
   * - IR drop, VDD
     - 2.71%
     - 2.88%
     - 2.76%
     - 2.69%
     - 3.01%
   * - IR drop, VSS
     - 2.50%
     - 2.67%
     - 2.48%
     - 2.47%
     - 2.79%
   * - time covered
     - 33,637 ns
     - 3,874 ns
     - 620 ns
     - 28,662 ns
     - traffic, with the load's rise

.. list-table:: Release 1.1, the ECO's layout, at TT
   :header-rows: 1

   * - Part, mW
     - traffic
     - load
     - idle
     - chip (estimate)
   * - SRAM clock pins
     - 113.1
     - 113.1
     - 113.1
     - 113.1
   * - macro loads for the IR analysis
     - 65.0
     - 65.0
     - 65.0
     - 65.0
   * - macro enable and data pins, macro leakage
     - 7.5
     - 4.6
     - 3.2
     - 8.9
   * - clock tree
     - 13.8
     - 7.6
     - 7.2
     - 14.2
   * - registers
     - 23.0
     - 12.0
     - 10.4
     - 24.5
   * - logic
     - 30.1
     - 7.9
     - 0.1
     - 37.9
   * - cell leakage
     - 0.3
     - 0.3
     - 0.3
     - 0.3
   * - total
     - 252.8
     - 210.4
     - 199.3
     - 263.9
   * - IR drop, VDD
     - 2.73%
     - 2.63%
     - 2.56%
     - 2.85%
   * - IR drop, VSS
     - 2.50%
     - 2.33%
     - 2.33%
     - 2.61%
   * - time covered
     - 4,138 ns
     - 662 ns
     - 30,269 ns
     - traffic, with the load's rise

.. list-table:: Release 1.0, route 09, at TT
   :header-rows: 1

   * - Part, mW
     - traffic
     - load
     - idle
     - chip (estimate)
   * - SRAM clock pins
     - 113.1
     - 113.1
     - 113.1
     - 113.1
   * - macro loads for the IR analysis
     - 65.0
     - 65.0
     - 65.0
     - 65.0
   * - macro enable and data pins, macro leakage
     - 7.5
     - 4.6
     - 3.2
     - 8.9
   * - clock tree
     - 13.8
     - 7.6
     - 7.2
     - 14.2
   * - registers
     - 23.0
     - 11.9
     - 10.4
     - 24.5
   * - logic
     - 30.1
     - 7.9
     - 0.1
     - 37.9
   * - cell leakage
     - 0.3
     - 0.3
     - 0.3
     - 0.3
   * - total
     - 252.8
     - 210.4
     - 199.3
     - 263.9
   * - IR drop, VDD
     - 2.73%
     - 2.63%
     - 2.56%
     - 2.85%
   * - IR drop, VSS
     - 2.50%
     - 2.33%
     - 2.33%
     - 2.61%
   * - time covered
     - 4,138 ns
     - 662 ns
     - 30,269 ns
     - traffic, with the load's rise

Findings
--------

Every layout draws more in the traffic window than over the whole run, and
release 1.3, whose SRAM clocks follow the accesses, gains the most: 238.0 mW
against 109.4 mW. In the window the banks, the V tables and the reorder
buffer are accessed in most cycles, so its SRAM clock pins take 90.1 mW
against release 1.2's 120.8 mW, where they took 11.4 mW over the whole run.
The accumulators' crossbar and XOR trees switch only in traffic (logic 31.5
mW against 4.1 mW), and the clock tree and the registers about double (20.2
and 24.4 mW against 12.0 and 12.9 mW), since the tree's gates for the
accumulator groups open. The plan's estimate of 195 to 210 mW counted the
SRAM clocks alone and was low (review row S4).

The load stretch adds 19.3 mW over idle in release 1.3, 12.3 mW in release 1.2 and 11.1 mW in releases 1.0 and 1.1, mostly in logic (9.1, 9.0 and 7.8 mW), registers and, in release 1.3, the banks' write clocks (8.3 mW) over idle. The idle stretch keeps the
register port busy, and release 1.3's idle SRAM clocks are almost all gated
(0.1 mW).

Against the limits and goals:

* Release 1.3 misses its own 195 mW goal in the traffic window (238.0 mW) and
  by the chip's estimate (257.4 mW). Its IR drop stays within its 2.5% goal
  and the 3% limit on both rails (2.29% on VSS in the window, 2.47% by the
  estimate). Release 1.4's goals of at most 238.535 mW and 2.306% come from
  this window.
* Release 1.2 misses its own 225 mW goal (269.2 mW in the window, 281.5 mW
  by the estimate). Its VDD drop is 2.88% in the window, within the 3%
  limit, and 3.01% by the estimate.
* Releases 1.0 and 1.1 have no power goal. They draw 252.8 mW in the
  traffic window and 263.9 mW by the estimate, and their VDD drop is 2.73%
  in the window and 2.85% by the estimate, within the 3% limit, which leaves
  their chip 0.15% on VDD and 0.39% on VSS, against 0.42% and 0.65% over the
  whole run.

The released configurations, layouts and records stay as released; the
misses are written open in the README.

Not checked
-----------

Every figure rests on the kit's typical-only macro views and on the loads of
the requirements for the IR analysis, and the activity comes from a run
without cell delays, so glitch power is left out. The chip's figure adds the
load's rise over idle as measured alone; the two may overlap less or more on
the chip. Only the bench's workload run was used, at one seed.
