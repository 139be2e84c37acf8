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
