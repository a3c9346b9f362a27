Sign-off ECO2 01: release 1.4's record on the ECO's layout
==========================================================

A whole sign-off of ``signoff/rqe_top_eco2.toml`` with ``--record`` on the
ECO's layout (run record ECO2 01, DEF sha256 ``2a6f04db...``), at commit
``74081d0`` with the record written in ``96c4733``, in both modes at SS, TT
and FF, at eight sign-off jobs::

    SIGNOFF PASS rqe_top_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first start of this run was stopped by the machine running out of memory
after 16 minutes, when it shared the machine with a CI rehearsal, the
layouts' builds and two power runs. The kernel ended the sign-off process,
which held 17 GB once it had compared the two DEFs for the frozen table. It was started again
with only the power runs beside it and took 73 minutes. It wrote release
1.4's 16 figures into ``runs/signoff.csv``.

The configuration's power figure is the traffic window's (29,406.082 to
33,280.143 ns of the workload run, run record power 01), so its goals of
power and IR are release 1.3's window figures with their margins:

=========================  ==============  ===============================
Figure                     Bound           ECO's layout
=========================  ==============  ===============================
period                     <= 0.6451 ns    0.6451 ns
throughput, workload       >= 264.5 Gb/s   276.7 Gb/s
power, traffic window, TT  <= 238.53 mW    238.04 mW (release 1.3 238.035)
IR drop, worst rail        <= 2.306%       2.2861% VSS, 1.9666% VDD
setup, SS                  >= 0            +22.0 ps
hold, FF                   >= 0            +3.5 ps
clock skew, ``clk``        <= 60 ps        50.5 SS, 49.6 TT, 51.75 FF
port registers to mean     <= 32.3 ps      19.9 SS, 19.7 TT, 20.0 FF
clock slew, TT             <= 60 ps        43.7 ps
first word                 <= 40 cycles    31 cycles
=========================  ==============  ===============================

The frozen table against L2's DEF reads 0 cells added, removed, resized and
moved, 37 nets rerouted, and no change in the base layers, the clock tree,
the pins, the pin order, the outline or on M7, M8, M9, V6, V7 and V8. The
37 nets are exactly the change's list (``changed_masks.py`` found no other
net changed).

The skew figures are the spread of ``clk``'s sink arrivals in sign-off's
timing facts, functional mode, against 50.6, 49.6 and 51.8 ps in sign-off lp
01: every corner is within 0.1 ps of release 1.3's, against the 1 ps that
review row S7 allows. The mean insertion is 343.7 ps at SS, as in release
1.3.

Setup at SS is +22.0 ps against release 1.3's +24.4 ps, on the same path,
from ``rep_ready`` into the reorder buffer's written flags. The ready tap
adds one pin and a short wire on the port buffer's output, which that path
also takes (review row S8). Hold at FF is +3.5 ps on the same scan hop as in
release 1.3.

The bench passes all twelve runs on the RTL and on the synthesized netlist
from four start states, with bit 22 checked on every STATUS read. Coverage
is 100% of 925 lines and 414 branches. The mutants read 30 of 30 caught and
18 of 20 of the control mutants. The equivalence checks prove the routed
netlist's 318 outputs and 16,940 registers equal to the synthesized
netlist, with the scan outputs left out and ``scan_en`` and ``test_mode`` at
0, and 12 of 53,891 compare points rest on 20,000 random cycles, as in
release 1.3. The router reports 0 violations, the deck 0 markers outside the
stock classes, and LVS 0 opens and shorts.

Power in the traffic window
---------------------------

From ``scripts/power_table.py`` on this run, in mW at TT:

=============================================  ===========  ===========
Part                                           Release 1.3  Release 1.4
=============================================  ===========  ===========
SRAM clock pins (29)                           90.08        90.08
macro loads for the IR analysis                65.00        65.00
macro enable and data pins, macro leakage      6.57         6.57
clock tree                                     20.16        20.17
registers                                      24.39        24.39
logic                                          31.51        31.51
cell leakage                                   0.33         0.33
total                                          238.035      238.040
=============================================  ===========  ===========

The new logic and wires add 0.005 mW. The release 1.3 column is its own
traffic window run (run record power 01).

Not checked
-----------

The rule deck samples the die's windows, LVS traces metal only, and the
SRAM, power and IR figures rest on the typical-only macro views. The power
figure comes from a run without cell delays, so glitch power is left out.
