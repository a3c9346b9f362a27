Sign-off grade 02: the grade's release layout
=============================================

The whole sign-off of the grade's configuration with the record,
``signoff run signoff/rqe_top_grade.toml --record -j 4``, read layout G2 of
run record grade 01, built by the stages of commit ``33fb279``. It took 74
minutes, with a CI rehearsal running beside it for most of that time, and
ended::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rqe_top_grade: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed, among them the lock, the frozen pins, pin order and
outline against release 1.1's DEF, and the grade's own goals::

    goals pass period_ns 0.6451 (at most 0.6451)
    goals pass bench_repair_gbps 276.7 (at least 264.5)
    goals pass power_mw 218.2 (at most 225)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (sign-off ECO 02)
     - Sign-off grade 01 (G)
     - Sign-off grade 02 (G2)
   * - period
     - 0.6896 ns
     - 0.6451 ns
     - 0.6451 ns
   * - setup slack, SS
     - +27.6 ps
     - +23.0 ps
     - +26.6 ps
   * - hold slack, FF
     - +7.5 ps
     - +8.4 ps
     - +8.1 ps
   * - port registers from the mean arrival, worst
     - 16.1 ps (release 02)
     - 33.1 ps at SS, over 32.3
     - 18.3 ps at FF
   * - clock skew (sign-off's figure)
     - 37.9 ps
     - 53.3 ps
     - 61.9 ps
   * - mean clock insertion, SS
     - 437.9 ps
     - 335.7 ps
     - 337.2 ps
   * - clock slew, TT
     - 36.5 ps
     - 45.2 ps
     - 44.1 ps
   * - power on the workload, TT
     - 206.1 mW
     - 218.2 mW
     - 218.2 mW
   * - static IR drop, VDD and VSS
     - 2.58%, 2.35%
     - 2.71%, 2.49%
     - 2.71%, 2.49%
   * - throughput, first word
     - 258.8 Gb/s, 31 cycles
     - 276.7 Gb/s, 31 cycles
     - 276.7 Gb/s, 31 cycles
   * - cells after layout
     - 122,056
     - 120,925
     - 121,852

The power splits into 189.5 mW for the SRAM macros, 11.4 mW for the clock
tree, 12.8 mW for the registers, 4.4 mW for the logic and 3.6 mW of leakage.
Against release 1.1 the macros take 7.7 mW more, as their dynamic power
follows the clock, and the clock tree 3.3 mW more for its 394 gate copies and
tuning buffers. The worst IR drop stays at the request queue's SRAM on VDD
(19 mV) and at a reorder buffer register file on VSS (17.5 mV). Sign-off read
setup 1.7 ps over the flow's figure and hold 0.5 ps under it.

Sign-off's clock skew figure, 61.9 ps, is over the 60 ps of the
requirements. The command does not judge it, so the verdict is a pass. The
command allows one list of open items, which for this work is the locked
bench list, so the miss is written in the README and here. Our own clock
report reads 57.7 ps at SS on the mean of early and late arrival at the
registers and SRAM pins, 4.2 ps less; on release 1.1 the two differed by
2.7 ps.

Not checked
-----------

The rule deck read a sample of the die's windows, LVS traced metal and vias to
the cells' pins, and the SRAM timing, power and IR figures rest on the kit's
typical-only macro views, as for release 1.1. ``make signoff`` from a clean
checkout has not run on this commit.
