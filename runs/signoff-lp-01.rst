Sign-off LP 01: release 1.3's record on layout L2
=================================================

A whole sign-off of ``signoff/rqe_top_lp.toml`` with ``--record`` on layout
L2 (DEF sha256 ``4cfc5729...``, commit ``9927da6``), in both modes at SS, TT
and FF, at eight sign-off jobs. It took 52 minutes, beside the CI rehearsal
of the same commit for most of them::

    SIGNOFF PASS rqe_top_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote release 1.3's 16 figures into ``runs/signoff.csv``. The goals of the
configuration and the limits:

=========================  ==============  ===========================
Figure                     Bound           L2
=========================  ==============  ===========================
period                     <= 0.6451 ns    0.6451 ns
throughput, workload       >= 264.5 Gb/s   276.7 Gb/s
power, workload at TT      <= 195 mW       109.4 mW (aim 185 mW)
IR drop, worst rail        <= 2.5%         0.88% VDD, 0.80% VSS
setup, SS                  >= 0            +24.4 ps
hold, FF                   >= 0            +3.5 ps
clock skew, ``clk``        <= 60 ps        50.6 SS, 49.6 TT, 51.8 FF
port registers to mean     <= 32.3 ps      19.9 SS, 19.7 TT, 20.0 FF
clock slew, TT             <= 60 ps        43.7 ps
first word                 <= 40 cycles    31 cycles
=========================  ==============  ===========================

The skew figures are sign-off's timing facts, the same in both modes. Our
clock report read 50.4, 49.5 and 51.7 ps, and every one of the 1,700 leaf
branches lay within 0.3 ps of sign-off's at each corner
(``scripts/clock_branches.py``). The mean insertion is 343.7 ps at SS.

The worst setup path runs from ``rep_ready`` into the reorder buffer's
written flags (+24.4 ps), and the worst hold is a scan hop between two
accumulator registers at FF (+3.5 ps, against +7.3 ps in release 1.2).

Power by part
-------------

.. list-table:: Power on the workload run at TT, mW (``scripts/power_table.py``)
   :header-rows: 1

   * - Part
     - Release 1.2 (G3)
     - Release 1.3 (L2)
   * - SRAM clock pins, banks
     - 66.63
     - 5.66
   * - SRAM clock pins, V tables
     - 16.66
     - 2.09
   * - SRAM clock pins, request queue
     - 4.16
     - 0.18
   * - SRAM clock pins, reorder buffer ``wclk``
     - 16.66
     - 1.42
   * - SRAM clock pins, reorder buffer ``rclk``
     - 16.66
     - 2.00
   * - IR loads of the limits
     - 65.00
     - 65.00
   * - macro enable and data pins
     - 0.55
     - 0.42
   * - macro leakage
     - 3.22
     - 3.22
   * - clock tree
     - 11.53
     - 12.05
   * - registers
     - 12.76
     - 12.90
   * - logic
     - 4.11
     - 4.05
   * - cell leakage
     - 0.38
     - 0.39
   * - total
     - 218.31
     - 109.38

The 29 clock pins fell from 120.76 to 11.35 mW, as the enable duties
foretold (run record lp 01). The reorder buffer's read clocks take 2.00 mW
against the write clocks' 1.42, the cost of the superset. The tree grew by
0.52 mW with the 29 gates and the spare flops' leaves, and the registers by
0.14 mW with the 128 spare flops.

The next parts were looked at and left: the registers (12.9 mW) are almost
all clock pin power of flops loaded every cycle, which only more clock gates
in the RTL would save; the tree's tuning and trim buffers are part of its
12.05 mW and set the skew; and all cell leakage is 0.39 mW at TT, so SLVT
on paths with room would save less than 0.1 mW.

Not checked
-----------

The rule deck samples the die's windows, LVS traces metal only, and the
SRAM, power and IR figures rest on the typical-only macro views. The power
figure comes from a run without cell delays, so glitch power is left out.
