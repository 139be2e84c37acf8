..
   ----------------------------------------------------------------------------
   bank_signoff_first.rst -- first whole sign-off run of the routed bank
   ----------------------------------------------------------------------------

===============================
Bank: first whole sign-off run
===============================

``signoff run signoff/asd_bank.toml`` ran on the bank of the second run in
memory_clock_leaf.rst (memory clocks on a copied leaf buffer), routed with
no router violations and filled. It ended in SIGNOFF FAIL with 16 checks
passed, among them slack (36 of 36), clocks, electrical, routing, lvs, drc,
placement, grid and macros. Its figures were::

  synth_cells=13440 cell_area_um2=2229.6 wire_length_um=94598
  setup_slack_ns=0.15981 hold_slack_ns=0.008364 timed_endpoints=7856

The misses had three causes, listed in the table below.

==========================  ===============================================  ==================================
Check, item                 Report line                                      Cause and fix
==========================  ===============================================  ==================================
rtl, structure, crossings,  ``Cannot add cell \clock_leaf_u_mem0_u_macro``   The memory leaf buffer and its net
equiv, gatesim final,       because a signal with the same name was          had one name. Now
power, ir                   already created                                  ``clkbuf_memory_*`` and
                                                                             ``clknet_memory_*``
parasitics SS, TT, FF       4 of 16907 loaded nets have no or partial        Same name clash, in the SPEF's
                            parasitics: ``clock_leaf_u_mem0_u_macro`` ...    name map
bench, coverage, mutants,   ``Cannot find file containing module:``          The top's testbench needs every
gatesim synth               ``'fakeram_256x64'``                             memory's model. The configuration
                                                                             now lists the other levels'
                                                                             memories by name and model
record                      ``runs/signoff.csv has no row for asd_bank``     A run with ``--record`` is needed
==========================  ===============================================  ==================================

The drc check passed with the note that 21,442 markers lie in 12 rules that
stock blocks break too. The register files are black boxes taken as their
LEF pins in lvs and drc, because the kit's fake memories have no GDS.

The factorization partition's run showed that the partitions' ``test_mode``
port is unread (structure, unread_input), since neither partition holds a
reset synchronizer. Both configurations now allow it with that reason.

Not rerun yet on the bank: the checks that the name clash and the missing
models stopped (rtl, structure, crossings, equiv, gatesim, bench, coverage,
mutants, power, ir, parasitics).
