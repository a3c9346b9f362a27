Release 02: make signoff of both releases from a clean checkout
================================================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
``f18be3f`` with an empty ``build/``, the run that release 1.1 rests on. It
rebuilt release 1.0 (synthesis, the layout to GDS and its hand-off set), the
patched RTL's synthesis, the ECO on release 1.0's database and its GDS and
hand-off set, then signed off both configurations in both modes at SS, TT and
FF with the release bars, each followed by the rule, clock and own checks of
its layout. It took 136 minutes from 02:35 UTC at eight layout threads
and four sign-off jobs, and exited with 0.

Release 1.0 came out as route 09 again (DEF sha256 ``f078a998...``), and the
ECO's layout as our own build and CI's (DEF sha256 ``84e50954...``). Both
hand-off manifests name commit ``f18be3f``, and the ECO's abstract has the
same 691 pins, supply pins and header as release 1.0's. The sign-off command
gave::

    SIGNOFF PASS rqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS rqe_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

so every figure of each lies within 2% of ``runs/signoff.csv`` (sign-off 04
and sign-off ECO 01), and nothing was open under the release bars.

=====================================  ======================  ======================
Check                                  release 1.0             release 1.1
=====================================  ======================  ======================
setup, SS / hold, FF (sign-off)        +27.7 ps / +7.5 ps      +27.6 ps / +7.5 ps
skew, mean insertion at SS             38.0 ps, 437.6 ps       37.9 ps, 437.9 ps
IR drop, VDD / VSS; power              2.58% / 2.35%; 206.1    2.58% / 2.35%; 206.1
                                       mW                      mW
frozen against release 1.0             not applicable          14 added, 1 removed, 0
                                                               resized, 0 moved, 60
                                                               nets rerouted
bench, coverage, mutants               12 runs; 100%, 100%;    12 runs with the order
                                       30/30, 18/20            run; 100%, 100%; 30/30,
                                                               18/20
router violations                      0                       0
rule report                            0, 0 on 2,201 trunk     0, 0 on 2,201 trunk
                                       nets, 0                 nets, 0
abstract                               1,388 of 1,388          1,388 of 1,388
                                       reserved tracks open    reserved tracks open,
                                                               pins as release 1.0
clock report, both modes               35.2 / 30.0 / 28.7 ps   35.2 / 30.0 / 28.6 ps
                                       at SS / TT / FF         at SS / TT / FF
scan shift                             16 chains, 16,809       16 chains, 16,810
                                       flops, 0 wrong bits     flops, 0 wrong bits
outputs known after reset              0 unknown               0 unknown
SLVT share, utilization                8.25%, 70.1%            8.25%, 70.1%
throughput, first word (final)         258.8 Gb/s, 31 cycles   258.8 Gb/s, 31 cycles
=====================================  ======================  ======================

Not checked
-----------

The same limits as sign-off 04 apply to both layouts: the rule deck samples
the die's windows, LVS traces metal only, and the SRAM, power and IR figures
rest on the typical-only macro views. The ECO's record figures come from its
first layout, with two gates more than this one, and the record check allows
2% between them.
