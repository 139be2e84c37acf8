..
   ----------------------------------------------------------------------------
   parent_views.rst -- release 1.2 views read by a parent
   ----------------------------------------------------------------------------

=========================================
Top: release 1.2 views read by a parent
=========================================

The top's hand-off views of release 1.2 (build of commit ec9d2b5, asd_top_ss.lib with sha256
fe4af65d...) were read by a small parent and set beside the same parent with the block flat.
The parent holds one ``asd_top`` as ``u_decoder`` and a DFFHQNx1_ASAP7_75t_R on each of its
261 port bits (167 inputs, 94 outputs), each on the parent clock that constraints/asd_top.sdc
gives the port. ``rst_n`` is launched on ``clk`` and ``presetn`` on ``pclk``, the domains that
synchronize them. The parent's clocks are ideal at 1,204.8 ps and 10 ns, with the block's
uncertainty (36 ps setup, 8 ps hold), its derate of 1.05 late and 0.95 early on every cell and net,
the view instance included, and the exception lines of doc/integration.rst, section 9.5
(tests/parent_views/asd_parent.sdc).

``make check-parent-views`` ran the four sessions at four threads in 16 s: the view at SS (setup)
and FF (hold) from asd_top.lef and asd_top_ss.lib or asd_top_ff.lib, and the flat design at the
same corners from build/asd_top/final.v, the partitions' final.v and each level's SPEF read with
``-path`` under ``u_decoder``, as scripts/flat_timing.tcl links them. The flat sessions found
13,151 drivers without parasitics, none of them loaded except the parent's own ``seed`` net. An
input's path is found with ``-to`` at the view's pin and with ``-through`` at the flat design's
hierarchical pin, and an output's with ``-through`` on both sides.

Rules of the comparison
=======================

The difference is the view's slack less the flat slack. The rules that
scripts/parent_views.py applies to each port bit and corner are given in the following table.

==========================================  ===========  ==========================================
Case                                        Result       Verdict
==========================================  ===========  ==========================================
Difference above 5 ps                       optimistic   fails
Difference from -5 ps to 5 ps               agrees       passes
Difference below -5 ps                      pessimistic  passes, listed
No path on either side                      untimed      passes, listed
A path on one side only                     view only,   fails
                                            flat only
Port missing from a table, or unparsed      missing,     fails
                                            unparsed
SDC without a line of section 9.5           \-           fails
==========================================  ===========  ==========================================

A probe on a copy of the tables, with one slack changed to ``21x7.4`` and ``pslverr`` deleted
from the flat FF table, gave ``FAIL  cw_valid (view.ss: slack '21x7.4' unparsed)`` and ``FAIL
pslverr (ff: missing from the flat table)``. The probe is not a make target.

Results
=======

The check failed with 200 faults. The counts of each result are given in the following table.

=========  ==========  =====  ======  ===========  ===========  =======  ===========================
Corner     Ports       Bits   Agrees  Optimistic   Pessimistic  Untimed  Difference, least to most
=========  ==========  =====  ======  ===========  ===========  =======  ===========================
SS setup   inputs      167    15      130          0            22       +0.7 to +420.5 ps
SS setup   outputs     94     35      0            59           0        -14.6 to -0.4 ps
FF hold    inputs      167    18      10           115          24       -12.0 to +18.8 ps
FF hold    outputs     94     35      59           0            0        +0.9 to +10.3 ps
=========  ==========  =====  ======  ===========  ===========  =======  ===========================

The untimed ports agree on both sides: ``pwdata[31:13]``, ``pwdata[11:10]`` and ``test_mode`` at
both corners, whose inputs have no load inside the block or are cut by section 9.5, and ``rst_n``
and ``presetn`` at FF, whose hold is cut. No port had a path on one side only.

Differences over 5 ps
=====================

The optimistic ports fall into four groups, which are given in the following table.

======  =====  ================  =============================================================
Corner  Count  Optimistic by     Ports
======  =====  ================  =============================================================
SS      1      420.5 ps          rst_n
SS      1      58.5 ps           presetn
SS      128    5.5 to 21.8 ps    sym_data, sym_valid, sym_last, cw_ready, scan_in[7:1], scan_en,
                                 paddr, penable
FF      59     10.2 to 10.3 ps   cw_data, cw_last, cw_valid, sym_ready, scan_out[7:0]
FF      10     5.5 to 18.8 ps    paddr
======  =====  ================  =============================================================

