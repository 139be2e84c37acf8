.. ----------------------------------------------------------------------------
.. release_notes.rst -- releases 1.5 to 1.2 of the decoder block
.. ----------------------------------------------------------------------------

===============================
Bafoussam-ASD release 1.5
===============================

1 Release
=========

Release 1.5 holds both speed grades of the decoder, built from the RTL in rtl/: the 830 MHz grade
(``make signoff``, signoff/asd_bank.toml, asd_factor.toml and asd_top.toml, with the locked
limits) and the 900 MHz grade (``make signoff-900``, the _900 configurations, with the locked
limits changed in the func period of ``clk`` and the SRAM powers alone). It mends three faults of
the top's own logic. The partitions' RTL, constraints and layout scripts are unchanged, so their
layouts are those of release 1.2 at 830 MHz and release 1.4 at 900 MHz, rebuilt from the same
inputs. The top is laid out again at each grade, once, in the released footprint: the floorplan
reads die, rows and every pin from flow/asd_top/footprint.def, and the [frozen] table of each top
configuration holds ports, pins, pin order and outline to it, so that either grade drops into the
parent's placements unchanged. Release 1.5 is the commit that adds these notes, and it replaces
releases 1.3 and 1.4. Sections 8, 9 and 10 keep the notes of releases 1.4, 1.3 and 1.2 as
they were released, and the commands that they name run at the commits that they give.

2 Changes
=========

The three mends are in the RTL itself, and each has a testbench sequence that fails on the RTL
before it (runs/top_faults.rst).

* Reset stretch (rtl/asd_top.sv). The core reset's end flops take the stage and its input
  together, so a low level on ``rst_n`` that one rising edge of ``clk`` samples holds every core
  unit in reset for two cycles. Release 1.3 had the same gate as an ECO on release 1.2's routed
  top, with the RTL change as a patch applied to a copy. The testbench's reset pulse sequence
  (``reset_transfer`` with ``+pulse``) is now one of the design description's runs, and the reset
  path proof shows that every port pulse reaches the units as two low cycles or more.
* STATUS[1] after a CONFIG write (rtl/asd_config_cdc.sv). The pending flag now includes the cycle
  after the write's access phase, in which a STATUS read set up back to back read 0, so a frame
  started on that read was decoded under the old value. The sequence ``budget`` with
  ``+status_poll`` writes CONFIG before each of 13 frames, reads STATUS back to back until bit 1
  clears and starts the frame at once.
* Counter snapshot across a core reset (rtl/asd_counters.sv, review row E3). ``snapshot_ack`` and
  ``snapshot_data`` are outside the core reset, a capture happens only while the core is out of
  reset, and the snapshot clock gate opens only on a capture. A counter read that a core reset
  meets now ends with pslverr 1 and prdata 0, or with pslverr 0 and the count captured before the
  reset, where it could end with pslverr 0 and a cleared word. The sequence ``rst_core`` with
  ``+reset_sweep`` drops ``rst_n`` at 100 phases of a FAILED read.

The flow changed in three places. The top's floorplan reads the footprint at either grade, where
the pin placer would follow the new netlist. The top's ECO round balances each partition's
``clk`` pin again on the extracted wires when it is more than 12 ps off its exchange registers,
which brought the 900 MHz grade's u_bank3 from +27.7 ps to +1.8 ps against its spine registers at
SS, within the clock report's 25 ps (runs/top_release_15.rst). The scan shift simulation runs on
the routed netlists (final.v) of every level, which sign-off judges and the hand-off delivers,
where it ran on the stitched netlists before the tree, hold repair and the ECO round. The ECO of
release 1.3 left the build: its patches no longer apply to rtl/, and they run at commit 2ddf3a3.

doc/interface.rst now gives the behaviour of the mended design and closes several gaps: when a
frame uses a written CONFIG value, how long a transfer is in flight, a held symbol beat, the drop
after a long frame, the counter read's wait states at either grade, when STATUS[0] sets and which
edge a read samples, and a CONFIG write that ``presetn`` meets.

3 Runs of the release
=====================

The release rests on the following runs, in this order, all on one build folder under /var/cache
that started empty, on 24 December 2026.

1. ``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit 7a8a374, from 00:02 to
   00:50 UTC: every level built to GDS, SIGNOFF PASS on signoff/asd_bank.toml (27 passed),
   signoff/asd_factor.toml (27) and signoff/asd_top.toml (30), and every own check passed (SLVT,
   utilization, channels, scan shift, four-state reset, flat timing, port budgets, clock report,
   IR split, parent views). Exit 0.
