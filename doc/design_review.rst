.. ----------------------------------------------------------------------------
.. design_review.rst -- findings against the plan and their coverage
.. ----------------------------------------------------------------------------

=======================
Bafoussam-ASD review
=======================

1 Findings
==========

The plan was reviewed twice before design work, by working concrete cases through it. Each finding
below held for the plan. The table gives the failing case, its severity, the fix that the
specification now carries (or the reason for none), and the test or run that covers it. A cover
marked *planned* names a test or run that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Prepare results of codeword k+1 were written at about cycle 2,712 of codeword k's
       interpolation, while k still needed its own for constraints 136 to 160, scoring and output.
     - serious
     - Each codeword keeps its prepare results in the spare words 136 to 255 of its own buffer.
     - Testbench run ``workload`` (seven back-to-back codewords checked against the model).
   * - O2
     - Two codewords back to back: the syndromes and LRP list of the first were overwritten from
       beat 136 of the second, before prepare had read them.
     - serious
     - After a frame closes, ``sym_ready`` stays low until prepare has taken its syndromes and
       LRP list.
     - Testbench run ``backtoback``.
   * - O3
     - The four banks are one netlist without an instance input, so all four would start from the
       same polynomial.
     - minor
     - The initialization op, addressed by each bank's ``xi_pivot``, loads g_j = z^j and its
       weighted degree.
     - Every decode; assertion in the spine that the banks differ after initialization.
   * - O4
     - The throughput figure counted pipeline fill and drain (four codewords read 4,228 cycles
       for a steady period of 3,400).
     - minor
     - ``cycles_per_codeword`` is measured between the last output beats of the first and the
       last codeword.
     - Testbench run ``workload``, goal ``bench_cycles_per_codeword`` at most 4,096.
   * - O5, B4
     - The constraint cost left out the discrepancy tail, and the spare turnaround cycles were
       stated two ways.
     - minor
     - A constraint costs T + G - 1 + D cycles, T = 6 and D = 3, two spare turnaround cycles.
     - Turnaround assertion (at most 8 cycles) in the spine; cycle count per codeword.
   * - O6
     - A candidate other than the re-encoded word is a rational root z = w/Lambda, which a
       polynomial root search never returns. Words with errors among the reliable positions
       were lost.
     - serious
     - Roth-Ruckenstein on the polynomial reversed in x to 30 terms, then Berlekamp-Massey,
       Chien search and Forney.
     - Testbench run ``asd_beats_hd`` (errors at reliable positions as well as at LRPs).
   * - O7
     - With a decodable word the weighted degrees split, G reaches about 20 rows and a
       z-component's degree 52 to 83, so a map sized for G of 12 overflows.
     - serious
     - Each z-degree has a fixed region of 8 rows. Interpolation time is the sum of the
       per-constraint costs.
     - Region assertion in the bank; largest G and interpolation cycles from the model.
   * - O8
     - The pivot's multiply by (x + x_i) carries into a row that other banks still hold from the
       previous codeword.
     - minor
     - The initialization op clears all 32 rows of every bank.
     - Testbench run ``workload`` (back-to-back codewords against the model).
   * - L1
     - With ``rst_n`` alone, a counter read waited for a core held in reset and the APB bus
       hung. After either reset alone the two domains disagreed on the configuration.
     - serious
     - A synchronized core-in-reset flag lets APB complete without the core. The core requests
       the whole configuration on leaving reset. APB reset alone resends the defaults.
     - Testbench runs ``rst_core`` and ``rst_apb``.
   * - L2
     - Clock-gated registers with synchronous resets saw no reset edge while their gate was
       closed.
     - serious
     - ``asd_clock_gate`` opens while its level's reset is asserted.
     - Four-state reset check (planned); testbench runs ``rst_core`` and ``rst_apb``.
   * - L3
     - Holding ``scan_en`` by case analysis in the flow left gated registers without a clock in
       the timer, so shift hold into them was never repaired.
     - serious
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. Only the sign-off modes
       hold them. ``scan_en`` gets a buffer tree.
     - Sign-off in shift mode at FF at every level; scan shift simulation (planned).
   * - L4
     - The frame was defined both by 136 beats and by ``sym_last``.
     - serious
     - A frame closes at ``sym_last`` or beat 136, whichever is first. A disagreement gives a
       failure record with the framing bit and a count. A missing ``sym_last`` drops beats to the
       next one.
     - Testbench run ``framing``.
   * - L5
     - Reset assertion through two synchronizer stages let the handshake outputs complete
       transfers that were then lost.
     - minor
     - The synchronized reset forces ``sym_ready``, ``cw_valid`` and ``pready`` low in the cycle
       the logic behind them enters reset. See also R3.
     - Testbench run ``reset_transfer``.
   * - B1
     - A single central mux brings about 800 exchange wires across the spine's centre, 95% of
       its tracks.
     - serious
     - Two-level selection: a 2:1 pre-mux for each mirrored column pair, final selection at the
       centre, about 370 wires across it.
     - Top global-route congestion at the first placed floorplan.
   * - B2
     - The 1.5% share of IR drop at the top fails with one source point per bump, and the west
       buffers draw 3.6 W/mm2 locally.
     - serious
     - Bumps are modelled as 16 um pads fed where the M9 straps cross them. The west region gets
       denser M8 and M9 straps.
     - Sign-off IR at every level; an early IR run at the top's first floorplan (planned).
   * - B3
     - Both buffers facing east put one macro's pins against the other's blank edge.
     - minor
     - The two buffers face each other across their interface logic.
     - Floorplan check script (macro orientation and pin sides).
   * - R1
     - The transform of the plan omitted the column multipliers of the shortened code. With one
       error at a reliable position the transformed values were not of the form w/Lambda, so the
       sent word was missed.
     - serious
     - The transform uses the LRP locator derivative: z_i = (y_i + psi_i) P'(X_i). Forney and
       the LRP values include the same factor.
     - Reference model checked against independently encoded words; testbench run
       ``asd_beats_hd``.
   * - R2
     - Sign-off's shift mode holds ``scan_en`` at 1, where the integrated clock gate passes no
       edge in the timer, so scan paths between gated registers are never checked for hold.
     - serious
     - Flat shift timing on the final parasitics at both corners with ``scan_en`` left free,
       failing on any register without a clock.
     - ``make flat-timing``, sessions ``shift_free.ss`` and ``shift_free.ff``: no register
       without a clock, paths from ``scan_en`` meet by 258.8 ps (setup) and 51.2 ps (hold) on
       the final top (runs/flat_timing_rebudget.rst).
   * - R3
     - An asynchronously asserted reset moves ``sym_ready``, ``cw_valid`` and ``pready`` at any
       point of a running neighbour's cycle.
     - serious
     - Both edges of each reset are synchronized in its own domain. The handshake outputs fall
       at a clock edge, with the logic behind them.
     - Testbench run ``reset_transfer``; port timing of the handshake outputs.
   * - R4
     - Six codewords give three interpolation intervals and two chain intervals, so the figure
       can pass a decoder whose sustained period is 4,206 cycles.
     - minor
     - The workload sends an odd number of codewords, at least seven, so both interval kinds
       count equally.
     - Testbench run ``workload``.
   * - R5
     - Under sustained traffic there is no moment between codewords at which new configuration
       could be taken.
     - minor
     - The core takes configuration at once and copies it into each codeword's context at the
       frame's first beat. Every later stage uses that copy.
     - Testbench run ``budget`` (configuration written while a codeword is in flight).
   * - C1
     - The clock structure balanced each partition's ``clk`` pin against the latency of its view,
       which is that of its latest register, while the port budgets count from the exchange
       registers' mean arrival. The bank's exchange registers were clocked 68 to 75 ps ahead of
       the spine registers at SS.
     - serious
     - Each ``clk`` pin is balanced against the partition's mean insertion at its exchange
       registers, and the means of both sides must lie within 25 ps (section 12).
     - ``make clock-report`` at SS and FF (runs/closure_clock_tree.rst).
   * - C2
     - The top's layout was timed against the partitions' real views, so it could spend a
       partition's own slack: ``poly_ready`` used 750 ps outside against a budget of 651 ps and
       still met flat timing.
     - serious
     - The top's layout stages hold every exchange and scan pin to its budget, and every port's
       margin in every placement must be positive.
     - ``make port-budget`` (runs/closure_port_budgets.rst).
   * - C3
     - The outlines were sized from the scan netlist, which placement repair grows by 5%, so the
       partitions were placed 2.6 and 2.7 points over their utilization targets, and the spine
       took whatever height the bank rows left.
     - minor
     - The outlines include the measured repair growth, the spine is set from its crossing
       count, and the bank's aspect from the 2:1 die (section 10).
     - ``make check-utilization`` within 1 point (runs/closure_outline.rst).

