..
   ----------------------------------------------------------------------------
   lanes18_placement.rst -- all three levels placed at 18 lanes
   ----------------------------------------------------------------------------

==============================
All levels placed at 18 lanes
==============================

The RTL now sets ``LANES = 18`` in every module, and the top instantiates
the banks and the factorization partition with no parameter override, so
the parameter check of the top's synthesis has nothing to drop or refuse.
All three levels were synthesized and placed from that RTL with
``make place-asd_bank``, ``make place-asd_factor`` and
``make place-asd_top``. The bank's stamps were unchanged since its last
18-lane build, so only the factorization partition and the top ran again.
The top was placed on the partitions' placement views, before any of them
was routed.

Synthesis reported the following::

  asd_factor  [FLOW-040] 27631 cells, 4633 of them registers, area 5195.4;
              the clock of 1205 ps is met with 7 ps to spare
  asd_top     [FLOW-040] 32304 cells, 7132 of them registers, area 7497.4;
              the clock of 1205 ps is missed by 45 ps, at clk

The top's estimate misses on the path from ``rst_n`` through the test-mode
bypass to ``core_reset_stage_n``, as in top_synthesis_constraints.rst. It
was not seen after placement.

The table below gives each level at detailed placement, at SS with ideal
clocks, 5% OCV and 36 ps of uncertainty. Overflow is that of the global
route of the placed cells, in overflowed gcell edges.

==========  ===============  =========  =========  ==========  =========  ========
Level       Die (um)         WNS (ps)   TNS (ps)   Hold (ps)   Util       Overflow
==========  ===============  =========  =========  ==========  =========  ========
asd_bank    78.03 x 58.59    +186.4     0          -9.1        56.7%      0
asd_factor  69.98 x 147.42   +66.1      0          -8.6        54.0%      0
asd_top     319.68 x 159.84  +124.6     0          +16.1       37.9%      0
==========  ===============  =========  =========  ==========  =========  ========

The placed instance counts were 15,906, 31,065 and 48,195. The top's global
route used 17.5% of its resources, with its tightest gcell at (54.7, 42.2) um
on 120% of what detailed routing can fill and 4.6% of the die above 100%,
in the strip south of u_bank2. The factorization partition's tightest
gcell was at (17.1, 82.1) um, 108%, 0.9% of the die above 100%.

``signoff run signoff/LEVEL.toml --early build/LEVEL/5_dplace.def`` gave
SIGNOFF PARTIAL at every level, with lock, placement (taps), exceptions,
constrained and sdc passed. The top's run timed 31,400 endpoints, 316 of
them under its eight exceptions.

Hold is not repaired before the clock tree. The top's figures rest on the
partitions' placement views, and were made again on the routed views in
top_route_first.rst.
