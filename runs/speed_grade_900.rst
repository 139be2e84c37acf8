..
   ----------------------------------------------------------------------------
   speed_grade_900.rst -- closure of the 900 MHz speed grade
   ----------------------------------------------------------------------------

=============================
Speed grade 900 MHz, closure
=============================

1 First placement at 1,111.1 ps
===============================

The released flow ran unchanged at the grade's period, with the released constraints copied
and only the core period and the bounds of one period patched (grade/900/constraints.patch),
on release 1.3's RTL. Scan flops, clock gates, 5% OCV and 36 ps of setup uncertainty were in,
and the flow's libraries held RVT and LVT cells only, so the SLVT share was 0% at every level.
``make path-classes`` (scripts/path_classes.tcl) gave the worst setup path of each class at
detailed placement, on placement parasitics with ideal clocks. The run is the first grade
layout of commit 79cdb50.

The worst placed path of each class is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - Level
     - Class
     - Slack (ps)
     - Path
   * - bank
     - memory access
     - +649.4
     - ``u_ctrl.seq_component[0]`` to ``u_mem0`` read address
   * - bank
     - spine exchange
     - +116.0
     - ``xo_coef[46]`` register to its port
   * - bank
     - discrepancy
     - +136.6
     - ``u_ctrl.point_z[2]`` to ``u_discrepancy.component_weight[3][0]``
   * - bank
     - reset
     - +183.7
     - ``rst_n`` to ``u_ctrl.coef_own[9]``
   * - bank
     - scan
     - +375.8
     - ``own_row[108]`` to ``scan_out[0]``
   * - bank
     - any (lane update)
     - +115.6
     - ``u_ctrl.coef_own[9]`` to ``product[34]``
   * - factorization
     - memory access
     - +165.8
     - ``u_expand.state[2]`` to the stack memory's address
   * - factorization
     - root search
     - +59.8
     - ``u_expand.root_poly[10]`` to ``u_expand.chosen_root[3]``
   * - factorization
     - candidates
     - +66.3
     - ``u_candidate.state[4]`` to ``u_candidate.product[15][9]``
   * - factorization
     - partition ports
     - +136.7
     - ``poly_valid`` to ``poly_ready``
   * - factorization
     - reset
     - +76.2
     - ``rst_n`` to ``u_expand.chosen_root[6]``
   * - factorization
     - scan
     - +390.8
     - ``u_candidate.second[11][5]`` to ``scan_out[1]``
   * - top
     - memory access
     - +121.9
     - ``reset_top_n`` to the write data of ``u_buffer1``
   * - top
     - spine exchange
     - +124.7
     - ``u_interp_ctrl.pass_timer[2]`` to ``u_pivot.xi_coef[174]``
   * - top
     - factorization ports
     - +67.6
     - ``u_factor/cand_index[4]`` to ``u_score`` queue entry
   * - top
     - re-encoder
     - +399.3
     - ``u_locator.high_power[8]`` to ``u_locator.locator[0]``
   * - top
     - multiplicity assignment
     - +66.0
     - ``u_mult_assign.g_list[4].head_valid_q`` to ``visit_rank[4]``
   * - top
     - syndromes and LRP selection
     - +73.6
     - ``u_lrp_select.sorted_rel[0][2]`` to ``list_full[25]``
   * - top
     - APB
     - +691.4
     - ``presetn`` to ``u_apb_regs.prdata_q[10]``
   * - top
     - reset
     - +117.1
     - ``reset_top_n`` to ``u_readout.request_rank[4]``
   * - top
     - scan
     - +96.0
     - ``scan_in[0]`` to ``u_points.lane_weight[116]``
   * - top
     - symbol and codeword ports
     - +94.5
     - ``sym_valid`` to ``u_rx.beat_count[7]``

The placed cell area was 2,076.2 um2 in the bank, 4,502.0 um2 in the factorization partition
and 6,229.9 um2 in the top. Every class met the period at placement. The least margins were
the factorization partition's root search and candidate arithmetic and the top's multiplicity
assignment and factorization ports, at 60 to 68 ps, where release 1.3 had about 94 ps more
period.

2 Released outline and pins
===========================

The first grade layout sized each partition's outline from its own synthesis, as the released
flow does, and placed the pins with the pin placer. Synthesis at 1,111.1 ps gave 0.2% more cell
area, so the bank came out 0.16 um wider than release 1.2's and the factorization partition
0.16 um wider, and the pin placer, which follows the netlist, moved 379 of the bank's 433 signal
pins. The sign-off command's frozen check on the bank failed on both:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 61 s
           fail pins: 379 changes: clk (was M5 65.664 0.0 65.688 0.084, is M5 67.392 0.0 67.416 0.084), ...
           fail pin_order: 290 changes: ...