**Reset bounds.** The view's setup arc at ``rst_n`` is -268.6 ps, while the flat path runs 125.5 ps
inside the block to ``core_reset_stage_n`` and adds 26.3 ps of setup. The arc has the clock
insertion delay at that register taken off, and the bound of section 9.5 ignores clock latency, so
the view is looser by that delay. ``presetn`` shows the same with the short ``pclk`` tree. Its view
arc is 376.8 ps, against 399.0 ps inside and 36.3 ps of setup to ``u_apb_regs.prdata_q[24]`` in the
flat design, and the ``pclk`` tree reaches ``u_apb_regs.pslverr_q`` 57.6 ps after the pin at SS. A
Liberty arc cannot hold a bound that ignores latency, so section 9.5 tells the parent to time the
reset paths flat or hold them to the bound less the insertion delay.

**Input checks at SS.** The parent's derate acts on the view's delay arcs but not on its setup
and hold arcs, and those arcs hold only part of the block's derate. At ``paddr[5]`` the flat path
amounts to a setup arc of 404.7 ps without derate and 429.9 ps with it, and the view's arc is
410.2 ps. A probe session that derated the view's check arcs as well (``set_timing_derate -late
1.05 -cell_check`` and ``-early 0.95`` on the view's cell) left 5 optimistic ports at SS:
``rst_n`` (407.0 ps), ``presetn`` (39.7 ps), ``sym_last`` (9.0 ps), ``sym_valid`` (8.6 ps) and
``cw_ready`` (5.6 ps). The last three are not explained. The probe's SDC was not kept.

**Clock outputs at FF.** Every ``clk`` output is optimistic by the same 10.2 to 10.3 ps, and every
``pclk`` output agrees, so the offset lies in the ``clk`` tree that those paths share. At
``cw_data[10]`` the view's early clock-to-output arc is 318.7 ps, which the parent derates to
302.8 ps. The flat path is 308.0 ps without derate and 292.6 ps with it, 227.4 ps of which is
the tree to ``u_tx.out_data_q[10]``. The early arc thus holds less than the early derate of the
tree. This cause is read from the figures and was not confirmed in the timer.

**paddr hold at FF.** The ten optimistic ``paddr`` bits end at ``u_apb_regs.counter_wait_q``. They
are hold arcs of the view, which the parent does not derate, as at SS. With the probe's derate of
the check arcs, 7 of them stayed above 5 ps (up to 16.1 ps), which is not explained.

The pessimistic ports are the ``clk`` outputs at SS (down to -14.6 ps at ``cw_valid``) and the
``clk`` inputs at FF (down to -12.0 ps at ``sym_data[41]``). The parent's derate falls on view
arcs that already hold part of the block's derate.

Failing case
============

``make check-bad-parent-views`` removed the setup arc of ``sym_valid`` from a copy of the SS
view and ran the check on it, which failed as it must::

  drop arc: build/views/parent_bad/asd_top_ss.lib is build/asd_top/asd_top_ss.lib without the setup_rising arc of sym_valid (24 lines)
  FAIL  sym_valid (ss setup: a path on the flat side alone, view none, flat 1051.5)
  parent views: the view without one arc failed

Not run
=======

* The TT view, and the functional and shift modes. The parent times the flow mode from which the
  views were written, with ``scan_en`` free and ``test_mode`` cut.
* The views of the ``reset_stretch`` ECO (``VIEW_DIR=build/eco/asd_top``), which do not exist
  yet. That folder of the release build holds only 11_eco.def.
* At an input, the view side takes the worst path that ends at the view's pin, and the flat side
  the worst through the pin, which also takes paths through the block to an output (the
  test-mode bypass from ``presetn`` to ``pready``). At ``presetn`` the flat worst path ended at a
  register, so both sides timed the same kind of path here.
* The clock of each port is a table in scripts/parent_netlist.py that repeats
  constraints/asd_top.sdc, and is not read from it.
* A parent clock tree. The parent's clocks are ideal, so every slack counts the block's whole
  insertion delay, the same on both sides. The parent's own nets have no parasitics.
* ``make check-parent-views`` is not part of ``make checks``, because it fails on the release
  views. The views and flow/lib/abstract.tcl were not changed. ``make check-bad-parent-views``
  joins ``make check-bad-own``.
* The reason why the views hold only part of the derate was not found. The figures above show
  where it lies, not how the views are written.
