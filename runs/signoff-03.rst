Sign-off 03: route 08 signed off, then set aside
================================================

The whole sign-off with ``--record``, in both modes at SS, TT and FF, on route
08, the layout of commit ``85e036e`` with clock gate copies, the tuned tree and
the setup fixes (clock 01, setup 01). It ran with four cores for 64 minutes
and gave::

    SIGNOFF PASS rqe_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================================  ====================  ==============
Figure                                       sign-off              flow
===========================================  ====================  ==============
setup slack, SS (func)                       +37.4 ps              +34.4 ps
hold slack, FF (func and shift)              +6.7 ps               +6.9 ps
skew, main clock                             28.8 ps               30.3 ps at SS
port registers from the mean, SS / FF        9.3 / 10.9 ps         not measured
clock slew at TT                             36.1 ps               not measured
IR drop, VDD / VSS                           2.58% / 2.36%         not measured
power on the workload                        207.6 mW              not measured
DRC markers outside the stock classes        0                     0 (router)
===========================================  ====================  ==============

The flow's last slack was 3.0 ps under sign-off's for setup and 0.2 ps over it
for hold.

Why it is not the release
-------------------------

CI's equivalence check of the final netlist then stayed undecided on route 08.
The checker found no partner for 14,890 registers once the 272 copies of
clock gates were in the netlist. Allowing cloned gates, with clock gates read
as enables too, still ended undecided after 14 minutes, and pairing registers
one to one found 33,710 without a partner. The settled mode was still
searching after nine minutes and was stopped. The routed netlist of run I
(clock 01), without the copies, was proved equal in about two minutes. Sign-off's own equivalence check
passed on the same netlist, but a check of ours that cannot decide fails, so
the copies were taken out (commit ``7af4d1d``) and the release is built
without them. The figures above are kept here as the record of route 08, and
its ``runs/signoff.csv`` was written again by the next whole run.

Not checked
-----------

The rule deck read 130 of the 648 windows, as the command samples them. LVS
traced the metal to the cells' pins only, since the kit has no LVS deck.
