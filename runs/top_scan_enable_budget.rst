..
   ----------------------------------------------------------------------------
   top_scan_enable_budget.rst -- scan_en tree budget between the levels
   ----------------------------------------------------------------------------

============================
Top: scan enable tree budget
============================

With scan_en and test_mode free in the flow, they are timed at the
functional period. At first they had the scan ports' 40% input delay at
every level. The placed top then failed by 485 ps, every failing path
starting at scan_en::

  scan_en -> u_factor : -484.97
  scan_en -> u_interp_ctrl.u_readout.poly_data[99]$_DFF_P_ : -259.34

scan_en reaches some 7,000 top flops and, through each partition's pin, that
partition's own tree. The partition's view asks for scan_en early enough to
cross its own tree, and the top's port delay of 482 ps left too little for
both trees. Sign-off holds scan_en and test_mode constant in each mode, so
only the flow times them, for buffering and hold repair.

The fix gives these two inputs a budget by level. The top's port delay is 0,
and each partition's is 25% of the period, so that the top's tree to a
partition pin takes a quarter of the period and the partition's own tree
the rest. The partitions' sign-off port entries no longer name scan_en and
test_mode, which their modes hold by case analysis.

The table below gives the top's placed worst slack (before placement timing
repair, which came later).

=========================================  =========  =========  =======================
Budget                                     WNS (ps)   TNS (ps)   worst path
=========================================  =========  =========  =======================
40% at every level                         -485.0     -95,561    scan_en to u_factor
0 at every level                           -71.3      -91        scan_en to u_factor
0 at the top, 25% in the partitions        -159.2     -19,390    u_readout (logic)
=========================================  =========  =========  =======================

The first row ran on an earlier RTL than the other two, which ran on one
snapshot of it. After the last change no scan_en path is among the failing
ones. The remaining misses are logic paths, covered in
placement_timing_repair.rst.
