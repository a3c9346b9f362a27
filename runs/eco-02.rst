Sign-off ECO 02: release 1.1's record on its released layout
============================================================

Sign-off ECO 01 wrote the record of release 1.1's configuration from the
ECO's first layout, which had two gates more than the layout that was
released (run record ECO 01, section Repeatability). This run reads the
released layout and writes the record again.

It ran ``signoff run signoff/rqe_top_eco1.toml --record -j 4`` on the build
of commit ``5b74e27`` (release 1.1's stages, with the locked bench pending
list now in ``tb/``). The layout was the release layout: route 09's DEF
with sha256 ``f078a998...`` and the ECO's DEF with sha256 ``84e50954...``.
It took 69 minutes and ended::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rqe_top_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed, as in release 02. The figures that moved against the
first layout's record are in the third decimal place or below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off ECO 01 (first layout)
     - Sign-off ECO 02 (release layout)
   * - cell area
     - 17,733.5 um2
     - 17,733.4 um2
   * - power on the workload
     - 206.128 mW
     - 206.122 mW
   * - setup slack, SS
     - +27.641 ps
     - +27.642 ps
   * - hold slack, FF
     - +7.549 ps
     - +7.549 ps

Other figures of the run: 37.9 ps of main clock skew and 437.9 ps of mean
insertion at SS, 36.5 ps of clock slew, 2.58% of static IR drop on VDD,
power split into 181.8 mW for the SRAM macros, 8.1 mW for the clock tree,
12.0 mW for the registers, 4.2 mW for the logic and 3.5 mW of leakage, and
14 cells added, one removed and 60 nets routed again.

Not checked
-----------

As in release 02, the rule deck read a sample of the die's windows, LVS
traced metal and vias to the cells' pins, and the SRAM timing, power and IR
figures rest on the kit's typical-only macro views.
