Sign-off grade 01: the grade's first layout
===========================================

The first whole sign-off of the grade's configuration,
``signoff run signoff/rqe_top_grade.toml --record -j 4``, read layout G of
run record grade 01, built by the stages of commit ``3cd15d3``. It took 76
minutes and ended::

    FAIL  clocks       15 of 16 items passed, 3320 s
            fail port_skew/func/SS/clk: 0.033121 ns (at most 0.032255), u_rob.rep_data[135]$_DFFE_PP_/CLK at 0.3688, mean 0.3357; 88 of 714 port registers over
    SIGNOFF FAIL rqe_top_grade (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, the lock, the frozen pins and outline and the
grade's goals among them. Sign-off read +23.0 ps of setup at SS, 6.8 ps more
than the flow, and +8.4 ps of hold at FF. The power on the workload was
218.2 mW at TT (goal 225 mW): 189.5 mW for the SRAM macros, 11.5 mW for the
clock tree, 12.9 mW for the registers, 4.4 mW for the logic and 3.6 mW of
leakage. The static IR drop was 2.71% on VDD and 2.49% on VSS. The clock skew
was 53.3 ps and the clock slew at TT 45.2 ps.

The 88 registers over the port budget's 5% were all output registers behind
the output gate's copies in the east stretches. At TT and FF the same
registers stayed inside, at 30.5 and 29.0 ps. Run record grade 01 gives the
cause and the fix, which became layout G2, and sign-off grade 02 reads it.
The record that this run wrote was not kept.
