Release 04: make signoff of all four releases from a clean checkout
===================================================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
``ac4b8e1`` with an empty ``build/``, started at 21:47 UTC. It built the four
layouts side by side up to their final databases in 18 minutes, then their
GDS and hand-off sets in turn, checked the released DEFs of releases 1.0 to
1.2 against their hashes, and signed off two configurations at a time, each
followed by the rule, clock and own checks of its layout.

All four layouts came out as released or recorded: route 09 (DEF sha256
``f078a998...``), the ECO's layout (``84e50954...``), G3 (``2fb9dcbe...``)
and L2 (``4cfc5729...``), and ``make released-layouts`` passed on the first
three. The abstracts of releases 1.1, 1.2 and 1.3 have release 1.0's 691
pins exactly.

Releases 1.2 and 1.3 were signed off first, side by side at four jobs each,
in about 75 minutes::

    SIGNOFF PASS rqe_top_grade: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqe_top_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Their rule, clock and own checks all passed. The lock check has nothing to
compare in a clone outside the project's folder, so it reads not applicable
here; ``signoff lock`` passes on the main checkout at this commit, and
sign-off lp 01 passed it on release 1.3.

The parts of releases 1.0 and 1.1 then started, and the machine's disk
filled with the working files of earlier runs while they ran. Sign-off
stopped on ``No space left on device`` in both, and so did the own checks
of release 1.0. Those were failures of the run, not of the designs. The
scratch files were removed and both parts were started again in the same
clone at the same commit (``make -j 2 -k signoff-1.0 signoff-1.1``), from
23:44 UTC. They took 86 minutes and passed, with their rule, clock and own
checks::

    SIGNOFF PASS rqe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqe_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Their figures equal release 03's: setup +27.7 and +27.6 ps at SS, hold
+7.5 ps at FF, clock skew 38.1 and 37.9 ps, 206.1 mW, IR 2.58% on VDD and
2.35% on VSS, 122,043 and 122,056 cells, and every record figure within 2%.

=====================================  ==================  ==================
Check                                  release 1.2         release 1.3
=====================================  ==================  ==================
period                                 0.6451 ns           0.6451 ns
setup, SS / hold, FF (sign-off)        +26.6 / +7.3 ps     +24.4 / +3.5 ps
clock skew (sign-off), SS / TT / FF    57.3 / 55.2 /       50.6 / 49.6 /
                                       55.4 ps             51.8 ps
mean insertion at SS (sign-off)        338.6 ps            343.7 ps
port registers from the mean, worst    24.8 ps             20.0 ps
clock slew at TT                       44.1 ps             43.7 ps
power on the workload, TT              218.3 mW            109.4 mW
IR drop, VDD / VSS                     2.71 / 2.50%        0.88 / 0.80%
cells after layout                     121,877             119,349
record check                           18 of 18            18 of 18
scan shift                             16 chains, 0        16 chains, 0
                                       wrong bits          wrong bits
outputs known after reset              0 unknown           0 unknown
SLVT share                             10.87%              12.93%
throughput, first word (final)         276.7 Gb/s, 31      276.7 Gb/s, 31
rule report                            every count 0       every count 0
=====================================  ==================  ==================

Not checked
-----------

The rule deck samples the die's windows, LVS traces metal only, and the
SRAM, power and IR figures rest on the typical-only macro views, for every
layout.
