Release 05: make signoff of releases 1.0 to 1.4 from a clean checkout, cut short
================================================================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
``96c4733`` with an empty ``build/``, started at 06:27 UTC. It built the four
layouts of releases 1.0 to 1.3 side by side, then release 1.4's ECO on L2's
database, then every GDS and hand-off set, in 42 minutes. Every layout came
out as released or recorded: route 09 (DEF sha256 ``f078a998...``), the
ECO's layout of release 1.1 (``84e50954...``), G3 (``2fb9dcbe...``), L2
(``4cfc5729...``) and release 1.4's (``2a6f04db...``, as in run record ECO2
01). ``make released-layouts`` passed on all four released DEFs, and every
abstract has release 1.0's 691 pins exactly, release 1.4's against release
1.3's included.

Make took releases 1.2 and 1.3 first, side by side at four jobs each. They
took 116 minutes to their verdicts, and both passed with every rule, clock and own check of
their layouts::

    SIGNOFF PASS rqe_top_grade: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqe_top_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Their figures equal release 04's, and the record check found every figure
within 2% of ``runs/signoff.csv``. The pair ran 41 minutes longer than in
release 04: with two sign-offs the machine's memory stood at 46.5 of 47 GB
at its peak, and the file cache had little room.

At that pace the parts of releases 1.4, 1.1 and 1.0 would have ended after
the session's time, so make was stopped once release 1.4's part had
started, and that part ran alone in the same clone at the same commit.
It had passed 16 checks and failed none (size, placement, structure, grid,
crossings, design, frozen, lvs, electrical, parasitics, slack, corners,
equiv, rtl, bench and coverage) when this record was written, an hour in,
and was then at the macro, gate-level, DRC, power and IR checks. At four jobs
it runs slower than sign-off ECO2 01 did at eight. It ends with the session,
so release 05 gives no verdict for release 1.4.

The parts of releases 1.0 and 1.1 were not run in release 05. Their layouts
rebuilt exactly here, and release 04 signed them off at commit ``ac4b8e1``,
whose RTL, bench, flow and configurations for them are the same as this
commit's. A whole ``make signoff`` of all five releases at one commit is
still to be run.

=====================================  ===============  ===============
Check                                  release 1.2      release 1.3
=====================================  ===============  ===============
period                                 0.6451 ns        0.6451 ns
setup, SS / hold, FF (sign-off)        +26.6 / +7.3 ps  +24.4 / +3.5 ps
clock skew (sign-off), worst corner    57.3 ps          51.75 ps
power over the whole run, TT           218.3 mW         109.4 mW
IR drop, VDD / VSS                     2.71 / 2.50%     0.88 / 0.80%
cells after layout                     121,877          119,349
record check                           within 2%        within 2%
own checks                             all 8 pass       all 8 pass
=====================================  ===============  ===============

A whole run of five releases at this pace needs about six hours: 42 minutes
of layouts, two pairs of about two hours each and a last part alone. It
should start at the beginning of a session, with nothing else on the
machine.

Disk
----

The root disk held at most 85 GB during the run, with the main checkout's
power runs beside it. The clone's ``build/`` was 25 GB once the parts of
releases 1.2 and 1.3 had removed their bulky folders, and each part's
sign-off folder kept 4.9 GB.

Not checked
-----------

The rule deck samples the die's windows, LVS traces metal only, and the
SRAM, power and IR figures rest on the typical-only macro views, for every
layout. The lock check has nothing to compare in a clone outside the
project's folder; ``signoff lock`` passes on the main checkout.