The grade's floorplan now takes the die from the released layout's DEF and places every signal
pin at its released shape (``KEEP_OUTLINE_DEF``, flow/lib/floorplan.tcl), and the frozen check
passed at every level from then on. The partitions hold their utilization targets in the
released outlines (bank 54.0%, factorization partition 51.9% in that run), so no partition needed
to drop outline or pins. Keeping the pins cost the factorization partition about 27 ps at its
final timing (+57.8 ps with its own pins, +31.0 ps with the released ones), because its pins no
longer follow the grade's netlist.

3 Port rebudget
===============

The first flat timing of the grade, on the layout with the released outline and pins, met every
path: worst setup +34.7 ps, worst hold +11.6 ps, least port margin +54.0 ps (``poly_ready``),
bank exchange registers within 8.5 ps of the spine registers at SS and FF. The ports were then
rebudgeted once, from that run, each group's share moved to where its slack inside the partition
(alone) and its margin outside are about even, in whole percent. The exchange keeps 130% of the
period outside the bank over both directions.

The worst figures of each group before and after are given in the following table, in ps, over
all placements (runs/port_budget_900_before.csv and runs/port_budget_900_after.csv hold every
port in every placement).

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 12 12 12 12 12

   * - Group
     - Share
     - Alone, before
     - Margin, before
     - Flat, before
     - Alone, after
     - Margin, after
     - Flat, after
   * - bank ``xo_``
     - 68 to 70%
     - +101.2
     - +62.9
     - +178.8
     - +56.3
     - +202.6
     - +283.0
   * - bank ``xi_``
     - 62 to 60%
     - +178.7
     - +199.6
     - +403.9
     - +177.8
     - +209.6
     - +419.8
   * - bank ``rst_n``
     - 50 to 40%
     - +99.8
     - +359.0
     - +458.8
     - +73.4
     - +266.5
     - +339.9
   * - bank ``scan_in``
     - 40 to 50%
     - +422.0
     - +77.6
     - +520.6
     - +291.3
     - +141.8
     - +433.1
   * - bank ``scan_out``
     - 40 to 50%
     - +381.8
     - +83.7
     - +472.1
     - +236.3
     - +166.1
     - +433.1
   * - factorization ``poly_``
     - 54 to 53%
     - +32.9
     - +54.0
     - +270.8
     - +52.6
     - +165.8
     - +400.6
   * - factorization ``cand_``
     - 46%
     - +83.9
     - +91.6
     - +251.1
     - +178.3
     - +136.1
     - +342.6
   * - factorization ``rst_n``
     - 50 to 40%
     - +51.4
     - +311.4
     - +362.8
     - +63.9
     - +275.3
     - +339.2
   * - factorization ``scan_in``
     - 40 to 50%
     - +380.3
     - +91.8
     - +472.1
     - +342.2
     - +207.4
     - +552.1
   * - factorization ``scan_out``
     - 40 to 50%
     - +286.0
     - +183.4
     - +469.4
     - +285.4
     - +312.4
     - +601.8

The least margin rose from +54.0 to +136.1 ps (``cand_valid``). The layouts of both partitions
and of the top changed with the budgets, so the figures after do not follow from the shares
alone: once the partitions' ports were constrained afresh, the top's exchange paths used 117 ps
less outside the bank, and the bank kept 45 ps less inside on ``xo_``. The figures after are
those of the final layout (section 5), on which the whole pass ran.

4 Levers
========

The levers were taken in order of cost, each only where a report asked for it. The following
table gives each lever with the report that asked for it and what it gained.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Lever
     - Report
     - Result
   * - The flow's own sizing, buffering and timing-driven placement at the new period, RVT and
       LVT cells
     - first grade layout (section 1)
     - every level met the period: final setup +91.9 ps in the bank, +57.8 ps in the
       factorization partition and +60.5 ps at the top, from the flow's final reports
   * - Released outline and pins (for the drop-in, not for timing)
     - frozen check of the first layout (section 2)
     - frozen check passes; the factorization partition's final setup fell to +31.0 ps
   * - One rebudget of the partition ports
     - first flat timing (section 3)
     - least port margin +54.0 to +136.1 ps; the flat slack of ``xo_`` +178.8 to +283.0 ps
   * - Clock tree: delay buffers at the partitions' ``clk`` pins of BUFx4 or stronger
     - clock report of the rebudgeted layout: ``u_bank0`` +27.4 ps and ``u_bank2`` +25.6 ps at SS
       against the spine registers, over the 25 ps limit
     - every bank placement within +11.1 ps at SS and 3.5 ps at FF
   * - SLVT cells
     - no path report asked for them
     - not used, 0% at every level
   * - Useful skew, region placement, RTL changes
     - no path report asked for them
     - not used; the RTL is release 1.3's

