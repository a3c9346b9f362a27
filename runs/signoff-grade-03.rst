Sign-off grade 03: the grade's record on layout G3
==================================================

A whole sign-off of ``signoff/rqe_top_grade.toml`` with ``--record`` on our
build of layout G3, the layout of release 03 (DEF sha256 ``2fb9dcbe...``), in
both modes at SS, TT and FF. It ran after release 03, since a release run may
not write the record, at eight sign-off jobs, and took 50 minutes::

    SIGNOFF PASS rqe_top_grade: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals release 03's for release 1.2. The record in
``runs/signoff.csv`` moved from G2's to G3's:

==================  ============  ============
Figure              G2            G3
==================  ============  ============
cell area           17,908.4 um2  17,913.2 um2
hold slack          8.139 ps      7.283 ps
power               218.203 mW    218.309 mW
wire length         1.35957 m     1.35991 m
setup slack         26.567 ps     26.567 ps
==================  ============  ============

The clock skew figure, which the record does not hold, read 57.3 ps at SS,
55.2 ps at TT and 55.4 ps at FF.

Not checked
-----------

As for release 03: the rule deck samples the die's windows, LVS traces metal
only, and the SRAM, power and IR figures rest on the typical-only macro views.
