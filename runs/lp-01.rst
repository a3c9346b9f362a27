LP 01: where release 1.2's power goes, and the SRAM clock gates
==============================================================

Release 1.2 is signed off at 218.3 mW on the workload run at TT (sign-off
grade 03, layout G3). This record splits that figure by part, counts how
often each SRAM is accessed, reads the slack that each macro enable leaves
for a clock gate, and gives release 1.3's RTL change and its own check. The
layouts of release 1.3 are in run record lp 02.

Power by part
-------------

``scripts/power_table.py`` reads sign-off's per-instance list
(``power/instances.tsv``), the macro views as sign-off read them, the pin
activity of the workload run and the routed netlist, and adds the load that
the limits give each macro for the IR analysis (3.5 mW for each 256x128 SRAM,
1 mW for each smaller macro), which the per-instance list leaves out. The
rows must sum to the report's power figure within 0.05 mW, or the script
fails. It was seen to fail on three broken copies of release 1.2's list (an
unparsed line, a missing column, a macro raised by 1 mW).

Each SRAM clock pin costs 1.345 pJ an edge, rising and falling, whatever the
macro's enable is, so at 1.5501 GHz every pin burns 4.16 mW (3.90 mW at
release 1.1's 1.45 GHz). Rebuilt from the views and the pin activity, the
macros' internal power matches the per-instance list within 0.01 uW.

.. list-table:: Power on the workload run at TT, sign-off records of release 1.1 (ECO 02) and release 1.2 (sign-off grade 03), mW
   :header-rows: 1

   * - Part
     - Cells
     - Release 1.1
     - Release 1.2
   * - SRAM clock pins, banks 256x128
     - 16
     - 62.376
     - 66.625
   * - SRAM clock pins, V tables 256x32
     - 4
     - 15.594
     - 16.656
   * - SRAM clock pins, request queue 64x28
     - 1
     - 3.899
     - 4.164
   * - SRAM clock pins, reorder buffer ``wclk``
     - 4
     - 15.594
     - 16.656
   * - SRAM clock pins, reorder buffer ``rclk``
     - 4
     - 15.594
     - 16.656
   * - IR loads of the limits
     - 25
     - 65.000
     - 65.000
   * - macro enable and data pins
     - 25
     - 0.569
     - 0.552
   * - macro leakage
     - 25
     - 3.222
     - 3.222
   * - clock tree (buffers and gates)
     -
     - 8.055
     - 11.530
   * - registers
     - 16,810
     - 11.967
     - 12.764
   * - logic
     -
     - 3.939
     - 4.108
   * - cell leakage
     -
     - 0.311
     - 0.375
   * - total
     -
     - 206.122
     - 218.309

The integration notes' earlier split (macros 189.5, tree 11.5, registers
12.8, logic 4.4 and leakage 3.6 mW) summed to 221.8 mW. Sign-off's group
figures already hold their own leakage, so a separate leakage row counted
3.6 mW twice, the macros' 3.2 mW and the cells' 0.4 mW (review row L5). The
clock tree row is traced from ``clk`` and ``reg_clk`` through the routed
netlist and matches sign-off's clock group (11.53 mW).

The 29 clock pins are 120.8 mW of 218.3 mW, and the IR loads a fixed
65.0 mW, so all else is 32.5 mW.

Enable duties
-------------

The locked bench reports no enables, so ``make enable-duty`` runs its workload
test on release 1.2's RTL in the simulator with a dump of ``clk``,
``scan_en`` and the 45 macro enable pins (1.4 MB), and
``scripts/enable_duty.py`` counts the ``clk`` rising edges at which each
enable is high, with the value that the macro samples. The run passed with
sign-off's figures (276.7 Gb/s), and the counts agree with the high fractions
of sign-off's activity file on every pin within its rounding. The script was
seen to fail on a dump without the enables and on one without ``clk`` edges.