2. ``make signoff-900 SIGNOFF_RECORD=--record`` on the same checkout and build, from 00:50 to
   01:29 UTC: the grade's layouts, SIGNOFF PASS on signoff/asd_bank_900.toml (28 passed),
   signoff/asd_factor_900.toml (28) and signoff/asd_top_900.toml (30), and every own check on the
   grade's layouts passed. Exit 0. The record of both steps was committed as runs/signoff.csv in
   commit 68370d8. The partitions' rows came out unchanged.
3. ``signoff run --release -j 8`` on each of the six configurations, on a checkout of commit
   68370d8 on the same build: SIGNOFF PASS on all six (28, 28 and 31
   passed at 830 MHz, 29, 29 and 31 at 900 MHz, the ``record`` check among them), from 01:31 to
   02:40 UTC.
4. ``make handoff`` and ``make check-bad-handoff`` on the same build and checkout: 197 files, and
   every failing case failed.

The development build of commit a055d95 first laid out both tops and ran every sign-off
configuration whole, which passed all but the record check, whose figures the new tops changed,
and its own checks found the clock report miss of section 2 at 900 MHz. ``make grade-bench`` ran
there on the RTL and testbench of the pass. A CI run (``.ci/run``, with only PATH and an empty
HOME) on a clean clone of commit 7a8a374 passed in 25 minutes.

4 Figures against releases 1.3 and 1.4
======================================

The figures of release 1.5 beside those of releases 1.3 and 1.4 are given in the following table.
Release 1.3's come from the clean pass of commit 4d81a23, release 1.4's from its pass of commits
d8f01c9 and 8966623, and release 1.5's from steps 1 and 2 of section 3.

==================================  ==================  ===================  ===================
Figure                              Limit               830 MHz, 1.3 / 1.5   900 MHz, 1.4 / 1.5
==================================  ==================  ===================  ===================
Top setup / hold, ps                0 or more           +86.1 / +104.9       +32.9 / +98.1
                                                        +13.1 / +13.0        +10.3 / +13.7
Bank setup / hold, ps               0 or more           +134.9 / +12.1       +71.8 / +12.3
Factorization setup / hold, ps      0 or more           +76.7 / +10.7        +45.2 / +11.7
Flat setup, ps                      0 or more           +72.9 / +72.9        +27.1 / +43.9
Flat hold, ps                       +10 or more         +10.7 / +10.7        +10.3 / +12.3
Least partition port margin, ps     0 or more           +133.0 / +105.3      +136.1 / +134.4
Bank against spine at SS, ps        within 25           +12.2 / +14.4        +11.1 / +18.7
Static IR summed, VDD               at most 2%          1.316% / 1.318%      1.427% / 1.428%
Power at TT, workload               estimate            158.5 / 158.6 mW     171.9 / 172.0 mW
Cells at synthesis, top             13,000 estimated    32,640 / 32,140      32,232 / 32,369
Cycles per codeword                 at most 4,096       2,584 / 2,584        2,584 / 2,584
Die area                            at most 53,500 um2  52,488 / 52,488 um2  52,488 / 52,488 um2
==================================  ==================  ===================  ===================

The partitions' figures are the same in both columns of each grade. The new tops' worst setup
paths lie elsewhere than the old ones', so the tops' slack does not measure the mends alone.

5 Hand-off views
================

``make handoff`` collects the views of both grades from the pass's build: LEF, Liberty at SS, TT
and FF, routed netlists, SPEF, GDS and the constraint set of each mode, the flat timing reports and
the rebudget records, with the 900 MHz grade under grade_900/ and every row of MANIFEST.csv for it
naming the grade. The top's LEF is the same at both grades, since outline, pins and pin order are
kept. doc/integration.rst gives the block's datasheet, with the parent's exceptions of each grade
(sections 9.5 and 11.1) and the margins for a parent that times the block on its views (sections
9.6 and 11.2).

6 What was run and what was not
===============================

Run: the sign-off command's checks on the six configurations in steps 1 to 3, among them bench
(with the reset pulse, STATUS poll and counter read sweep sequences), gate simulation, coverage,
mutants, equivalence, crossings, [frozen], DRC, LVS, power, IR and timing; the project's own checks
on both grades' layouts; the module proofs and the reset path proof on the RTL of rtl/, in ``make
test``; the testbench at the 900 MHz grade's clock in the four-state simulator.

Not run, or not judged:

* No silicon exists, and no figure here comes from one.
* Crosstalk is not analysed, and the router's crosstalk repair is off at the top.
* The testbench with ``clk`` at 1,111.1 ps (``make grade-bench``) fails eight of its twelve runs on
  record end cycles alone, which move with the ratio of ``clk`` to ``pclk`` by 2 to 226 cycles;
  every record's data is correct, and the STATUS poll and counter read sweep checks pass there too.
  signoff/pending lists the miss. The grade's sign-off bench, coverage, mutants and gate simulation
  ran at the design description's 1,204.8 ps.
* The partitions' own design descriptions run the testbench without the two new sequences, which
  exercise only the top's logic.
