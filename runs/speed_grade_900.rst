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
