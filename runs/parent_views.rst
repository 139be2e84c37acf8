..
   ----------------------------------------------------------------------------
   parent_views.rst -- top views of release 1.2 and the ECO read by a parent
   ----------------------------------------------------------------------------

===========================================
Top: views of release 1.2 read by a parent
===========================================

The top's hand-off views of release 1.2 (build of commit ec9d2b5, asd_top_ss.lib with sha256
fe4af65d...) were read by a small parent and set beside the same parent with the block flat.
The parent holds one ``asd_top`` as ``u_decoder`` and a DFFHQNx1_ASAP7_75t_R on each of its
261 port bits (167 inputs, 94 outputs), each on the parent clock that constraints/asd_top.sdc
gives the port. ``rst_n`` is launched on ``clk`` and ``presetn`` on ``pclk``, the domains that
synchronize them. The parent's clocks are ideal at 1,204.8 ps and 10 ns, with the block's
uncertainty (36 ps setup, 8 ps hold), its derate of 1.05 late and 0.95 early on every cell and net,
the view instance included, and the exception lines of doc/integration.rst, section 9.5
(tests/parent_views/asd_parent.sdc).

``make check-parent-views`` ran the four sessions at four threads in 29 s: the view at SS (setup)
and FF (hold) from asd_top.lef and asd_top_ss.lib or asd_top_ff.lib, and the flat design at the
same corners from the top's final.v, the partitions' final.v and each level's SPEF read with
``-path`` under ``u_decoder``, as scripts/flat_timing.tcl links them. The release files were read
from the hand-off copies of /var/cache/asd-pass/handoff, because the release build folder was being
rebuilt during the run (the copies of final.v and the SS view are byte for byte those of the
release, the SPEF bears the release's date line). An input's path is found with ``-to`` at the
view's pin and with ``-through`` at the flat design's hierarchical pin, and an output's with
``-through`` on both sides.

Port nets of the flat parent
============================

The first run of the check failed with 200 faults, and every ``clk`` port was off by a similar
amount: inputs optimistic by 11.1 ps at SS, outputs optimistic by 10.2 to 10.3 ps at FF. A report
of ``sym_data[0]`` showed the cause on the flat side. The ``clk`` pin reached the output of the
root buffer ``clkbuf_0_clk`` after 20.2 ps in the flat parent and after 31.4 ps in a session of
the block alone with the SDC of the views, because the top's SPEF, read under the instance, did
not reach the ``clk`` net, which the parent drives (10.3 fF and 894 ohm from the pin to the root
buffer). The views count that wire in
their arcs. scripts/parent_spef.py now writes each port net of the top's SPEF as the parent net on
that port, with the parent's flop pin or clock input in place of the port node and coupling
grounded, and the flat sessions read it after the levels' SPEF. The count of each result is given
in the following table, before and after that change, with the same views.

=========  =======  =====  ===============================  ===================================
Corner     Ports    Bits   Before: agrees, optimistic,      After: agrees, explained,
                           pessimistic, untimed             untimed
=========  =======  =====  ===============================  ===================================
SS setup   inputs   167    15, 130, 0, 22                   131, 14, 22
SS setup   outputs  94     35, 0, 59, 0                     94, 0, 0
FF hold    inputs   167    18, 10, 115, 24                  132, 11, 24
FF hold    outputs  94     35, 59, 0, 0                     94, 0, 0
=========  =======  =====  ===============================  ===================================

After the change the differences of the ports that agree run from -1.4 ps (``scan_in[0]``,
``cw_valid``) to +4.5 ps (``penable``) at SS and from -0.1 ps to +3.3 ps (``psel``) at FF. No port
is pessimistic by more than 5 ps.

Rules of the comparison
=======================

The difference is the view's slack less the flat slack. A port whose view is optimistic by more
than 5 ps passes only where a cause that scripts/parent_views.py finds on its flat path covers the
excess to within 1 ps. The causes are the following.

* Inputs switching together. The timer counts the inputs of a gate that switch on one clock edge as
  switching together, and the parent's launch flops of one bus do so. Each port of a view is
  characterized alone, so the view cannot hold it. The flat sessions time every port a second time
  with the inputs of each gate apart (tools/inputs_apart.tcl), and the share is the flat slack so
  timed less the flat slack.
* Clock latency ignored by the bound. The reset bounds of section 9.5 ignore clock latency, and the
  view's setup arc at ``rst_n`` and ``presetn`` has the early clock arrival at the register taken
  off. The share is that arrival at the register that ends the flat path, read from the flat
  design. It applies only to the
  ports that the parent SDC names in a ``-ignore_clock_latency -through`` line.

The verdict of each case is given in the following table.

==========================================  ===========  ==========================================
Case                                        Result       Verdict
==========================================  ===========  ==========================================
Difference from -5 ps to 5 ps               agrees       passes
Difference below -5 ps                      pessimistic  passes, listed
Above 5 ps, within the causes' share + 1    explained    passes, listed with each share
Above 5 ps, beyond it or with no cause      optimistic   fails
No path on either side                      untimed      passes, listed
A path on one side only                     view only,   fails
                                            flat only
Port missing from a table, or unparsed      missing,     fails
                                            unparsed
Reset port without a clock arrival          optimistic   fails
SDC without a line of section 9.5           \-           fails
==========================================  ===========  ==========================================

A probe on a copy of the tables, with the second flat slack of ``paddr[5]`` changed to ``94x3.8``
and the clock arrival of ``rst_n`` deleted, gave ``FAIL  paddr[5] (flat.ss: apart_slack_ps
'94x3.8' unparsed)`` and ``FAIL  rst_n (ss setup: ... no clock arrival at the register of its
bound)``. The probe is not a make target.

Results of release 1.2
======================

The check passed with 0 faults::

  parent views ss setup: 261 port bits, 225 agrees, 14 explained, 22 untimed
  parent views ss setup: difference from -1.4 ps (cw_valid) to 420.4 ps (rst_n), tolerance 5 ps
  parent views ff hold: 261 port bits, 226 agrees, 11 explained, 24 untimed
  parent views ff hold: difference from -0.1 ps (cw_data[1]) to 20.1 ps (paddr[10]), tolerance 5 ps
  PASS  parent views: 0 faults, table build/views/parent/parent_views.csv

The untimed ports have no path on either side: ``pwdata[31:13]``, ``pwdata[11:10]`` and
``test_mode`` at both corners, whose inputs have no load inside the block or are cut by section
9.5, and ``rst_n`` and ``presetn`` at FF, whose hold is cut.

The 25 ports over 5 ps are given in the following table, with the shares found on their flat
paths.

======  ===============  ==============  =================  ==================  ==========
Corner  Ports            Optimistic by   Inputs switching   Clock latency       Bound
                                         together           ignored
======  ===============  ==============  =================  ==================  ==========
SS      rst_n            420.4 ps        7.3 ps             413.3 ps            421.6 ps
SS      presetn          58.5 ps         0.4 ps             58.7 ps             60.1 ps
SS      paddr[11:0]      7.8 to 20.7 ps  17.0 to 30.0 ps    \-                  18.0 to 31.0 ps
FF      paddr, 10 bits   6.8 to 20.1 ps  7.0 to 20.2 ps     \-                  8.0 to 21.2 ps
FF      penable          5.7 ps          5.6 ps             \-                  6.6 ps
======  ===============  ==============  =================  ==================  ==========

**Reset bounds.** At ``rst_n`` the flat path runs 125.5 ps inside the block to
``core_reset_stage_n``, whose early clock arrival is 413.3 ps at SS. The bound of section 9.5
ignores that arrival, and the view's arc has it taken off, so the view reads 420.4 ps looser than
the block. ``presetn`` shows the same with the short ``pclk`` tree (58.7 ps to
``u_apb_regs.prdata_q[24]``).

**APB inputs.** The ``paddr`` bits meet at OR4 gates of the address decoder (``_37039_``,
``_37052_``), where the parent's launch flops switch on one ``pclk`` edge. The timer added 6.5 ps
at the B pin of ``_37039_`` and 8.2 ps at the C pin of ``_37052_`` for inputs switching together
at SS. At ``paddr[5]`` the flat setup slack is 9,466.1 ps, 9,493.8 ps with the inputs apart, and
the view gives 9,484.5 ps. At FF the same gates take the hold paths to
``u_apb_regs.counter_wait_q``, where the view is optimistic by up to 20.1 ps and the inputs apart
account for 20.2 ps.

Derate in the views
===================

flow/lib/abstract.tcl reads constraints/asd_top.sdc before ``write_timing_model``, so the views are
written with the block's derate of 1.05 late and 0.95 early on every cell and net. A copy of the
script, run on the release's final.odb and SPEF at SS, wrote a view byte for byte equal to the
release's asd_top_ss.lib, and a second copy that unset the derates just before writing gave a view
that differs only in its ``setup_rising``, ``hold_rising``, ``min_pulse_width`` and
``minimum_period`` groups. The delay arcs are the same in both, and the parent's derate scales
them. The setup arc of ``paddr[5]`` at the first table point was 379.71 ps with the derate and
357.49 ps without. Timed in the parent against the same flat tables, the view without the derate
failed on 145 inputs at SS, where the excess grew by 6.9 to 40.6 ps (median 29.8 ps) over the
release view's, for example::

  FAIL  sym_data[0] (ss setup: view 1358.5 ps, flat 1328.7 ps, view optimistic by 29.8 ps, no cause found on the flat path)
  FAIL  cw_ready (ss setup: view 1026.8 ps, flat 987.6 ps, view optimistic by 39.2 ps, no cause found on the flat path)

The views thus carry the derate, abstract.tcl needs no change, and the check keeps no derate
cause. The scripts of this probe were kept in the build folder, not in the project.

Failing cases
=============

``make check-bad-parent-views`` runs the check on two copies of the SS view, which both failed as
they must::

  drop arc: build/views/parent_bad/asd_top_ss.lib is build/asd_top/asd_top_ss.lib without the setup_rising arc of sym_valid (24 lines)
  FAIL  sym_valid (ss setup: a path on the flat side alone, view none, flat 1060.8)
  drop arc: build/views/parent_low/asd_top_ss.lib is build/asd_top/asd_top_ss.lib with the setup_rising arc of paddr[5] lowered by 40 ps (2 tables)
  FAIL  paddr[5] (ss setup: view 9524.5 ps, flat 9466.1 ps, view optimistic by 58.4 ps, beyond 28.7 ps = inputs switching together 27.7 ps + 1 ps)
  parent views: the view without one arc and the view with one arc lowered failed

Views of the ECO
================

The views of the ``reset_stretch`` ECO were read once the ECO build had written them (asd_top.lef
and the SS and FF views at 02:33 UTC, after its final.odb at 02:29), from copies of its folder with
its own final.v and SPEF, and with the release's partitions::

  make check-parent-views VIEW_DIR=build/eco/asd_top PARENT_DIR=build/views/parent_eco

The netlist and SPEF of the top follow ``VIEW_DIR`` (``VIEW_NETLIST`` and ``VIEW_SPEF``), and the
partitions' come from ``VIEW_BANK_DIR`` and ``VIEW_FACTOR_DIR``. The check passed with 0 faults and
the same 14 ports at SS and 11 at FF over 5 ps, each within its bound::

  parent views ss setup: 261 port bits, 225 agrees, 14 explained, 22 untimed
  parent views ss setup: difference from -1.4 ps (cw_valid) to 420.9 ps (rst_n), tolerance 5 ps
  parent views ff hold: 261 port bits, 226 agrees, 11 explained, 24 untimed
  parent views ff hold: difference from -0.1 ps (cw_data[1]) to 20.1 ps (paddr[10]), tolerance 5 ps
  PASS  parent views: 0 faults, table build/views/parent_eco/parent_views.csv

Five port slacks differ from the release's. The changes are given in the following table.

=========  ======  ==================  ==================  ===================
Port       Corner  View slack          Flat slack          Difference
=========  ======  ==================  ==================  ===================
rst_n      SS      1,398.5 to 1,014.7  978.1 to 593.8      420.4 to 420.9 ps
cw_last    SS      393.7 to 393.3      394.7 to 394.3      -1.0 to -1.0 ps
cw_last    FF      327.8 to 327.9      327.8 to 328.0      0.0 to -0.1 ps
cw_ready   FF      -171.9 to -172.1    -172.3 to -172.4    0.4 to 0.3 ps
cw_valid   FF      362.6 to 362.7      362.6 to 362.8      0.0 to -0.1 ps
=========  ======  ==================  ==================  ===================

The ECO's worst ``rst_n`` path ends at ``reset_factor_n`` after 493.4 ps inside the block, against
125.5 ps to ``core_reset_stage_n`` in the release. Its early clock arrival is 413.9 ps and the
inputs apart add 7.3 ps, which gives a bound of 422.2 ps for the 420.9 ps excess. The paddr,
penable and presetn figures are those of the release. ``make check-bad-parent-views
VIEW_DIR=build/eco/asd_top`` failed on both copies of the ECO's SS view, with the same two lines
as the release's.

Not run and open points
=======================

* The TT view, and the functional and shift modes. The parent times the flow mode from which the
  views were written, with ``scan_en`` free and ``test_mode`` cut.
* At an input, the view side takes the worst path that ends at the view's pin, and the flat side
  the worst through the pin, which also takes paths through the block to an output. At ``presetn``
  the flat worst path ended at a register, so both sides timed the same kind of path.
* The clock of each port is a table in scripts/parent_netlist.py that repeats
  constraints/asd_top.sdc, and is not read from it.
* The parent's clocks are ideal and its own nets have no wire beyond the block's port nets, so
  every slack counts the block's whole insertion delay, the same on both sides.
* The clock arrival at a register is read from the JSON report of a path that the register starts,
  since path objects give none. The clock-gating end of ``sym_valid`` has no such path and no
  arrival, which only matters if that port is over 5 ps.
* The share of inputs switching together is taken from the flat design with the same parent. A
  parent whose launch registers differ in drive or clock arrival will see another share.
* The derate probe wrote and read only the SS view. The FF view was not written without its
  derate.
* Both causes are measured with the same timer whose results they excuse, and each bound adds
  1 ps to its share. A fault in the view that happens to fall within a port's share would pass.
  The lowered ``paddr[5]`` arc shows that an excess of 29.7 ps beyond the share fails.
* ``make check-parent-views`` is not part of ``make checks``. flow/lib/abstract.tcl and the views
  were not changed.
