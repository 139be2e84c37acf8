..
   ----------------------------------------------------------------------------
   factor_signoff_first.rst -- first whole sign-off run of the factorization
   ----------------------------------------------------------------------------

=============================================
Factorization partition: first sign-off run
=============================================

``signoff run signoff/asd_factor.toml`` ran on the partition of the third
run in memory_clock_leaf.rst (memory leaf buffers of BUFx12f), routed with
no router violations and filled. It ended in SIGNOFF FAIL with 25 checks
passed, among them slack, clocks, electrical, parasitics, power, ir,
routing, lvs, drc, equiv, rtl, crossings, bench, coverage and mutants. The
figures of the run were::

  synth_cells=27628 cell_area_um2=4549.8 wire_length_um=2.5179e+05
  power_mw=24.535 ir_drop_pct=0.2597 setup_slack_ns=0.051869
  hold_slack_ns=0.011034 clock_latency_ns=0.2408 clock_skew_ns=0.0201
  port_skew_ns=0.0114 clock_slew_ps=37.064 bench_cycles_per_codeword=2584

The static drop of 0.26% at the workload's power meets the partition's
0.5% share. The flow's own final report had read +31.2 ps of setup slack at
SS and +10.9 ps of hold at FF, against sign-off's +51.9 and +11.0 ps.

The table below lists each miss.

===========================  ==================================================  ==========================================
Check, item                  Report line                                         Cause
===========================  ==================================================  ==========================================
structure, unread_input      ``1 unread inputs not listed under [[allow]]``      The partition has no reset synchronizer.
                             ``what = "unread_input": test_mode``                Now allowed in the configuration, with
                                                                                 that reason
gatesim, synth/* and         ``fails from seed1, ones: asd_bank_ctrl.sv:324:``   In the RTL and the top's testbench, not
final/* (24 of 24 items)     ``Assertion failed in asd_tb.dut.u_bank0.u_ctrl:``  in the layout: the bank's RTL assertion
                             ``bank row 27 read before initialization``          fires when registers start at all ones,
                                                                                 with the partition's netlist in place
record                       ``runs/signoff.csv has no row for asd_factor``      A run with ``--record`` is needed
===========================  ==================================================  ==========================================

The gatesim miss is for the bank's owners: the assertion at line 324 of
``asd_bank_ctrl.sv`` fires in every test from the all-ones start state, in
u_bank0, at row 27, with either netlist of this partition. The memories are
black boxes taken as their LEF pins in lvs and drc.
