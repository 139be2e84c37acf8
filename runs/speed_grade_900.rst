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
