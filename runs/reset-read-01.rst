Reset read 01: reads across the fall of either reset
====================================================

Review case T4 allows a crossing read that is acknowledged within two
``reg_clk`` edges after ``rst_n`` falls to end normally, with the value
sampled before the reset, and promises STATUS bit 21 at 0 only in a read that
starts once ``rst_n`` has been high for four ``reg_clk`` cycles. The locked
bench does not sweep the fall across a read, so ``tests/unit/reset_read_tb.sv``
does, with the behavioural macro models, in the simulator, on release 1.0's
RTL and on release 1.1's patched copy (``make unit-reset-read``, also part of
``make check``).

What it runs
------------

For each of STATUS and COUNT, ``rst_n`` falls at 160 positions in 250 ps
steps, from 7.9 ns before ``reg_req`` rises to 31.85 ns after it, which is two
``reg_clk`` periods past the fall of ``reg_ack`` in an undisturbed read. The
requests start at 68 phases of ``clk``, and each fall keeps 100 ps or more
from a ``reg_clk`` edge. Before each read, buffer 1 is released out of load
order, so STATUS holds 0x00200006 on release 1.1 (order error set) and
0x00000006 on release 1.0, and 24 requests keep COUNT rising during the read.
``reg_rst_n`` falls at 33 positions in 1 ns steps as well.

================================  ==============================================
Outcome of a read                 What the test requires
================================  ==============================================
acknowledged by the second        STATUS equal to the value held before the
``reg_clk`` edge after the fall   reset, COUNT between the port count when the
                                  request rose and when the acknowledge came
acknowledged later                ``reg_err`` with ``reg_rdata`` at 0
any read                          ``reg_ack`` within 64 ``reg_clk`` cycles
read starting four ``reg_clk``    no ``reg_err``, STATUS and COUNT at 0 (bit 21
cycles after ``rst_n`` rises      clear)
read across ``reg_rst_n``         served again without ``reg_err``
================================  ==============================================

Results
-------

Both releases pass in 2.2 s. Release 1.1's summary::

    rst_n STATUS: 160 positions, 104 normal ends, 32 of them acknowledged after the fall (latest at reg_clk edge 2), 56 reg_err
    rst_n COUNT: 160 positions, 104 normal ends, 32 of them acknowledged after the fall (latest at reg_clk edge 2), 56 reg_err
    reads after rst_n: 320 STATUS and COUNT pairs starting 4 reg_clk cycles after the rise, STATUS bit 21 at 0 in 320
    reg_rst_n STATUS: 33 positions, 33 served without reg_err, 14 of them after the reset
    RESET READ PASS

The 32 normal ends after the fall for each register are case T4 itself.

The test was seen to fail on three broken copies of the RTL, made in a build
folder only:

=======================================================  ===================================
Change                                                   Result
=======================================================  ===================================
a crossing read across the main reset ends without       RESET READ FAIL (192), STATUS read
``reg_err`` (``rqe_regs``)                               00000000 where 00000006 was held
that branch removed, so the read is never acknowledged   RESET READ FAIL (96), no
                                                         ``reg_ack`` within 64 cycles
the order error kept through the reset                   RESET READ FAIL (320), STATUS
(``rqe_sym_load``, release 1.1)                          00200000 after the reset
=======================================================  ===================================

Not checked
-----------

The test runs on RTL with the behavioural macro models, not on a netlist, and
in one simulator only; a second simulator did not re-evaluate the register
decode after the first access and gave no usable result. "Sampled before the
reset" is read as any value that COUNT held before the reset cleared it; in
this RTL the sample is taken about two ``reg_clk`` edges before the
acknowledge, so no read sampled COUNT after the fall of the pin.