* Review findings E1 (STATUS[0] a cycle after the units enter reset), E4 (a pulse in the first
  synchronizer flop's setup window) and E6 (test mode) stay open; test mode is not simulated.
* signoff/asd_top_eco.toml, release 1.3's configuration, was not run, because its build is no longer
  made.

7 Estimates
===========

Every figure that includes an SRAM rests on its one typical Liberty view and is an estimate. The
900 MHz grade's SRAM powers for IR are the 830 MHz estimates scaled by 900/830 and rounded up. The
power figures come from the workload's activity in a simulation without cell delays, so glitch
power is left out.

8 Release 1.4
=============

8.1 Release
-----------

Release 1.4 is the 900 MHz speed grade of release 1.3: the same RTL (the released RTL with the
reset stretch patch of release 1.3), closed at a core period of 1,111.1 ps for lanes of up to
115.2 Gb/s, in the released footprints and pins, so that it drops into the parent's placements of
release 1.3 unchanged. Release 1.3 stays the 830 MHz grade, and it and release 1.2 stay buildable
by ``make eco-signoff`` and ``make signoff``, whose inputs the grade leaves as they are. The
grade is built by ``make signoff-900`` into build/g900 and signed off by
signoff/asd_bank_900.toml, signoff/asd_factor_900.toml and signoff/asd_top_900.toml, each
with the locked limits of its level changed in the func period of ``clk`` and the SRAM powers
alone (signoff/NAME_900.limits.toml), and a [frozen] table that holds ports, pins, pin order and
outline to the released layout of its level. The specification, section 14, gives the grade's
targets and their reasons. Release 1.4 is commit 2ddf3a3, which added these notes. Section 9 keeps the
notes of release 1.3 and section 10 those of release 1.2.

8.2 Change
----------

Only the core period and the SRAM powers for IR analysis change among the targets. The grade's
constraints are the released ones with a patch (grade/900/constraints.patch), which make applies
to a copy in build/g900/constraints: the period of ``clk`` and the bounds of one core period
(clock crossings and resets) move to 1,111.1 ps, and the partition port shares move once, from
the grade's first flat timing, to 70% and 60% on the exchange, 53% on ``poly_`` and 40% and 50% on
reset and scan. The layout runs the released stages at the grade's period with three settings of
the grade's own (mk/grade.mk): the floorplan takes the outline and places every pin as the
released layout has them, the top's delay buffers at the partitions' ``clk`` pins are BUFx4 or
stronger, and sign-off's power check runs the workload at the grade's period. No RTL changed and
no cell is SLVT. The run record "Speed grade 900 MHz, closure" gives the first placement, each
lever with the report that asked for it, and the final figures. The review of the grade's plan
added rows F1 to F8 to doc/design_review.rst.

8.3 Runs of the release
-----------------------

The release rests on the following runs, in this order, all on one build folder under /var/cache
that started empty, on 23 December 2026.

1. ``make signoff-900 SIGNOFF_RECORD=--record`` on a clean checkout of commit d8f01c9, from 08:31
   to 09:06 UTC: the layouts of release 1.2's partitions and release 1.3's top, which the grade's
   frozen tables read, then the grade's layouts and views. Its first sign-off run failed the power
   check, whose workload ran at the design description's 1,204.8 ps, and the pass was stopped.
2. The same target on commit 8966623, which adds the workload's period to the grade's
   configurations, on the same build, from 09:06 to 10:27 UTC. Make redid no stage, since no
   stamped input had changed. The whole ``signoff run`` with ``--record`` of
   signoff/asd_bank_900.toml, signoff/asd_factor_900.toml and signoff/asd_top_900.toml gave
   SIGNOFF PASS (28, 28 and 30 passed), and every own check on the grade's layouts passed: SLVT,
   utilization, channels, scan shift, flat timing, port budgets, clock report, IR split,
   four-state reset, the reset pulse case and the parent reading of the views. Exit 0. The record
   was committed as runs/signoff.csv in commit e39c1d5.
3. ``signoff run --release -j 8`` on each of the three configurations, on a checkout of commit
   e39c1d5 on the same build, from 10:52 UTC: SIGNOFF PASS on all three (29, 29 and 31 passed, the
   ``record`` check among them), the bank's and factorization partition's by 11:28 UTC and the
   top's by 12:10 UTC.
4. ``make handoff`` and ``make grade-bench`` on the development build, whose grade layouts are the
   same, to the byte of DEF, netlist and SPEF, as those of the pass.

The pass rebuilt the released layouts of releases 1.2 and 1.3 equal to those signed off in the
clean pass of commit 4d81a23 (DEF, netlist, SPEF, the partitions' Liberty and LEF after their
date lines, and GDS by KLayout's comparison), and no input of their sign-off runs has changed
since that commit. A CI run (``.ci/run``, with only PATH and an empty HOME) on a clean clone of
commit 95dfca6 passed in 21 minutes.

8.4 Figures against release 1.3
-------------------------------

The figures of release 1.4 beside those of release 1.3 are given in the following table. Release
1.3's come from the clean pass of commit 4d81a23, release 1.4's from step 2 of section 8.3.

=================================  ==================  ======================  ======================
Figure                             Limit               Release 1.3, 830 MHz    Release 1.4, 900 MHz
=================================  ==================  ======================  ======================
Core clock                         \-                  1,204.8 ps              1,111.1 ps
Bank setup / hold                  0 ps or more        +134.9 / +12.1 ps       +71.8 / +12.3 ps
Factorization setup / hold         0 ps or more        +76.7 / +10.7 ps        +45.2 / +11.7 ps
Top setup / hold                   0 ps or more        +86.1 / +13.1 ps        +32.9 / +10.3 ps
Flat timing, setup / hold          0 / +10 ps          +72.9 / +10.7 ps        +27.1 / +10.3 ps
Least partition port margin        0 ps or more        +133.0 ps               +136.1 ps
Bank against spine, SS / FF        within 25 ps        +12.2 / -17.5 ps        +11.1 / -3.5 ps
SLVT share                         at most 32%         0%                      0%
Static IR summed, VDD / VSS        at most 2%          1.316% / 0.993%         1.427% / 1.076%
Power at TT, workload              estimate            158.5 mW                171.9 mW
Cycles per codeword                at most 4,096       2,584                   2,584
Die area                           at most 53,500 um2  52,488 um2              52,488 um2
=================================  ==================  ======================  ======================

8.5 Hand-off views
------------------

``make handoff`` collects the grade's views beside release 1.3's and release 1.2's, under
grade_900/: for each level its LEF, Liberty at SS, TT and FF, routed netlist, SPEF, GDS and the
grade's patched constraint set of each mode, with the grade's flat timing reports and port budget
table. Every row of MANIFEST.csv for them names the grade. The grade's top LEF is the same as
release 1.3's, since outline, pins and pin order are kept. The parent uses the exceptions of
doc/integration.rst, section 11.1, which carry the grade's period, and ``make
grade-parent-views`` times the grade's views in the parent against the block flat (section 8.3).

8.6 What was run and what was not
---------------------------------

Run: the sign-off command's checks on the three grade configurations in steps 2 and 3, among
them bench, gate simulation, coverage, mutants, equivalence, crossings, [frozen], DRC, LVS,
power, IR and timing; the project's own checks on the grade's layouts; the testbench at the
grade's clock in the four-state simulator; the parent reading of the grade's views.

Not run, or not judged:

* No silicon exists, and no figure here comes from one.
* Crosstalk is not analysed, and the router's crosstalk repair is off at the top.
* The testbench with ``clk`` at 1,111.1 ps (``make grade-bench``) fails eight of its twelve runs
  on record end cycles alone, moved 2 to 25 cycles by the ratio of ``clk`` to ``pclk``, with
  every record's data correct. The testbench holds each record to the cycle of a run at
  1,204.8 ps, and it is locked. signoff/pending lists the miss. The sign-off's bench, coverage,
  mutants and gate simulation of the grade ran at the design description's 1,204.8 ps.
* The whole sign-off runs of releases 1.2 and 1.3 were not repeated on this checkout (section
  3), and their own checks were not repeated with the scripts that now take the constraints
  folder and the period from make.
* The module proofs run on the released RTL, which the grade does not change.
* The review findings E1 and E3 of release 1.3 stay open in the grade, whose RTL is release
  1.3's.

8.7 Estimates
-------------

Every figure that includes an SRAM rests on its one typical Liberty view and is an estimate, as in
release 1.3. The SRAM powers for IR are release 1.3's estimates scaled by 900/830 and rounded up.
The power figures come from the workload's activity at 1,111.1 ps in a simulation without cell
delays, so glitch power is left out.

9 Release 1.3
=============

9.1 Release
-----------

Release 1.3 is release 1.2 with one functional ECO on the top, the reset stretch
(eco/reset_stretch). The partitions ``asd_bank`` and ``asd_factor``, their layouts and views, and
the top's layout are those of release 1.2, except for one added gate and the wires of three nets
of the top. The released RTL, testbench and layout scripts stay as release 1.2 has them, so that
``make signoff`` still builds release 1.2. The ECO's RTL and testbench changes are patches in
eco/reset_stretch, which ``make eco-sources`` applies to a copy, and its layout edit is a script
on release 1.2's routed top (flow/asd_top/eco_reset_stretch.tcl), which ``make eco-signoff`` runs
after the base build. Release 1.3 is signed off by signoff/asd_top_eco.toml, which holds the same
locked limits as the top, a [frozen] table whose start is release 1.2's routed top, and the
ECO's own targets. Release 1.3 is commit 9ca8e58, which added these notes. Every file that the
sign-off command read in its runs is that of commit 4d81a23 or, for the release run, f86def7,
which adds the ECO's record, a report target of the reset paths and documents. Section 10 keeps
the notes of release 1.2.

9.2 Change
----------

In release 1.2 a low level on ``rst_n`` that one rising edge of ``clk`` samples reaches every unit
as a reset of one cycle. That leaves a held exchange beat in the banks and a running conversion in
the factorization partition, and after a pulse during a conversion the block stops sending
codewords (runs/reset_pulse_case.rst). doc/interface.rst, section 3.2, now gives what such a pulse
does: it is a full reset of its domain. A level sampled by k edges holds every core unit in reset
for k + 1 cycles. The core enters reset 3 ``clk`` edges after ``rst_n`` falls, where release 1.2
took 4, and leaves it 4 edges after it rises, as before. The APB domain was already reset whole by
one ``pclk`` cycle and is unchanged.

The fix is one AND2x2 in front of the six end flops of the top's reset pipeline, placed in the
sites of three fillers next to the gates that drive it. No start cell moved, and three nets were
routed again. The base layers change under the gate (GCut, Active, LIG, LISD, V0, the cell's M1
and SDT), so this is not a metal-only change. runs/eco_reset_stretch.rst records the cause, the
fix, the [frozen] report and the timing before and after. The review of the change added rows E1
to E6 to doc/design_review.rst. Four of them were fixed in doc/interface.rst, one is left in the
RTL for its extra cell, and one, which release 1.2 has too, stays open.

9.3 Runs of the release
-----------------------

The release rests on the following runs, in this order, all on one build folder under /var/cache
that started empty, on 23 December 2026.

1. ``make signoff`` on a clean checkout of commit 4d81a23, from 03:16 to 04:36 UTC: every level of
   release 1.2 built to GDS with its ECO round and its views, the whole ``signoff run`` of each
   level without ``--record``, and ``make -k checks``. Each level gave SIGNOFF PASS with its
   ``record`` check passing against the figures of release 1.2, every own check passed, and the
   run ended with exit 0.
2. ``make eco-signoff SIGNOFF_RECORD=--record`` on the same checkout and build, from 04:36 to
   05:19 UTC: the ECO's sources, synthesis, layout edit, final stage, GDS, views and equivalence,
   the whole ``signoff run`` of signoff/asd_top_eco.toml with ``--record`` (SIGNOFF PASS, 30
   passed), and the own checks on the ECO's layout, all passing. Its record was committed as
   runs/signoff.csv in commit f86def7 (runs/eco_reset_stretch.rst).
3. ``signoff run signoff/asd_top_eco.toml --release -j 8`` on commit f86def7, on the same build,
   from 05:21 to 05:57 UTC: SIGNOFF PASS, 31 passed, its ``record`` check among them, with
   mutants 29 of 30 and 17 of 20 and coverage 99.4% of lines and 97.2% of branches.
4. ``make handoff`` on the same build and checkout (section 9.5).

The partitions are not changed by the ECO, so their runs of step 1 are release 1.3's too. The
checkout of step 1 holds the ECO's files, and the commits after it add the record, a report target
for the reset paths and documents. A CI run (``.ci/run``, with only PATH and an empty HOME) on a
clean clone of commit 4d81a23 passed in 22 minutes beside the pass.

9.4 Figures against release 1.2
-------------------------------

The figures of release 1.3 beside those of release 1.2 are given in the following table. Release
1.2's come from its signed-off run of commit 5426568 (section 10.2), which step 1 of section 9.3
repeated to the last digit. Release 1.3's come from steps 1 and 2 of section 9.3.

================================  ==================  ======================  ======================
Figure                            Specification       Release 1.2             Release 1.3
================================  ==================  ======================  ======================
Throughput                        at most 4,096       2,584 cycles            2,584 cycles
Top setup slack at SS             0 ps or more        +86.1 ps                +86.1 ps
Top hold slack at FF              0 ps or more        +13.1 ps                +13.1 ps
Bank setup / hold                 0 ps or more        +134.9 / +12.1 ps       the same layout
Factor setup / hold               0 ps or more        +76.7 / +10.7 ps        the same layout
Flat timing, four placements      every path met      +72.9 / +10.7 ps        +72.9 / +10.7 ps
Partition port margins            none negative       least +133.0 ps         least +133.0 ps
Bank against spine registers      within 25 ps        +4.1 to +12.2 SS,       the same
                                                      -17.5 to -15.5 FF
Die area                          at most 53,500 um2  52,488 um2              52,488 um2
Static IR drop, summed            2%                  1.316% VDD, 0.993% VSS  the same
Power at TT, workload             estimate            158.5 mW                158.5 mW
Cells added by the ECO            at most 1           \-                      1
================================  ==================  ======================  ======================

9.5 Hand-off views
------------------

``make handoff`` collects release 1.3's top beside release 1.2's: its netlist, SPEF, GDS with the
partitions merged in, LEF, Liberty at SS, TT and FF and the constraint set of each mode, and its
flat timing reports and port budget table, under release_1.3/. Each of those rows of MANIFEST.csv
names the ECO and the SHA-256 of release 1.2's routed top that it starts from. The partitions'
views are release 1.2's and are not repeated. The views leave out the exceptions that the SDC
gives with ``-to``, and doc/integration.rst, section 9.5, gives the parent's SDC lines for them.
``make check-parent-views`` times the views in a small parent with a flop on every port against
the same parent with the block flat, at SS and FF, and passed on the views of both releases, with
the margins of doc/integration.rst, section 9.6 (runs/parent_views.rst).

9.6 What was run and what was not
---------------------------------

Run: the sign-off command's checks on every level in step 1 and on the ECO's configuration in
steps 2 and 3, among them the bench with the reset pulse sequence (in the ``reset_transfer`` run
with ``+pulse``), gate simulation of it on the ECO's netlist, coverage, mutants, equivalence,
crossings, [frozen], DRC, LVS, IR and timing; the project's own checks on both layouts; the
equivalence checker on the patched copy's synthesis against the ECO's netlist; and the parent
reading of both releases' views.

Not run, or not judged:

* No silicon exists, and no figure here comes from one.
* Crosstalk is not analysed, and the router's crosstalk repair is off at the top.
* The module proofs run on the released RTL and were not repeated on the patched copy.
* The testbench cannot reach inside the design, so the units' reset length is checked at the
  ports only. Test mode, and a pulse inside the first synchronizer flop's setup window, are not
  simulated.
* The review findings E1 and E3 of doc/design_review.rst stay open: STATUS[0] rises a cycle after
  the units enter reset, and a core reset just before a counter snapshot is captured can clear it
  under a raised acknowledge, as in release 1.2.
* The top's global route of release 1.2 ends with 5 gcell edges over its planned reserve. The
  ECO's incremental route of three nets stored no congestion marker of its own, and its detailed
  route ended with none.

9.7 Estimates
-------------

Every figure that includes an SRAM rests on its one typical Liberty view and is an estimate, as
for release 1.2 (section 10.6). The ECO touches no path of a memory.

10 Release 1.2
==============

10.1 Release
------------

Release 1.2 is ``asd_top`` as a hardened block for the 800G DSP, with its partitions ``asd_bank``
and ``asd_factor``, at commit 34494d9, which added its notes. Its RTL, constraints, layout scripts and
sign-off configuration are those of commit 5426568, from which the layouts were built. Its
testbench and cases are those of commit 42e944c, and every file that the sign-off command reads
is that of commit ec9d2b5, on which the release runs were made. The commits after ec9d2b5 add
documents, run records, proofs and pictures. Every level is signed off: each gave SIGNOFF PASS
in a whole recorded run and again under the release bars.

Release 1.2 differs from release 1.1 (layouts of commit 880f727) in one layout setting of the
top. A soft placement blockage keeps global placement out of the column channels between the
bank columns, so that the re-encoder's ring flops sit with their logic in the west region and
the top's global route ends with 5 edges over its reserve instead of 14
(runs/top_column_channel.rst). The partitions' layouts and views are those of release 1.1, and
the top's layout is new. The RTL did not change. The failures case of the testbench has a
fourth word, which kills a mutant that the earlier cases left alive (tests/cases/mutants.rst).

The block is built in ASAP7 for a core clock of 830 MHz. Its datasheet is doc/integration.rst, its
function and interfaces are given in doc/specification.rst and doc/interface.rst, and ``make
handoff`` collects its views (section 10.3).

10.2 Runs of the release
------------------------

The release rests on three sets of runs, in this order, all on one build folder under /var/cache
that started empty.

1. ``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit 5426568, from 20:17 to
   21:38 UTC on 22 December 2026: every level built to GDS with its ECO round and its views, the
   whole ``signoff run`` of each level with ``--record``, one at a time, and ``make -k checks``.
   It ended with exit 0, and its record was committed as runs/signoff.csv in commit ec9d2b5
   (runs/signoff_whole.rst).
2. ``signoff run signoff/LEVEL.toml --release -j 8`` at ``asd_bank``, ``asd_factor`` and then
   ``asd_top`` on a clean checkout of commit ec9d2b5, on the same build. These are whole runs with
   the release bars, which include the comparison of every recorded figure with
   runs/signoff.csv. They ran from 21:46 to 22:45 UTC, took 10, 14 and 34 minutes, and each
   ended with SIGNOFF PASS.
3. ``make handoff``, ``make pin-map``, ``make pin-table`` and ``make images`` on the same build
   and checkout.

The verdicts of the release runs are given in the following table.

==========  ===============  ==============  =======================================================
Level       Whole run         Release run     Release run's checks
==========  ===============  ==============  =======================================================
asd_bank    SIGNOFF PASS     SIGNOFF PASS    28 passed, record among them; mutants 27/30, 18/20
asd_factor  SIGNOFF PASS     SIGNOFF PASS    28 passed, record among them; mutants 29/30, 20/20
asd_top     SIGNOFF PASS     SIGNOFF PASS    30 passed, record and levels among them; mutants 29/30,
                                             17/20
==========  ===============  ==============  =======================================================

Each release run's ``record`` check found every figure of runs/signoff.csv measured again within
its bar (for example ``2584, recorded as 2584 (within 51.7)``), and its timing figures equal to
the recorded ones. No pending row stands (there is no signoff/pending file).

10.3 Hand-off views
-------------------

``make handoff`` wrote 100 files into build/handoff, with MANIFEST.csv naming each file's level,
content, corner, mode, stage, commit (ec9d2b5) and SHA-256, and marking as estimates the views
that rest on the SRAMs' typical-only timing. It holds, for ``asd_bank`` and ``asd_factor``, the LEF
abstract, Liberty at SS, TT and FF (each written in a session of its own, from constraints without
``set_driving_cell``), the routed netlist, SPEF, GDS and the constraint set of each mode; for
``asd_top``, the assembled GDS with both partitions merged in, every level's routed netlist and
SPEF, the SDC of each mode, and its own LEF abstract and Liberty at SS, TT and FF; and the flat
timing reports and the rebudget record. Nothing under build/ is committed. ``make handoff`` stops
on a missing view or one older than its layout.

10.4 Figures
------------

The figures of the release are given in the following table, each with the run that made it. The
whole runs are those of step 1 of section 10.2, whose figures the release runs of step 2 repeated
within the record's bar.

================================  ==================  ============================================  ==============================
Figure                            Specification       Measured                                      Run
================================  ==================  ============================================  ==============================
Throughput                        at most 4,096       2,584 cycles per codeword                     whole runs, bench
Setup slack at SS                 0 ps or more        bank +134.9, factor +76.7, top +86.1 ps       whole runs
Hold slack at FF                  0 ps or more        bank +12.1, factor +10.7, top +13.1 ps        whole runs
Flat timing, four placements      every path met      setup +72.9 ps, hold +10.7 ps                 ``make flat-timing``, step 1
Partition port margins            none negative       least +133.0 ps of 3,888                      ``make port-budget``, step 1
Bank against spine registers      within 25 ps        +4.1 to +12.2 ps SS, -17.5 to -15.5 ps FF     ``make clock-report``, step 1
Utilization, bank and factor      54% and 52%, 1 pt   54.0% and 51.4%                               ``make check-utilization``
Die area                          at most 53,500 um2  52,488 um2 (324 x 162 um)                     whole run of the top
Static IR drop, summed            2%                  1.316% VDD, 0.993% VSS                        ``make check-ir-split``
Power at TT, workload             estimate            158.5 mW                                      whole run of the top
Placed cells, all copies          about 120,000       142,102                                       whole runs
================================  ==================  ============================================  ==============================

10.5 What was run and what was not
----------------------------------

Run, besides the steps of section 10.2: the sign-off command's bench, gate simulation, coverage,
mutants, equivalence, crossings, DRC, LVS, IR, power and timing checks at every level, within the
whole runs; the project's own checks of ``make checks``; the extraction comparison
(runs/extraction.rst); and the testbench in the project's simulator with the record times
(tools/README.rst, section 7).

Not run, or not judged:

* No silicon exists, and no figure here comes from one.
* Crosstalk is not analysed, and the router's crosstalk repair is off at the top.
* The SRAMs have typical-only views, no GDS and no layout-versus-schematic check of their own
  (section 10.6).
* At-speed capture with ``test_mode`` high was not timed; capture was timed at the shift clock.
* The top's timing views leave out the block's exceptions given with ``-to`` (crossing and reset
  bounds). No parent has read the views.
* The IR figures hold for the bump pattern of doc/integration.rst, section 6.3, in orientation R0
  only.
* Every survivor of the mutants checks is killed or proved (tests/cases/mutants.rst). The module
  proofs rest on links read from the RTL, and the proof of ``asd_factor`` 0 also on one step
  argued over the proofs. Seven of their controls did not fail and are listed misses. The whole
  runs of step 1 used the failures case without its fourth word, so their top mutants check left
  ``asd_top`` 12 alive (28 of 30), and the release run of the top, with that word, caught it.
* The top's global route ends with 5 gcell edges over its planned reserve, by one track each, on
  the edges of the eastern received-word buffer; detailed routing is clean
  (runs/top_column_channel.rst). The partitions' global routes end with none.

10.6 Estimates
--------------

Every figure that includes an SRAM rests on its one typical Liberty view under a 10% derate at
every corner, and is an estimate: the setup and hold margins at the pins of the 21 SRAMs, the
partitions' and the top's timing views where a path passes a memory, the power of 158.5 mW (of
which the memories take about 152 mW), and the IR drops in so far as they include the memories.
MANIFEST.csv marks the views that rest on them.

10.7 Reading of the released layouts
------------------------------------

The released layouts were read once more as an integration engineer would. What was read, and
what was found, is given below.

10.7.1 Top picture
~~~~~~~~~~~~~~~~~~

doc/images/asd_top_floorplan.png and doc/images/asd_top.png, drawn from the top's final DEF,
were read against the floorplan of doc/specification.rst, section 10. The west region holds the
two 256x128 buffers and many of the top's own cells, the four banks stand in two rows around
the spine with their pin edges facing it, and the factorization partition fills the east end.
The top's own cells lie in the west region and along the spine, and none stand in the partitions.
``make check-channels`` measured the widest plain channel at 10.0 um. The column channels
between the bank columns hold taps, seven buffers and one inverter. Nothing was found against
the floorplan.

10.7.2 Worst paths
~~~~~~~~~~~~~~~~~~

The worst setup path at SS and hold path at FF of each whole run, as its ``slack`` check names
them, and of the flat timing are given in the following table (slack in ps).

==========  =====  =======  =================================================================
Level       Check  Slack    Path
==========  =====  =======  =================================================================
asd_bank    setup  +134.9   ``rst_n`` to the enable of the clock gate ``u_gate_weighted``
asd_bank    hold   +12.1    ``xo_coef[131]`` to the scan input of ``xo_coef[85]``
asd_factor  setup  +76.7    ``u_expand.root_poly[36]`` to ``u_expand.chosen_root[6]``
asd_factor  hold   +10.7    ``u_inverse.power[3][2]`` to the scan input of
                            ``u_candidate.sequence_term[16][4]``
asd_top     setup  +86.1    ``u_reencode.u_mult_assign.g_list[1].head_rank_q[1]`` to
                            ``u_reencode.u_mult_assign.visit_rank[0]``
asd_top     hold   +13.1    ``pwdata[8]`` to ``u_apb_regs.mult_q[0]``
Flat        setup  +72.9    ``u_factor/u_expand.degree[1][7]`` to ``u_expand.pass_rows[5]``
Flat        hold   +10.7    the factorization partition's path of its own run
==========  =====  =======  =================================================================

Four things were found. In the bank the worst setup path starts at ``rst_n``, whose budget
leaves half the period outside the partition, so the reset input and not the exchange sets the
bank's margin. The top drives ``rst_n`` from its own reset pipeline, and the port budget table
gives its flat margins. The factorization partition's worst setup path is now a register path in
the expansion unit, and its reset path (``rst_n`` to ``u_chien.hold_mask[0]``) is the worst at TT
only. The top's worst setup path is now a register path of the multiplicity assignment in the
re-encoder, which sits in the spine, and no longer the ``cw_ready`` input of release 1.1. In the
flat timing of step 1 the paths at the top's ports keep at least +140.1 ps, and ``cw_ready``'s
input delay still takes 40% of the period, so the parent must meet that budget from its own
register. The top's worst hold is an APB input timed with a minimum input delay of 0 ps, so the
parent's APB must not change ``pwdata`` or ``paddr`` before the ``pclk`` edge at the block's port
registers, as doc/integration.rst, section 5 says.
The flat setup path lies inside the factorization partition and reads 3.8 ps worse than the
partition's own worst, and the flat hold path is the partition's own worst hold path, read the
same flat as alone.

10.7.3 Pin map against the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make pin-map`` turned each partition pin by its placement's orientation. Every pin of the four
banks lies on the edge that faces the spine, on M5: the south edge of ``u_bank0`` (N) and
``u_bank1`` (FN), and the north edge of ``u_bank2`` (FS) and ``u_bank3`` (S). The exchange pins
of the western banks take 0.40 to 0.96 of that edge and those of the eastern banks 0.04 to 0.60,
so the two columns' exchange pins face each other across the middle of the spine. The
factorization partition's pins all lie on its west edge, on M4, with the ``poly_`` and ``cand_``
pins between 0.20 and 0.67 of its height, around the band where the spine meets it (0.39 to
0.61). The top's own pins
lie on its west edge (M4, 15 to 77% of it) and on the west part of its south edge (M5, 1 to 21%),
beside the west region (doc/generated/asd_top_pins.rst). Nothing was found against the floorplan.
