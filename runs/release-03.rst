Release 03: make signoff of all three releases from a clean checkout
====================================================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone with an empty
``build/``, in its three parts, the run that release 1.2 rests on:

* ``make signoff-1.0`` and ``make signoff-1.1`` at commit ``04a84b7``, from
  12:53 UTC: synthesis, the layout to GDS and the hand-off set of release
  1.0, the patched RTL's synthesis and the ECO on release 1.0's database with
  its GDS and hand-off set, then each configuration's whole sign-off under
  the release bars, each followed by the rule, clock and own checks of its
  layout. Release 1.0's sign-off took 65 minutes and release 1.1's 69.
* ``make signoff-1.2`` at commit ``7dc14b5``, in the same clone and
  ``build/``: the grade's synthesis, layout, GDS and hand-off set (built from
  14:05, beside release 1.1's sign-off, once the clone had moved to
  ``b0bb60b``), then its whole sign-off under the release bars from 15:28
  UTC, which took 75 minutes, and its rule, clock and own checks.

Between ``04a84b7`` and ``7dc14b5`` only the grade's routed-repair stage and
settings, the reset read test, the run records and the Makefile's test list
changed, none of which releases 1.0 and 1.1 read. A first start of the
grade's part with both ``--release`` and ``--record`` was refused by the
command (a release run compares with the record and may not write it), so it
ran with the release bars alone, and its record check compared G3 with sign-off
grade 02's record of G2.

Release 1.0 came out as route 09 again (DEF sha256 ``f078a998...``), the ECO's
layout as before (``84e50954...``), and the grade's layout as our own build of
G3 (``2fb9dcbe...``). The abstracts of releases 1.1 and 1.2 have release 1.0's
691 pins exactly. The sign-off command gave::

    SIGNOFF PASS rqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqe_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rqe_top_grade: 30 passed; not applicable: antenna, rebuilt, levels, faults

=====================================  ==================  ==================  ==================
Check                                  release 1.0         release 1.1         release 1.2
=====================================  ==================  ==================  ==================
period                                 0.6896 ns           0.6896 ns           0.6451 ns
setup, SS / hold, FF (sign-off)        +27.7 / +7.5 ps     +27.6 / +7.5 ps     +26.6 / +7.3 ps
clock skew (sign-off), SS / TT / FF    38.0 / 32.3 /       37.9 / 32.2 /       57.3 / 55.2 /
                                       32.5 ps             32.4 ps             55.4 ps
mean insertion at SS (sign-off)        437.6 ps            437.9 ps            338.6 ps
port registers from the mean, worst    16.2 ps (FF)        16.1 ps (FF)        24.8 ps (SS)
clock slew at TT                       36.5 ps             36.5 ps             44.1 ps
power on the workload, TT              206.1 mW            206.1 mW            218.3 mW
IR drop, VDD / VSS                     2.58 / 2.35%        2.58 / 2.35%        2.71 / 2.50%
cells after layout                     122,043             122,056             121,877
record check                           18 of 18            18 of 18            18 of 18
clock report (own), SS / TT / FF       35.2 / 30.0 /       35.2 / 30.0 /       51.8 / 52.3 /
                                       28.7 ps             28.6 ps             53.3 ps
scan shift                             16 chains, 0        16 chains, 0        16 chains, 0
                                       wrong bits          wrong bits          wrong bits
outputs known after reset              0 unknown           0 unknown           0 unknown
SLVT share                             8.25%               8.25%               10.87%
throughput, first word (final)         258.8 Gb/s, 31      258.8 Gb/s, 31      276.7 Gb/s, 31
rule report                            every count 0       every count 0       every count 0
=====================================  ==================  ==================  ==================

Release 1.2's power splits into 189.5 mW for the SRAM macros, 11.5 mW
for the clock tree, 12.8 mW for the registers, 4.4 mW for the logic and
3.6 mW of leakage.

Not checked
-----------

The rule deck samples the die's windows, LVS traces metal only, and the SRAM,
power and IR figures rest on the typical-only macro views, for all three
layouts. Release 1.2's figures were written to ``runs/signoff.csv`` by a run of
their own after this one (sign-off grade 03). The
mutant check passed on each release, with the control mutants of the default
draw that have survived the locked bench since the RTL freeze: two on
releases 1.0 and 1.1, and one of them (a reset constant of a slot's landing
flag) on release 1.2.
