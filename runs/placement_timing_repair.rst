..
   ----------------------------------------------------------------------------
   placement_timing_repair.rst -- setup repair at detailed placement
   ----------------------------------------------------------------------------

==================================
Setup repair at detailed placement
==================================

After the scan swap every flop is an SDFHx1, and the stitch adds a scan
input to one net of each flop. The top's placed paths then missed by up to
159 ps, on wires of 50 to 60 um driven by drive-1 cells, for example::

  u_interp_ctrl.u_readout.beat_first[0]$_DFFE_PP_ -> ...pack[59]$_DFFE_PP_ : -159.23
     3   11.53  187.35  151.37  151.37 ^ ...beat_first[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)

The detailed placement stage now runs a setup repair (no margin) between
the design repair and legalization. All three levels were rerun on one RTL
snapshot, with the scan_en budget of top_scan_enable_budget.rst.

The table below gives the placed figures at SS with ideal clocks, scan
flops, clock gates, 5% OCV and 36 ps uncertainty, before and after.

==========  ================  ================  ==========  ===========  ==========
Level       WNS before (ps)   WNS after (ps)    TNS after   Hold (ps)    Cell area
==========  ================  ================  ==========  ===========  ==========
asd_bank    +160.6            +177.5            0           -9.2         1,868 um2
asd_factor  +14.5             +68.1             0           -9.2         4,351 um2
asd_top     -159.2            +86.5             0           +16.3        6,582 um2
==========  ================  ================  ==========  ===========  ==========

Repair took 5, 6 and 14 seconds, resized 887, 3,786 and 12,995 cells, and
swapped some between RVT and LVT. SLVT is not in the libraries that the flow
reads, so the SLVT share stays at 0. Hold is not repaired before the clock
tree. The top's global route then showed 157 overflowed gcell edges at the
spine's centre (top_spine_congestion.rst).
