..
   ----------------------------------------------------------------------------
   eco_reset_stretch.rst -- release 1.3, the reset stretch ECO of the top
   ----------------------------------------------------------------------------

=====================
Reset stretch ECO
=====================

1 Cause
=======

``rst_n`` passes the two-flop synchronizer ``u_core_reset_sync`` and the test-mode bypass, then
the stage flop ``core_reset_stage_n``, and then the six end flops ``reset_top_n``,
``reset_factor_n`` and ``reset_bank_n[3:0]``, which drive the top's units and the ``rst_n`` pins of
the banks and the factorization partition. In release 1.2 every end flop takes the stage flop
alone, so a low level that one rising edge of ``clk`` samples reaches every unit as a reset of
exactly one cycle. The module proofs found what such a reset leaves behind (tests/cases/mutants.rst,
section 6.3): a DECIDE or PASS beat held in a bank's exchange input registers, which have no reset,
runs when the reset ends, and the expansion unit loads ``convert_active`` from ``convert_start`` in
its reset branch and keeps converting.

The case ``+test=reset_pulse`` (runs/reset_pulse_case.rst) shows it at the ports. On release 1.2,
after a one-edge pulse on a conversion start, the block takes all 272 beats of the next two
codewords and sends nothing until the testbench's watchdog stops the run:

.. code-block:: text

   BENCH ERROR 51471.602 ns: watchdog: no transfer for 30000 clk cycles (input beat 272 of 272, output beat 0, record 0)
   SUMMARY test=reset_pulse case=backtoback beats 0 records 0 errors 1 assertion failures 36
   BENCH FAIL

After a one-edge pulse on a DECIDE beat nothing shows at the ports. The stale beat runs in the banks
and both codewords still decode on their reference cycles, and only the testbench's check of the
units' reset length fails (``u_bank0 reset lasted 1 cycle, at least 2 are needed``).

2 Fix
=====

doc/interface.rst, section 3.2, now gives what a pulse of one edge does: it is a full reset of its
domain, never filtered out. A level sampled by k edges holds every core unit in reset for k + 1
cycles, so that every unit sees the two cycles that clear its pipeline registers. A filter was not
chosen, because the block cannot tell a sampled pulse from a reset that the parent asked for, and a
filter that passes two edges would still hand the units a reset of one cycle. In the APB domain
every register takes its reset value in the first cycle, so a one-edge pulse on ``presetn`` is
already a full reset there and the domain is not changed.

The cause lies in the top's reset pipeline, which makes the reset of every unit, so the fix is
made there, once, and not in the partitions. A stretch inside the partitions would change the
hardened bank, its one constraint set and its four placements, and the factorization partition,
and would leave the top's own units with a reset of one cycle. At the top one gate serves all six
end flops. eco/reset_stretch/rtl.patch makes the end flops take ``core_reset_n &
core_reset_stage_n``, which asserts one edge earlier and releases on the same edge as before.
``core_in_reset_q`` (STATUS[0]) still follows the stage flop alone, which saves a second cell
(doc/design_review.rst, E1).

3 Layout edit
=============

flow/asd_top/eco_reset_stretch.tcl runs on release 1.2's routed database,
build/asd_top/final.odb. The stage flop's QN feeds an inverter, whose output reaches the six end
flops through three buffers only. The script finds that inverter by tracing the buffer trees of
every inverter on QN, and refuses to edit unless exactly one ends at exactly the six end flops'
D pins. It then adds ``u_core_reset_stretch``, an AND2x2, whose inputs are the inverter's output
and the bypass mux's output (``core_reset_n``) and whose output takes the inverter's one load.

The gate is placed in a run of abutting fillers exactly its width, the nearest such run to the
inverter and the mux: three two-site fillers of row 91, at (59.994, 25.650) um in orientation MX,
0.1 um from the midpoint of the two cells. No other cell moves, and no filler is added. The three
nets whose pins changed lose their wires and are routed again with the detailed router's
incremental run, which ended with no marker. The final stage, the GDS merge and the views then run
unchanged on the variant's folder, build/eco/asd_top.

scripts/layer_diff.py compares release 1.2's GDS with the ECO's. The base layers change under the
added gate and the three fillers that it replaced (GCut, Active, LIG, LISD, V0, the cell's M1 and
SDT), and the wiring of the three nets changes on M1 to M7 and V1 to V6. The well, select and gate
layers do not change. Release 1.2 has no spare cells, so the fix could not be made in metal. A
metal-only version would have needed a spare gate with an AND function (an AND2, or a NAND2 and an
inverter) left with tied inputs in the base layers near the reset stage, and would then have
changed only M1 to M7 and V1 to V6.

The paths into the six end flops were timed on both final SPEFs of the build of section 4
(``make eco-reset-paths``). The
worst setup path at SS now starts at the synchronizer's second stage and passes the bypass mux and
the new gate, 576.9 ps against 621.9 ps from the stage flop in release 1.2, both into
``reset_factor_n``. The worst hold path at FF still starts at the stage flop, 76.2 ps against
66.1 ps, into ``reset_bank_n[2]``.

