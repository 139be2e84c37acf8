..
   ----------------------------------------------------------------------------
   factor_signoff_second.rst -- factorization sign-off on the new macro grid
   ----------------------------------------------------------------------------

===============================================
Factorization partition: second sign-off run
===============================================

The partition was rebuilt from its floorplan with the macro grid of
partition_ir_memories.rst and run whole through sign-off again. It ended in
SIGNOFF FAIL with 26 checks passed, structure among them now that
``test_mode`` is allowed as an unread input. Only gatesim and record
failed.

The table below compares the two runs.

=====================  ==============  ==============
Figure                 First run       Second run
=====================  ==============  ==============
setup_slack_ns         0.051869        0.037386
hold_slack_ns          0.011034        0.011966
ir_drop_pct            0.2597          0.2646
power_mw               24.535          24.535
clock_latency_ns       0.2408          0.2433
clock_skew_ns          0.0201          0.0201
port_skew_ns           0.0114          0.0128
clock_slew_ps          37.064          38.72
cell_area_um2          4,549.8         4,557.6
Checks passed          25              26
=====================  ==============  ==============

The global route of the rebuilt partition again ended with 41 overflowed
gcell edges, one to three tracks over, in a cluster 15 to 18 um inside the
west edge at y = 62 to 71 um, where the ``poly_`` and ``cand_`` pins meet the
logic. The detailed router closed them with no violation. Setup slack fell
by 14 ps with the new placement and stays positive.

The gatesim miss came from the RTL again, with a different assertion than
in the first run, as the bank's RTL had changed between the runs. Every
test from the all-ones start state failed with::

  %Error: asd_bank.sv:218: Assertion failed in asd_tb.dut.u_bank0:
  bank row 31 read and written in one cycle

The record check needs a run with ``--record``.
