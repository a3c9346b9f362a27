Sign-off 02: the whole sign-off on route 07
===========================================

The second whole run of the sign-off command, with ``--record``, in both modes
at SS, TT and FF on route 07, the layout that the flow at ``8e8b5b3`` builds
(RTL ``e372533``, netlist of 86,701 cells). It ran with four cores and took
65 minutes. Every check that applies passed. The verdict was still SIGNOFF FAIL,
because the three rows of the pending list had nothing left to cover::

    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 5 items passed
            fail pending/rule/M6.W.2: nothing fails under the pending row rqe_top:drc:rule/M6.W.2: remove the row
            fail pending/rule/V7.M7.EN.1: nothing fails under the pending row rqe_top:drc:rule/V7.M7.EN.1: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row rqe_top:record: remove the row
    SIGNOFF FAIL rqe_top (not signed off): 27 passed; failed: drc, record

Main figures
------------

==========================================  ==============
setup slack, SS (func)                      +5.7 ps
hold slack, FF (func and shift)             +7.3 ps
power on the workload                       204.6 mW
DRC markers outside the stock classes       0
LVS opens, shorts                           0, 0
repair throughput, first word               258.8 Gb/s, 31 cycles
die, aspect                                 63,126.2 um2, 2.000
cell area, wire length                      17,649.6 um2, 1.398 m
==========================================  ==============

The rule deck ran on 130 of the die's 648 windows, as the command draws them,
and found no marker outside the 13 rule classes that stock blocks also break.
The grid of route 06 and later, whose via stacks keep to six rows of cuts,
therefore clears the two DRC rows of sign-off 01. The run wrote
``runs/signoff.csv``, the first record of the block's figures.

Fixes
-----

The three pending rows are removed, so the pending list is now empty. A run of
the same layout would now pass. The flow has moved on since this run, for the
skew and setup margins, so the record is written again on the new layout.

Not checked
-----------

The deck read a sample of the windows only, as the command does by default.
The SRAM paths and the IR figures rest on the typical-only macro views.
