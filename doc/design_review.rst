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

The reset stretch, first an ECO of release 1.3 and now part of the RTL, changed the reset scheme,
so it had the same kind of review,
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
     - ``snapshot_ack`` and ``snapshot_data`` are outside the core reset, the core captures only
       out of reset, and the snapshot clock gate opens only on a capture, so the word stays as
       captured until the request falls. doc/interface.rst 6.6 and 7.2 give the outcomes.
     - Run ``rst_core`` with ``+reset_sweep``: a FAILED read with ``rst_n`` falling at 100 offsets,
       each ending with pslverr 1 and prdata 0 or with the count held (runs/top_faults.rst).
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

3 Speed grade of 900 MHz
========================

The plan for the 900 MHz grade (the specification, section 14) was reviewed with the requirements,
the whole specification and the grade's limits as its only inputs. Memory and flop timing, cell
areas and leakage were taken from the kit's Liberty views. Each finding below holds for the plan
as written, and each cover gives the run of the grade's whole pass that settles it (the run record
"Speed grade 900 MHz, closure").

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Section 9 gives the top's own cells at 18 lanes as about 32,000, while section 14.2 and the
       top's limits hold them to 26,000 in both grades. With that figure the top is 6,000 cells
       (23%) over its locked ceiling before the grade adds any sizing, buffer or hold cells.
     - high
     - Section 9 gives the placed count of the top's own cells in release 1.3 beside the
       ceiling. If it is above 26,000, the miss stands as pending with its figure, because no
       target is relaxed, and every lever reports the cells that it adds at the top.
     - Whole pass of the grade (run record "Speed grade 900 MHz, closure", section 5): the limits'
       cell figure is the planned count, which the sign-off's size check allows 1.5 times (39,000 at
       the top). The top synthesizes to 32,232 cells (release 1.3: 32,640), and the size check
       passed in the run of signoff/asd_top_900.toml. No lever added cells beyond the flow's repair.
   * - F2
     - Section 14.6 keeps release 1.3's hold figures because hold does not depend on the period,
       but levers 1 and 2 change hold. At FF the falling clock to QN delay of SDFHx1 is 43.4 ps in
       RVT and 29.0 ps in SLVT, and its falling D hold rises from 1.3 ps to 6.9 ps. A path at the
       flat worst hold (+10.7 ps) whose two flops are swapped from RVT to SLVT falls to -9.3 ps.
       At a memory input the 50 ps hold and the 8 ps uncertainty need 58 ps after the edge, so a
       path from an SLVT flop needs 29.0 ps of delay, against 14.6 ps from an RVT flop. A memory
       input path at the bank's worst hold (+12.1 ps) falls to -2.3 ps when only its launching
       flop is swapped. Useful skew moves hold by the skew that it adds.
     - medium
     - Section 14.6 gives hold as an estimate after the levers. Hold at FF is timed again after each
       lever in func and in shift, and the hold cells that follow are counted in the area of F4.
     - No SLVT cell was used, so the case did not arise. Hold at FF in the grade's whole pass: bank
       +12.3 ps, factorization +11.7 ps, top +10.3 ps in the sign-off runs, and +10.3 ps in flat
       timing of the four placements in func, shift and ``shift_free``.
   * - F3
     - With interpolation at its bound for 18 lanes (3,800 cycles, section 4.3) and the other
       stages at their budgets (B = 4,312), the steady period is (3,800 + 4,312)/2 = 4,056 cycles,
       40 cycles within the bound. Lever 3 allows an added pipeline stage, and the architecture a
       turnaround of up to 8 cycles. One more turnaround cycle adds 160 cycles to I and gives
       (3,960 + 4,312)/2 = 4,136 cycles, over the bound of 4,096. The chain B can take at most 80
       more cycles.
     - medium
     - Section 14.7 keeps the turnaround at 6 cycles in the grade and holds the chain of the
       other stages (B) to at most 4,392 cycles. Section 4.3 can then state that the bound
       holds at T = 6 while every other stage keeps its budget.
     - No RTL change was made. The sign-off bench's workload gives 2,584 cycles per codeword in the
       grade's runs.
   * - F4
     - The released outlines leave the die 0.08 um of height (2 x 60.21 + 33.5 + 8 = 161.92 of
       162.00 um) and 2.29 um of width (65.4 + 2 x 79.11 + 20 + 70.09 + 8 = 321.71 of 324.00 um).
       A bank placed at its 54% target can grow its cell area by 1.85% within the 1-point band.
       Past that, the fallback of section 14.1 can widen each bank by at most 1.15 um (66.3 um2,
       1.5% of its 4,466 um2 core) and cannot make it taller. Any new bank or factorization outline
       also moves the partitions in the top, whose routed layout section 14.1 holds to release
       1.3's. The plan budgets none of the area that sizing, buffers and hold cells add.
     - medium
     - Section 14 gives each partition's placed utilization in release 1.3 and the cell area that
       its band leaves, and the levers are budgeted against it. The fallback is stated as at most
       2.29 um of added width over one row of partitions and no added height, with a new top
       layout within the kept outline and pins.
     - ``make check-utilization`` in the grade's whole pass: bank 54.4%, factorization partition
       51.8% in the released outlines, which no partition dropped; widest plain channel 10.0 um.
   * - F5
     - The SRAM figures of section 14.2 and the cells' dynamic power grow by 900/830 = 1.084,
       while the grid is held to the released layout and section 14.7 has no lever for it. A level
       whose drop at 830 MHz was above 0.461% (partition) or 1.383% (top) then exceeds its share,
       except for the part of the drop that cell leakage causes. The plan gives neither release
       1.3's drops nor an estimate for the grade, and section 11 still gives the west buffers
       10 mW, which is 10.86 mW (3.9 W/mm2) in the grade.
     - medium
     - Section 14.6 gives release 1.3's static IR drop of each level and 1.084 times it as the
       grade's estimate. The power grid joins the levers of section 14.7, as denser straps within
       the kept outline and pins.
     - ``make check-ir-split`` in the grade's whole pass: bank 0.483%, factorization 0.269%, top
       0.954%; summed 1.427% (VDD) and 1.076% (VSS), each level within its share. The grid was not
       changed.
   * - F6
     - The top's 1.5% share is the drop to the partitions' pins, which carry the partitions'
       currents, but the top's limits give a power only for the two 256x128 buffers (5.43 mW
       each). The 19 SRAMs in the partitions draw 16 x 1.63 + 2 x 2.72 + 3.26 = 34.8 mW at
       900 MHz, 3.2 times the top's buffers, and neither the plan nor the limits say how the top's
       analysis draws that current or the partitions' cell power.
     - medium
     - The top's analysis takes each partition's power at 900 MHz (its cells at TT from its own
       power run and its SRAMs at the figures of section 14.2) at that partition's pins, and
       section 14.3 states it.
     - The top's IR run counts each partition copy with the power of its own grade run (30.6 mW a
       bank, 26.6 mW the factorization partition), as its notes state; ``ir`` passed in the run of
       signoff/asd_top_900.toml at 0.954%.
   * - F7
     - Section 14.7 takes the one rebudget last, after the SLVT swap, sizing and RTL changes, but
       from the first flat run at 900 MHz, which is a run of the released layout before any lever.
       If the levers come first, each level closes against the release's split (the bank 355.6 ps
       inside on ``xo_`` and 422.2 ps on ``xi_``), and the rebudget then moves those budgets by up
       to the margins of section 14.4 (69.2 ps out, 230.8 ps in). A move to the even split takes
       33.3 ps from the top on the way out after the top was sized for 755.5 ps.
     - medium
     - The first flat run of release 1.3's layout at 1.1111 ns and the rebudget from it come before
       levers 1 to 3, which then close against the new budgets.
     - The rebudget came from the grade's first flat timing, before the clock lever and with no SLVT
       or RTL lever used (run record "Speed grade 900 MHz, closure", sections 3 and 4);
       runs/port_budget_900_before.csv and runs/port_budget_900_after.csv give every port in every
       placement.
   * - F8
     - Sections 14.2 and 14.4 reserve 65% each way (722.2 ps), but the release's split gives
       ``xi_`` 688.9 ps outside, 33.3 ps less, and ``xo_`` 755.5 ps, which leaves the bank
       355.6 ps inside instead of 388.9 ps. A check against the reservation and one against the
       split disagree by 33.3 ps at every exchange port.
     - low
     - The reservation is stated as 130% of the period over both directions (1,444.4 ps), with
       each direction's share given by the split.
     - The exchange keeps 130% over both directions, split 70% out and 60% in after the rebudget.
       ``make port-budget`` in the grade's whole pass: least margin +136.1 ps, exchange ports +202.6
       ps out and +209.6 ps in at their worst.

Several concerns held when worked through. A memory read with the derated view takes 239.8 ps and
reaches its wrapper register within 311.9 ps of the 1,111.1 ps period, setup and uncertainty
included, and an address path leaves about 925 ps for its logic. The SRAM figures of section 14.2
are those of section 11 times 900/830, rounded up. The SLVT swap keeps every footprint (SDFHx1 is
0.3645 um2 in RVT, LVT and SLVT). SLVT at 32% of a bank's placed cells (about 14,000) adds about
0.04 mW of leakage at TT, under 1% of its register files' 6.52 mW. Every port budget of section
14.4 keeps a positive margin over release 1.3's use, the smallest being 69.2 ps on ``xo_``.
