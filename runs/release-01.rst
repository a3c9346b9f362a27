Release 01: make signoff from a clean checkout, with the release bars
=====================================================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
``125944e`` with an empty ``build/``, the run that release 1.0 rests on. It
rebuilt synthesis, the layout to GDS and the hand-off set, ran the whole
sign-off in both modes at SS, TT and FF with the release bars, then the rule,
clock and own checks. It took 64 minutes from 21:19 UTC at eight layout
threads and four sign-off jobs, and exited with 0.

The layout came out the same as route 09 (DEF sha256 ``f078a998...``, as in
sign-off 04), and the hand-off manifest names commit ``125944e``. The sign-off
command gave::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS rqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

so every figure lies within 2% of ``runs/signoff.csv`` from sign-off 04, and
nothing was open under the release bars.

=====================================  ============================================
Check                                  Result
=====================================  ============================================
setup, SS / hold, FF (sign-off)        +27.7 ps / +7.5 ps
router violations                      0
rule report                            0 reserved-track wires, 0 trunk wires off M6
                                       and M7 on 2,201 trunk nets, 0 padding misses
abstract                               1,388 of 1,388 reserved M7 tracks open
clock report, both modes               35.2 / 30.0 / 28.7 ps of skew at SS / TT / FF
scan shift                             16 chains, 16,809 flops, 0 wrong bits
outputs known after reset              0 unknown, synthesized and final netlists
SLVT share, utilization                8.25%, 70.1%
throughput, first word (final)         258.8 Gb/s, 31 cycles
=====================================  ============================================

Not checked
-----------

The same limits as sign-off 04 apply: the rule deck samples the die's windows,
LVS traces metal only, and the SRAM, power and IR figures rest on
typical-only macro views.
