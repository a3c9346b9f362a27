Sign-off 04: route 09, the release layout, signed off and recorded
==================================================================

The whole sign-off with ``--record``, in both modes at SS, TT and FF, on route
09, the layout of commit ``7af4d1d`` (DEF sha256 ``f078a998...``). It ran
with four cores for 63 minutes and gave::

    SIGNOFF PASS rqe_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``, against which later runs are compared within
2%.

===========================================  ====================  ===============
Figure                                       sign-off              flow, own check
===========================================  ====================  ===============
setup slack, SS (func)                       +27.7 ps              +24.4 ps
hold slack, FF (func and shift)              +7.5 ps               +7.6 ps
skew, main clock                             38.0 ps               35.2 ps at SS
mean insertion, SS / TT / FF                 437.6 / 326.2 /       435.5 / 324.1 /
                                             262.7 ps              260.6 ps
port registers from the mean, SS / FF        13.4 / 16.2 ps        not measured
clock slew at TT                             36.5 ps               not measured
IR drop, VDD / VSS                           2.58% / 2.35%         not measured
power on the workload                        206.1 mW              not measured
DRC markers outside the stock classes        0                     0 (router)
repair throughput, first word                258.8 Gb/s, 31        258.8 Gb/s, 31
===========================================  ====================  ===============

The flow's last slack was 3.3 ps under sign-off's for setup and 0.1 ps over it
for hold. Sign-off's skew counts every clock pin, with its own mean, and reads
2.8 ps more than our clock report.

Against the design's own margins (design plan, section Design margins), setup
keeps 12.7 ps over the 15 ps aim, the skew 7 ps under the 45 ps aim, and hold
stays positive. The worst drop on VDD, at the request queue's SRAM, leaves
0.42% of the 3% for the chip.

Not checked
-----------

The rule deck read a sample of the die's windows, as the command does by
default. LVS traced the metal to the cells' pins only, since the kit has no LVS
deck. The SRAM paths, power and IR rest on the typical-only macro views.