.. list-table:: Enable duty on the workload run, 52,070 ``clk`` edges, ``scan_en`` low throughout
   :header-rows: 1

   * - Macros
     - Pin
     - Whole run
     - From the first bank access
     - Plan's estimate
   * - banks (16)
     - ``ce_in``
     - 8.50%
     - 58.2%
     - 63 to 76%
   * - banks (16)
     - ``we_in``
     - 0.74%
     - 5.1%
     -
   * - V tables (4)
     - ``ce_in``
     - 12.56%
     - 82.6%
     - about 99%
   * - request queue
     - ``ce_in``
     - 4.26%
     - 29.1%
     - about 35%
   * - reorder buffer (4)
     - ``wen_in``
     - 8.53%
     - 58.4%
     - about 70%
   * - reorder buffer (4)
     - ``ren_in``
     - 7.47%
     - 51.2%
     - about 70%

The bench spends its first 28.7 us on reference checks, configuration and
V table writes, and traffic runs only in the last 7,606 edges, with fill and
drain. Sign-off's power averages over the whole run, so the whole-run duty
is what the gates save there. Measured that way the V tables run at 12.6%,
well below the plan's 90% bar, so they are gated too. At the traffic
stretch's duties a gated block would save about 40 mW, close to the plan's
estimate; on the workload run it saves about 110 mW.

Room for the gate enables
-------------------------

A gate's clock comes a gate delay ahead of its macro's, so its enable has
about 60 ps less than the macro's enable had (review row L1). The setup slack
at each enable pin was read on release 1.2's routed database with sign-off's
SS parasitics before the RTL changed:

.. list-table:: Worst setup slack at the macro enable pins, release 1.2 (G3), SS, ps
   :header-rows: 1

   * - Macros
     - Pin
     - Slack
     - From
   * - banks
     - ``ce_in``
     - 172.9
     - the bank's SRAM port register ``sram_enable``
   * - banks
     - ``we_in``
     - 154.6
     - ``sram_write``
   * - V tables
     - ``ce_in``
     - 90.8
     - the register port's ``work_index``
   * - request queue
     - ``ce_in``
     - 190.3
     - ``sram_count``
   * - reorder buffer
     - ``wen_in``
     - 301.8
     - ``write_valid``
   * - reorder buffer
     - ``ren_in``
     - 28.0
     - ``head``, through the lookup of the written flags

Every enable but the reorder buffer's read enable has 60 ps to give. The read
enable's path already carries two hold cells for the register files' hold,
and it leaves 28 ps, so the read clocks take a registered superset instead:
``read_clock_enable`` is set in the cycle after one in which any word was
stored or written. Every read needs a stored word, so the superset covers
every read, and no port input reaches it.

The RTL change
--------------

Release 1.3's sources are release 1.2's with one more patch
(``lp/rtl.patch``), so the earlier releases' RTL and layouts do not change
(review row L3). Each SRAM wrapper puts a clock gate (the design's
``rqe_clock_gate``) in front of its macro's clock pin, enabled by the signal
that drives the macro's enable, which stays connected. The register file
wrapper has one gate on ``wclk`` with the write enable and one on ``rclk``
with the reorder buffer's superset. That is 29 gates: 16 for the bank halves,
4 for the V tables, one for the request queue and 8 for the reorder buffer.
Synthesis gives 451 clock gates against release 1.2's 422.

The gates take ``scan_en`` on their test pin, as every gate of the design
does, so in ``shift`` every SRAM clock runs as in release 1.2. The shift
mode's tree is then the same as before, and the macros, which are on no
chain, see what the shifted enables give them in both releases.

The check of the gates
----------------------

A gate held open changes nothing at the ports, since the macro still sees its
own enable (review row L6). Each wrapper therefore asserts that its gated
clock rises only while the enable of that port is high, unless ``scan_en`` is
high; an unknown enable before the first reset passes. The reorder buffer
asserts that its read clock's superset covers every read, and that it is set
only after a cycle with a stored or written word.

``make unit-sram-gates`` runs the bench's latency test in the simulator on
release 1.3's RTL, which must pass, and then on six copies, each with one
gate held open (bank, V table, request queue, register file write and read,
and the superset register set to 1). Every copy must fail with the check of
its gate, and does (15 s for the seven runs). ``scripts/mutant_copy.py``,
which makes the copies, was seen to fail on an unknown mutant and on a text
that its file does not hold.

The locked bench ran on release 1.3's RTL at the grade's period through
sign-off's ``bench`` check (run record lp 02 gives the result with the
layout's).