The rows C1 to C3 come from a third review, of the routed layouts at closure, which worked the
flat timing, clock arrivals and placed utilization of the whole design through the plan.

The reset stretch ECO of release 1.3 changes the reset scheme, so it had the same kind of review,
which worked one-edge pulses against both clocks, the crossings, test mode and the documents'
latencies through the changed scheme, in simulations of the reset logic with the crossing units.
Its findings are given in the following table. E3 and E5 hold for release 1.2 as well.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - STATUS[0] follows the stage before the units' last reset stage. After a one-edge pulse the
       units are in reset a cycle before the flag rises, and pulses sampled low, high, low on three
       edges hold the units in reset for four cycles while the flag goes 0, 1, 0, 1.
     - minor
     - None in the RTL, because it would cost a second cell, and the flag's one use, counter
       reads, must already handle resets shorter than a ``pclk`` period. doc/interface.rst 7.3
       gives the flag's timing.
     - Run ``reset_transfer`` with ``+pulse`` (a DECODED read right after each core pulse).
   * - E2
     - A counter read waiting across a one-edge core pulse completed with pslverr = 0 and prdata
       = 0 in 34 of 42 phases, where section 6.6 gave pslverr = 1.
     - minor
     - doc/interface.rst 7.3 gives the outcome of a reset too short for ``pclk``.
     - Run ``reset_transfer`` with ``+pulse``, which accepts either outcome.
   * - E3
     - A core reset whose first edge falls in the ``pclk`` cycle before the APB side captures a
       counter snapshot clears ``snapshot_data`` under a raised acknowledge, so the read can take
       mixed bits.
     - minor
     - None in release 1.3: removing the snapshot's reset changes the inputs of 128 flops, beyond
       the ECO. Listed open in the README.
     - None. A directed run that places the counters' reset there is planned.
   * - E4
     - A pulse that falls inside the first synchronizer flop's setup window and rises before the
       next edge can settle high and reset nothing, where the new text said every sampled low is
       a reset.
     - minor
     - doc/interface.rst 3.2 gives the width that is always seen, two edges.
     - None in simulation, which does not model metastability.
   * - E5
     - A CONFIG write waiting behind a transfer in flight when a one-edge core pulse comes: the
       core takes the older value again, so a first frame before the newer one lands uses it,
       where section 8 said the first frame uses the value CONFIG holds.
     - minor
     - doc/interface.rst section 8 gives the order.
     - None. The sequence with the first frame's context word is planned.
   * - E6
     - With ``test_mode`` high, the stretched stage takes the reset port straight from the
       bypass, so the units enter reset one edge after the fall and leave it two edges after the
       rise, where section 3.4 said the two stages remain.
     - minor
     - doc/interface.rst 3.4 gives the test-mode latencies.
     - None. The testbench has no test-mode run, and the scan shift holds both resets high.

The review found that two cycles of reset clear every core unit, including the pipelines whose
registers have no reset and load from registers that have one, and that a one-edge pulse on
``presetn`` resets every APB register.

The second review found the steady period with two buffers to be the larger of I and (I + B)/2,
where I is interpolation and B the rest of the chain. The specification uses that form.

2 Open points
=============

The factorization's worst case (three candidates, every multiplicity 3) must be bounded against
its 3,000-cycle budget. The specification gives the bound.