The clock report showed the cause of the clock lever. The top's tree balances each bank's ``clk``
pin so that the pin's arrival plus the bank's own mean insertion at its exchange registers meets
the spine registers' mean arrival. The bank's insertion is timed with a BUFx4 driving ``clk``. In
flat timing the bank's exchange registers came 16 ps later than that sum in the two placements
whose pins sat behind a BUFx2 balance buffer, and 5.5 ps later behind a BUFx4, because the weaker
buffer's slew slows the bank's own tree. The grade's top therefore takes BUFx4 and stronger
(``GRADE_BALANCE_BUFFERS`` in mk/grade.mk). The global route then met timing (+0.8 ps), so its
repair left the tree alone, where the rebudgeted layout's global route had missed by 11.8 ps and
its repair had moved the spine registers 13 ps earlier.

The SLVT swap, the cheapest lever on paper, was not needed: no path of any level missed after the
flow's repair with RVT and LVT cells, so no cell was swapped and the leakage stays that of RVT and
LVT cells (section 5). The review finding F2 of doc/design_review.rst, on hold after an SLVT swap,
therefore did not arise.

5 Final layout
==============

The whole pass ran ``make signoff-900 SIGNOFF_RECORD=--record`` on a clean checkout: the
released layouts and the grade's layouts of commit d8f01c9 were built into an empty folder under
/var/cache from 08:31 to 09:06 UTC on 23 December 2026, and the sign-off runs and own checks ran
on commit 8966623, which adds the power workload at the grade's period, on that build from 09:06
to 10:27 UTC (make redid no stage, since no stamped input had changed). Every configuration gave
SIGNOFF PASS and every own check passed, exit 0. Its record is runs/signoff.csv of commit
e39c1d5. The grade's layouts are the same, to the byte of DEF, netlist and SPEF, as those of the
last development run, on which ``make path-classes CLASS_STAGE=final`` ran.

The sign-off figures of each level, with the clock frequency that each level's setup slack alone
would allow (1 / (1,111.1 ps less the slack), a first-order figure that keeps every port budget
in ps), are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Level
     - Setup at SS
     - Hold at FF
     - Frequency
     - Worst path at SS
   * - bank
     - +71.8 ps
     - +12.3 ps
     - 962 MHz
     - ``xo_coef`` register to its port (spine exchange)
   * - factorization
     - +45.2 ps
     - +11.7 ps
     - 938 MHz
     - ``inverse_input`` to the inverse's power register (candidates)
   * - top
     - +32.9 ps
     - +10.3 ps
     - 927 MHz
     - ``u_reencode.result_p`` to ``u_reencode.u_inverse.power`` (re-encoder)
   * - flat, four placements
     - +27.1 ps
     - +10.3 ps
     - 922 MHz
     - the top's re-encoder path above; hold ``u_points`` to ``u_pivot`` scan input

The worst final path of each class is given in the following table, from
scripts/path_classes.tcl on each level's SPEF at SS with the flow's constraints, in which
``scan_en`` and ``test_mode`` are free. The table's bank figure for the exchange is below the
sign-off's +71.8 ps for that reason.