4 Sign-off
==========

One pass ran on a clean checkout of commit 4d81a23 into an empty build folder, from 03:16 UTC on
23 December 2026. ``make signoff`` rebuilt release 1.2 to GDS and gave SIGNOFF PASS at
``asd_bank``, ``asd_factor`` and ``asd_top``, each with its ``record`` check passing against
runs/signoff.csv, and every own check passed (exit 0 at 04:36). ``make eco-signoff
SIGNOFF_RECORD=--record`` then built the ECO on the same build and ran ``signoff run`` whole on
signoff/asd_top_eco.toml and the own checks on the ECO's layout. The run gave ``SIGNOFF PASS
asd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record`` with ``--record``, and
every own check passed (exit 0 at 05:19): flat timing of all four placements in func, shift and
shift with ``scan_en`` free with a 10 ps hold margin, port budgets, the bank exchange registers
against the spine, IR split, scan shift through the ECO's netlist, the four-state reset on the
patched RTL, the reset pulse case in the four-state simulator and the parent reading of the
ECO's views. The command's ``levels`` check found the partitions' runs of the same pass, and its
``goals`` check the ECO's four targets met. ``signoff run --release`` on the same configuration
followed on commit f86def7, which adds the record, from 05:21 to 05:57 UTC on the same build:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_codeword=2584 synth_cells=32640 die_area_um2=52488 ... power_mw=158.49
            period_ns=1.2048 setup_slack_ns=0.086077 hold_slack_ns=0.013135 timed_endpoints=31400
   SIGNOFF PASS asd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its mutants check caught 29 of 30 mutants and 17 of 20 in control logic, with the survivors 24,
90, 97 and 100 that tests/cases/mutants.rst proves for release 1.2, and its coverage check read
99.4% of lines and 97.2% of branches.

The ``frozen`` check compared the ECO's final DEF with release 1.2's. The whole run printed
``PASS  frozen       6 of 6 items passed, 274 s``, and the release run's report holds its items:

.. code-block:: text

   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass placement: 0 changes
   pass clock_tree: 0 changes
   figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The removed fillers are not counted as cells, and the gate adds no clock sink, so the [frozen]
table lists no exception. The equivalence checker proved the synthesis of the patched copy equal
to the ECO's netlist (``make eco-equiv``, EQUIVALENT), with the partitions' ``scan_in`` pins left
open on both sides, because the RTL ties them to the ports and chain stitching rewires them
behind scan inputs that ``scan_en = 0`` deselects, and with the checker's rule on control pins
off, as the two clocks need. The sign-off command's own ``equiv`` and ``rtl`` checks passed on the
same pair.

5 Before and after
==================

The figures of both releases are given in the following table. Release 1.2's come from its
signed-off run of commit 5426568 (runs/signoff_whole.rst), which the base pass of commit 4d81a23
repeated to the last digit; release 1.3's come from the ECO's whole run and own checks of the same
pass.

==========================================  ===============  ===============  ===========================
Figure                                      Release 1.2      Release 1.3      Target of the ECO
==========================================  ===============  ===============  ===========================
Top setup slack at SS                       +86.1 ps         +86.1 ps         at least +81.1 ps
Top hold slack at FF                        +13.1 ps         +13.1 ps         at least +8.1 ps
Bank and factorization setup / hold         unchanged        unchanged        layouts not changed
Die area of the top                         52,488 um2       52,488 um2       unchanged
Cells added                                 \-               1                at most 1
Cells moved or removed                      \-               0                0 (placement kept)
Nets routed again                           \-               3
Top cell area                               6,418.1 um2      6,418.2 um2
Top synthesis cells                         32,396           32,640
Flat timing, setup / hold                   +72.9 / +10.7    +72.9 / +10.7    every path met, hold 10 ps
Least partition port margin                 +133.0 ps        +133.0 ps        none negative
Bank against spine registers, SS            +4.1 to +12.2    +4.1 to +12.2    within 25 ps
Bank against spine registers, FF            -17.5 to -15.5   -17.5 to -15.5   within 25 ps
IR drop summed, VDD / VSS                   1.316 / 0.993 %  1.316 / 0.993 %  2%
Power at TT, workload (estimate)            158.5 mW         158.5 mW
Worst setup into the reset end flops        +621.9 ps        +576.9 ps
Worst hold into the reset end flops         +66.1 ps         +76.2 ps
==========================================  ===============  ===============  ===========================

The top's synthesis grows by 244 cells, because synthesis of the patched copy maps the whole top
again. That netlist is the equivalence reference only; the layout gained one cell.

6 Not run or not judged
=======================

* The ECO's paths were timed at SS and FF only, as for release 1.2.
* The module proofs were not repeated on the patched copy.
* The testbench cannot reach inside the design, so the units' reset length is checked only through
  the ports (runs/reset_pulse_case.rst). Test mode and a pulse inside the first synchronizer flop's
  setup window are not simulated.
* The development runs before the pass (the first whole run on the development build, which
  failed only where its bench reached inside the design, and a partial run of design, bench,
  gatesim, power and IR after the bench was reworked, which passed) are not counted here.
