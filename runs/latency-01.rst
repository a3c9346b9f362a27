Latency 01: the latency run on the widest set that the latency condition allows
================================================================================

The first word of a symbol comes 23 + neighbors + PI skips cycles after its
request is accepted (design plan, section Latency). The latency run of the
locked bench uses the L = 256 set (K 200, K' 217, J 764, W 233, P 23, P1 23),
whose P1 equals P, so none of its requests skips a PI value and it read 31
cycles on every release. The
interface specification (section Register map) now gives the latency
condition, P1 - P of at most 9, under which 23 + 8 + 9 = 40 cycles is the
worst case for eight or fewer neighbors.

What changed
------------

``latency/tb.patch`` adds a second block to the latency run, applied after
the locked bench files and after each release's own bench patches, to the
bench copy of every release in ``build/``. Release 1.0's copy
(``build/base/src``) is the locked bench with that patch alone, and
``design.json`` now names it, as the later releases' descriptions name
theirs. The RTL, the constraints and the layouts are unchanged.

- The set is K 900, K' 1000, J 1, W 246, P 10, P1 19: legal, and P1 - P is 9.
- ``find_most_skips`` searches random ESIs, with the bench's V tables, for
  eight neighbors (d 6, d1 2) whose PI walk skips every value from P to
  P1 - 1. Three requests skip all nine before their first PI value (a1 = 1,
  b1 = P is one such tuple) and two before their second.
- Each request is sent alone once the block is loaded and committed, as in the
  first block. ``FIGURE first_word_cycles`` is the worst over both blocks.
- ``+latency_p1=N`` gives the second block another P1.

Results
-------

Run at commits ``d9f0504`` and ``d20bc52`` (the latency patch, and the
own checks and targets that read the copies). The same session's build from
an empty ``build/`` reproduced the released DEFs of releases 1.0 to 1.3
(``sha256sum --check releases.sha256``) and release 1.4's DEF
(``2a6f04db...``).

Sign-off's bench check (``signoff run CONFIG --only lock,design,bench
--record``, each with its own ``--out``) renewed ``bench_first_word_cycles``
and ``bench_repair_gbps`` of every configuration in ``runs/signoff.csv``.
Our own checks (``make own-checks`` and each release's ``*-own-checks``) ran
the same latency run on each release's synthesized netlist and on the netlist
of its final layout.

.. list-table::
   :header-rows: 1

   * - Release
     - Configuration
     - Sign-off bench, RTL
     - Own check, synthesized
     - Own check, final
   * - 1.0
     - ``rqe_top``
     - 40 cycles, 16 of 16 items
     - 40 cycles
     - 40 cycles
   * - 1.1
     - ``rqe_top_eco1``
     - 40 cycles, 16 of 16 items
     - 40 cycles
     - 40 cycles
   * - 1.2
     - ``rqe_top_grade``
     - 40 cycles, 16 of 16 items
     - 40 cycles
     - 40 cycles
   * - 1.3
     - ``rqe_top_lp``
     - 40 cycles, 16 of 16 items
     - 40 cycles
     - 40 cycles
   * - 1.4
     - ``rqe_top_eco2``
     - 40 cycles, 16 of 16 items
     - 40 cycles
     - 40 cycles

Every other own check passed on every release as before: scan shift through
all 16 chains, outputs known after reset, the SLVT share, and throughput of
258.8 Gb/s (releases 1.0 and 1.1) and 276.7 Gb/s (releases 1.2 to 1.4) on
both netlists. The run's two lines on release 1.0's RTL::

    latency measured on 21 requests of 3 to 8 neighbors with K=200 K'=217 J=764 W=233 P=23 P1=23: worst 31 cycles
    latency measured on 5 requests of 8 neighbors and 9 PI skips with K=900 K'=1000 J=1 W=246 P=10 P1=19: worst 40 cycles

The first block alone still reads 31 cycles, and the second reads 40, which
shows that the new case reaches the skips and that each skip costs a cycle.
The bound is met with no margin.

A set one step wider
--------------------

With ``+latency_p1=20`` (P1 - P of 10, legal for COMMIT but outside the
condition) the eight-neighbor requests take 41 cycles and the run fails::

    latency measured on 5 requests of 8 neighbors and 10 PI skips with K=900 K'=1000 J=1 W=246 P=10 P1=20: worst 41 cycles
    FIGURE first_word_cycles 41
    [32813.295 ns] ERROR first word after 41 cycles, above 40

``make sim-latency-wide-set`` runs that case and passes only when the run
fails at 41 cycles; it is part of ``make check``. It was seen to fail on a bad
input: with ``LATENCY_WIDE_P1=19`` the run passes at 40 cycles and the target
fails.

Whole sign-off of release 1.0
-----------------------------

``signoff run signoff/rqe_top.toml -j 8 --release`` at commit ``fcca894``,
on route 09's layout as rebuilt in this session, gave SIGNOFF PASS in 80
minutes: 29 checks passed, none open, and frozen, antenna, rebuilt, levels
and faults not applicable. Excerpt of its report::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
          synth/test=latency pass passes from seed1, seed2, seed3, ones
          final/test=latency pass passes from seed1, seed2, seed3, ones
    PASS  goals        6 of 6 items passed
          bench_first_word_cycles pass 40 (at most 40)
    PASS  record       18 of 18 items passed
          bench_first_word_cycles pass 40, recorded as 40 (within 0.8)
    figures: bench_repair_gbps=258.8 bench_first_word_cycles=40 ... power_mw=206.12 period_ns=0.6896
             setup_slack_ns=0.027709 hold_slack_ns=0.007549
    SIGNOFF PASS rqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Whole sign-off of release 1.4
-----------------------------

``signoff run signoff/rqe_top_eco2.toml -j 8 --release`` at the same commit,
on the ECO's layout as rebuilt in this session (DEF ``2a6f04db...``), gave
SIGNOFF PASS in 75 minutes: 30 checks passed, none open, and antenna,
rebuilt, levels and faults not applicable. Excerpt of its report::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
          synth/test=latency pass passes from seed1, seed2, seed3, ones
          final/test=latency pass passes from seed1, seed2, seed3, ones
    PASS  frozen       11 of 11 items passed
    PASS  goals        10 of 10 items passed
          bench_first_word_cycles pass 40 (at most 40)
    PASS  record       18 of 18 items passed
          bench_first_word_cycles pass 40, recorded as 40 (within 0.8)
    figures: bench_repair_gbps=276.7 bench_first_word_cycles=40 ... power_mw=238.04 period_ns=0.6451
             setup_slack_ns=0.022002 hold_slack_ns=0.003487
    SIGNOFF PASS rqe_top_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two runs ran one after the other in the main checkout, with a ``build/``
that this session filled from empty; neither is a run of ``make signoff``
from a clean checkout.

What was not run
----------------

- Whole sign-offs of releases 1.1, 1.2 and 1.3 did not run with the new
  latency run, and their netlist simulations (``gatesim``) did not run with
  it; our own checks ran the latency run on their netlists instead.
- Sign-off's coverage and mutant checks ran on releases 1.0 and 1.4 only
  (the whole sign-offs above and the next section).

Coverage and mutants on release 1.0
-----------------------------------

``make signoff-function`` (lock, design, bench, coverage and mutants on
``rqe_top``, 11.8 minutes) passed at ``d20bc52``: 100% of 899 lines and 100%
of 403 branches, 30 of 30 mutants over all modules and 18 of 20 in control
logic, with the same two survivors as before (96 and 101 in ``rqe_slot``,
listed in the bench notes). The first block of the latency run is as
before, so the second can only add to what the bench catches.