.. list-table::
   :header-rows: 1
   :widths: 14 28 12 46

   * - Level
     - Class
     - Slack (ps)
     - Path
   * - bank
     - spine exchange
     - +56.3
     - ``xo_coef[43]`` register to its port
   * - bank
     - discrepancy
     - +71.8
     - ``product[148]`` to ``u_discrepancy.weighted_q[143]``
   * - bank
     - reset
     - +73.4
     - ``rst_n`` to ``u_ctrl.coef_pivot[3]``
   * - bank
     - memory access
     - +606.1
     - ``u_ctrl.seq_component[0]`` to ``u_mem0`` read address
   * - factorization
     - candidates
     - +43.9
     - ``inverse_input[4]`` to ``u_inverse.power[1][6]``
   * - factorization
     - partition ports
     - +52.6
     - ``poly_valid`` to ``in_row[0]``
   * - factorization
     - root search
     - +59.5
     - ``u_expand.root_poly[33]`` to ``u_expand.inverse_power[9]``
   * - factorization
     - reset
     - +63.9
     - ``rst_n`` to ``u_candidate.window[0][2]``
   * - factorization
     - memory access
     - +93.7
     - ``u_expand.state[2]`` to the stack memory's address
   * - top
     - re-encoder
     - +27.1
     - ``u_reencode.result_p[0][0]`` to ``u_reencode.u_inverse.power[1][0]``
   * - top
     - symbol and codeword ports
     - +42.5
     - ``sym_valid`` to the enable of ``u_rx.u_beat_gate``
   * - top
     - multiplicity assignment
     - +64.1
     - ``u_mult_assign.g_list[4].head_valid_q`` to ``visit_rank[3]``
   * - top
     - reset
     - +106.5
     - ``reset_top_n`` to ``u_counters.high_q[2][8]``
   * - top
     - memory access
     - +108.9
     - ``u_reencode.take_count[4]`` to the write data of ``u_buffer1``
   * - top
     - spine exchange
     - +126.7
     - ``u_interp_ctrl.pass_timer[1]`` to ``u_pivot.xi_coef[83]``
   * - top
     - scan
     - +163.3
     - ``u_pivot.xi_coef[81]`` to ``scan_out[0]``
   * - top
     - APB
     - +260.1
     - ``scan_en`` to ``u_apb_regs.budget_q[2]`` (free in the flow's constraints)

The SLVT share is 0% at every level (``make check-slvt``). Leakage at TT is 0.518 mW in a bank,
0.393 mW in the factorization partition and 0.267 mW in the top's own cells, against 0.518,
0.394 and 0.264 mW in release 1.3, so the grade costs no leakage. Power at TT on the workload at
1,111.1 ps is 30.6 mW in a bank, 26.6 mW in the factorization partition and 171.9 mW for the
whole block in the top's run, against 158.5 mW in release 1.3 (+8.5%). Static IR is 0.483%,
0.269% and 0.954% (VDD), and the IR split sums to 1.427% on VDD and 1.076% on VSS
(``make check-ir-split``), against 1.316% and 0.993%.

6 Figures beside release 1.3
============================

The grade's figures beside release 1.3's are given in the following table. Release 1.3's come
from the clean pass of commit 4d81a23 (its partitions' whole runs, the run of
signoff/asd_top_eco.toml and ``make eco-checks``), the grade's from the whole pass of section 5.

=================================  ==================  ======================  ======================
Figure                             Limit               Release 1.3, 830 MHz    900 MHz grade
=================================  ==================  ======================  ======================
Bank setup / hold                  0 ps or more        +134.9 / +12.1 ps       +71.8 / +12.3 ps
Factorization setup / hold         0 ps or more        +76.7 / +10.7 ps        +45.2 / +11.7 ps
Top setup / hold                   0 ps or more        +86.1 / +13.1 ps        +32.9 / +10.3 ps
Flat timing, setup / hold          0 / +10 ps          +72.9 / +10.7 ps        +27.1 / +10.3 ps
Least partition port margin        0 ps or more        +133.0 ps               +136.1 ps
Bank against spine registers, SS   within 25 ps        +4.1 to +12.2 ps        +2.0 to +11.1 ps
Bank against spine registers, FF   within 25 ps        -17.5 to -15.5 ps       -3.5 to +2.4 ps
Utilization, bank / factorization  54% / 52%, 1 point  54.0% / 51.4%           54.4% / 51.8%
Widest plain channel               at most 12 um       10.0 um                 10.0 um
SLVT share                         at most 32%         0%                      0%
Static IR summed, VDD / VSS        at most 2%          1.316% / 0.993%         1.427% / 1.076%
Power at TT, workload              estimate            158.5 mW                171.9 mW
Cycles per codeword                at most 4,096       2,584                   2,584
Cells at synthesis, top            1.5 x 26,000        32,640                  32,232
Die area                           at most 53,500 um2  52,488 um2              52,488 um2
=================================  ==================  ======================  ======================

7 What failed or went unchecked
===============================

* The testbench with ``clk`` at 1,111.1 ps (``make grade-bench``, the four-state simulator)
  passes ``workload``, ``backtoback``, ``apb`` and ``asd_beats_hd`` and fails the eight other
  runs, each on record end cycles alone, moved 2 to 25 cycles early or late, with no data error
  and no assertion failure. The testbench holds each record to the cycle taken from a run at
  1,204.8 ps with ``pclk`` at 10 ns, and the records move with the ratio of the two clocks. The
  testbench is locked and was not changed, and signoff/pending lists the miss. The sign-off's
  bench, coverage, mutants and gate simulation ran at the design description's 1,204.8 ps, and
  its power check ran the workload at 1,111.1 ps.
* The whole sign-off runs of releases 1.2 and 1.3 (``make signoff``, ``make eco-signoff``) were
  not repeated on the grade's checkout. Their inputs (configurations, limits, constraints,
  RTL, testbench, design descriptions and ECO patches) are unchanged since commit 4d81a23, and the
  pass rebuilt the released layouts of both releases equal to the signed-off ones of that
  commit: DEF, netlist, SPEF, Liberty and LEF the same after their date lines, and GDS the same
  layout by KLayout's comparison.
* The own checks of the released layouts (``make checks``, ``make eco-checks``) were not repeated
  with the changed scripts, which now take the constraints folder and the period from make.
* No silicon exists. Every figure that includes an SRAM rests on its typical view.

8 Pictures
==========

doc/images/asd_bank_900.png, doc/images/asd_factor_900.png and doc/images/asd_top_900.png show
the grade's routed levels (``make grade-images``), beside the release's pictures.
