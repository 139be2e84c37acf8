..
   ----------------------------------------------------------------------------
   signoff_whole.rst -- whole sign-off runs of every level
   ----------------------------------------------------------------------------

==========================
Whole sign-off runs
==========================

Whole pass of commit 5426568
============================

Commit 5426568 keeps global placement out of the column channels of the top with a soft
blockage (top_column_channel.rst). The partitions' layouts are those of 880f727, and the top's
layout follows from the change. ``make signoff SIGNOFF_RECORD=--record`` ran on a clean checkout
of that commit, with build/ a link to an empty folder under /var/cache, started once at 20:17 and
ended with exit 0 at 21:38 UTC on 22 December 2026. It built every level to GDS with its ECO
round and every level's views in 10 minutes, ran ``signoff run signoff/LEVEL.toml -j 8
--record`` whole at ``asd_bank`` (13 minutes), ``asd_factor`` (21) and then ``asd_top`` (35),
one at a time, and then ``make -k checks``. runs/signoff.csv holds the figures that it recorded
(commit ec9d2b5).

Every level gave SIGNOFF PASS::

  figures: ... power_mw=28.182 setup_slack_ns=0.13487 hold_slack_ns=0.012052 timed_endpoints=7856
  SIGNOFF PASS asd_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: ... power_mw=24.594 setup_slack_ns=0.076694 hold_slack_ns=0.010697 timed_endpoints=18930
  SIGNOFF PASS asd_factor: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: ... die_area_um2=52488 power_mw=158.49 setup_slack_ns=0.086076 hold_slack_ns=0.013135 ...
  SIGNOFF PASS asd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A few report lines of the top::

  asd_top setup/func/SS 0.086076 ns (at least 0), u_reencode.u_mult_assign.g_list[1].head_rank_q[1]$_DFFE_PP_/QN
      to u_reencode.u_mult_assign.visit_rank[0]$_DFFE_PP_/D
  asd_top hold/func/FF 0.013135 ns (at least 0), pwdata[8] to u_apb_regs.mult_q[0]$_SDFFE_PP1P_/D
  asd_top port_skew/func/SS/clk 0.010377 ns (at most 0.06024), u_interp_ctrl.u_points.fifo[1][25]$_DFFE_PP_/CLK
      at 0.4731, mean 0.4834; 0 of 209 port registers over
  asd_top drop/VDD 0.87886 % (at most 1.5), 6.15 mV at u_bank3 (200.373, 33.921)
  asd_top drop/VSS 0.54671 % (at most 1.5), 3.83 mV at u_bank1 (200.373, 127.767)

The project's own checks that followed all passed::

  PASS  flat timing: 6 of 6 sessions, worst setup +72.9 ps, worst hold +10.7 ps, extracted parasitics
  PASS  port budget: 3888 margins, least +133.0 ps (xo_discrepancy[7])
  PASS  clock report asd_top SS: every bank placement within 25 ps of its spine registers
  PASS  clock report asd_top FF: every bank placement within 25 ps of its spine registers
  PASS  ir split: VDD 0.879 + 0.437 (asd_bank) = 1.316 %; VSS 0.547 + 0.446 (asd_bank) = 0.993 %
  PASS  utilization asd_bank 54.0% (target 54% within 1 point)
  PASS  utilization asd_factor 51.4% (target 52% within 1 point)
  PASS  channels: widest plain channel 10.01 um (limit 12 um), 6 gaps between 5 partitions
  PASS  scan asd_top: 9 chains, 300 bits through each with the traced delay and polarity
  PASS  reset_x: no X or Z on sym_ready, cw_valid, cw_last, pready, pslverr or prdata

The partitions' figures equal those of the pass of 880f727. The top's worst setup path now lies
in the multiplicity assignment of the re-encoder, in the spine, and its worst hold path is an
APB input. The following table gives the main figures of the three runs.

=======================  =============  =============  =============
Figure                   asd_bank       asd_factor     asd_top
=======================  =============  =============  =============
Setup slack, SS          +134.9 ps      +76.7 ps       +86.1 ps
Hold slack, FF           +12.1 ps       +10.7 ps       +13.1 ps
IR drop, VDD / VSS       0.44% / 0.45%  0.24% / 0.26%  0.88% / 0.55%
Power (workload, TT)     28.2 mW        24.6 mW        158.5 mW
Placed cells             16,254         30,826         46,260
Lines / branches         99.5% / 98.8%  99.1% / 96.8%  99.4% / 97.2%
Mutants, all / control   27/30, 18/20   29/30, 20/20   28/30, 17/20
DRC violations           0              0              0
=======================  =============  =============  =============

The placed cells of all levels and copies, macros and partitions aside, number 142,102. The
runs used the testbench and cases of commit 5426568. The mutants checks of the top and the
factorization partition left the same survivors as the pass of 880f727 (their mutants.csv was
read). The bank's gave the same counts, and its list was emptied by the next run before it was
read.

Release runs of 1.2
===================

``signoff run signoff/LEVEL.toml --release -j 8`` then ran whole at ``asd_bank``, ``asd_factor``
and ``asd_top``, one at a time, on a clean checkout of commit ec9d2b5 (the record of the pass
above, with the fourth word of the failures case) with the same build, from 21:46 to 22:45 UTC.
Each gave SIGNOFF PASS under the release bars::

  SIGNOFF PASS asd_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS asd_factor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS asd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their ``record`` checks found every recorded figure measured again within its bar. The mutants
checks caught 27/30 and 18/20, 29/30 and 20/20, and 29/30 and 17/20. The top's full draw now
catches mutant 12 in the failures run, where the recorded run, without the fourth word, did not.

Whole pass of commit 880f727
============================

Commit 880f727 routes the factorization partition's global route without slack weights on its
nets (closure_factor_route.rst). The bank's layout is the same as in the pass of 6fdf7ef below,
and the factorization partition's layout, both partitions' views and the top's layout follow
from the change. ``make signoff SIGNOFF_RECORD=--record`` ran on a clean checkout of that commit,
with build/ a link to an empty folder under /var/cache, started once at 05:08 and ended with exit
0 at 06:28 UTC. It built every level to GDS with its ECO round and every level's views in 14
minutes, ran ``signoff run signoff/LEVEL.toml -j 8 --record`` whole at ``asd_bank``,
``asd_factor`` and then ``asd_top``, one at a time, and then ``make -k checks``. runs/signoff.csv
holds the figures that it recorded (commit 86b8bc8).

Every level gave SIGNOFF PASS::

  figures: ... power_mw=28.182 setup_slack_ns=0.13487 hold_slack_ns=0.012052 timed_endpoints=7856
  SIGNOFF PASS asd_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: ... power_mw=24.594 setup_slack_ns=0.076694 hold_slack_ns=0.010697 timed_endpoints=18930
  SIGNOFF PASS asd_factor: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: ... die_area_um2=52488 power_mw=158.64 setup_slack_ns=0.093171 hold_slack_ns=0.015912 ...
  SIGNOFF PASS asd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A few report lines of the partitions and the top::

  asd_factor setup/func/SS 0.076694 ns (at least 0), u_expand.root_poly[36]$_DFFE_PP_/QN to
      u_expand.chosen_root[6]$_DFFE_PP_/D
  asd_factor hold/func/FF 0.010697 ns (at least 0), u_inverse.power[3][2]$_DFF_P_/QN to
      u_candidate.sequence_term[16][4]$_DFFE_PP_/SI
  asd_top setup/func/SS 0.093171 ns (at least 0), cw_ready to u_tx.count_q[2]$_SDFF_PP0_/D
  asd_top hold/func/FF 0.015912 ns (at least 0), paddr[2] to u_apb_regs.counter_select_q[0]$_SDFFE_PP0P_/D
  asd_top port_skew/func/SS/clk 0.0089101 ns (at most 0.06024), u_reencode.ring[21][2]$_DFF_P_/CLK
      at 0.4999, mean 0.5088; 0 of 209 port registers over
  asd_top drop/VDD 0.87986 % (at most 1.5), 6.16 mV at u_bank3 (200.373, 33.921)
  asd_top drop/VSS 0.54671 % (at most 1.5), 3.83 mV at u_bank1 (200.373, 127.767)

The project's own checks that followed all passed::

  PASS  flat timing: 6 of 6 sessions, worst setup +72.9 ps, worst hold +10.7 ps, extracted parasitics
  PASS  port budget: 3888 margins, least +95.2 ps (scan_in[2])
  PASS  clock report asd_top SS: every bank placement within 25 ps of its spine registers
  PASS  clock report asd_top FF: every bank placement within 25 ps of its spine registers
  PASS  ir split: VDD 0.880 + 0.437 (asd_bank) = 1.317 %; VSS 0.547 + 0.446 (asd_bank) = 0.993 %
  PASS  utilization asd_bank 54.0% (target 54% within 1 point)
  PASS  utilization asd_factor 51.4% (target 52% within 1 point)
  PASS  channels: widest plain channel 10.01 um (limit 12 um), 6 gaps between 5 partitions
  PASS  scan asd_top: 9 chains, 300 bits through each with the traced delay and polarity
  PASS  reset_x: no X or Z on sym_ready, cw_valid, cw_last, pready, pslverr or prdata

The clock report put the mean arrival at the bank's exchange registers -3.8 to -0.4 ps from
that at the spine registers at SS and -17.5 to -15.0 ps at FF. The worst flat hold, +10.7 ps,
is the factorization partition's own worst path, read the same flat as alone. The following
table gives the main figures of the three runs.

=======================  =============  =============  =============
Figure                   asd_bank       asd_factor     asd_top
=======================  =============  =============  =============
Setup slack, SS          +134.9 ps      +76.7 ps       +93.2 ps
Hold slack, FF           +12.1 ps       +10.7 ps       +15.9 ps
IR drop, VDD / VSS       0.44% / 0.45%  0.24% / 0.26%  0.88% / 0.55%
Power (workload, TT)     28.2 mW        24.6 mW        158.6 mW
Placed cells             16,254         30,826         45,010
Lines / branches         99.5% / 98.8%  99.1% / 96.8%  99.4% / 97.2%
Mutants, all / control   27/30, 18/20   29/30, 20/20   28/30, 17/20
DRC violations           0              0              0
=======================  =============  =============  =============

The placed cells of all levels and copies number 140,852. The runs used the testbench of commit
2329897, and their mutants checks left the same survivors as the runs of 6fdf7ef
(tests/cases/mutants.rst).

Release runs of 1.1
===================

``signoff run signoff/LEVEL.toml --release -j 8`` then ran whole at ``asd_bank``, ``asd_factor``
and ``asd_top``, one at a time, on a clean checkout of commit 86b8bc8 (the record of the pass
above) with the same build, from 06:28 to 07:38 UTC. Each gave SIGNOFF PASS under the release
bars::

  SIGNOFF PASS asd_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS asd_factor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS asd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their ``record`` checks found every recorded figure measured again within its bar, and the
mutants checks caught 27/30 and 18/20, 29/30 and 20/20, and 28/30 and 17/20, as the recorded
runs did.

Whole pass of commit 6fdf7ef
============================

Commit 6fdf7ef takes each level's final SPEF from the extractor that sign-off uses
(extraction.rst). The partitions' layouts stay as in the closure pass below, and their views, the
top's layout from its clock tree on and the top's views change with it. ``make signoff
SIGNOFF_RECORD=--record`` ran on a clean checkout of that commit, with build/ a link to an empty
folder under /var/cache, started once at 00:03 and ended with exit 0 at 01:18 UTC. It built every
level to GDS with its ECO round and every level's views in 11 minutes, ran ``signoff run
signoff/LEVEL.toml -j 8 --record`` whole at ``asd_bank``, ``asd_factor`` and then ``asd_top``, one
at a time, and then ``make -k checks``. runs/signoff.csv holds the figures that it recorded
(commit 35516ef).

Every level gave SIGNOFF PASS::

  figures: ... power_mw=28.18 setup_slack_ns=0.13487 hold_slack_ns=0.012052 timed_endpoints=7856
  SIGNOFF PASS asd_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: ... power_mw=24.597 setup_slack_ns=0.07347 hold_slack_ns=0.011292 timed_endpoints=18930
  SIGNOFF PASS asd_factor: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: ... die_area_um2=52488 power_mw=158.59 setup_slack_ns=0.096034 hold_slack_ns=0.01495 ...
  SIGNOFF PASS asd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A few report lines of the top::

  setup/func/SS 0.096034 ns (at least 0), u_reencode.u_inverse.power[3][6]$_DFF_P_/QN to
      u_reencode.u_inverse.power[4][9]$_DFF_P_/D
  hold/func/FF 0.01495 ns (at least 0), paddr[2] to u_apb_regs.counter_select_q[0]$_SDFFE_PP0P_/D
  port_skew/func/SS/clk 0.013493 ns (at most 0.06024), u_score.p1_value_q[2]$_DFF_P_/CLK at
      0.4728, mean 0.4593; 0 of 209 port registers over
  drop/VDD 0.87986 % (at most 1.5), 6.16 mV at u_bank3 (200.373, 33.921)
  drop/VSS 0.54671 % (at most 1.5), 3.83 mV at u_bank1 (200.373, 127.767)
  PASS  drc          3 of 3 items passed, 2166 s

The project's own checks that followed all passed::

  PASS  flat timing: 6 of 6 sessions, worst setup +78.2 ps, worst hold +11.3 ps, extracted parasitics
  PASS  port budget: 3888 margins, least +113.4 ps (xo_discrepancy[5])
  PASS  clock report asd_top SS: every bank placement within 25 ps of its spine registers
  PASS  clock report asd_top FF: every bank placement within 25 ps of its spine registers
  PASS  ir split: VDD 0.880 + 0.437 (asd_bank) = 1.317 %; VSS 0.547 + 0.446 (asd_bank) = 0.993 %
  PASS  utilization asd_bank 54.0% (target 54% within 1 point)
  PASS  utilization asd_factor 51.4% (target 52% within 1 point)
  PASS  channels: widest plain channel 10.01 um (limit 12 um), 6 gaps between 5 partitions
  PASS  scan asd_top: 9 chains, 300 bits through each with the traced delay and polarity
  PASS  reset_x: no X or Z on sym_ready, cw_valid, cw_last, pready, pslverr or prdata

The following table gives the main figures of the three runs.

=======================  =============  =============  =============
Figure                   asd_bank       asd_factor     asd_top
=======================  =============  =============  =============
Setup slack, SS          +134.9 ps      +73.5 ps       +96.0 ps
Hold slack, FF           +12.1 ps       +11.3 ps       +15.0 ps
IR drop, VDD / VSS       0.44% / 0.45%  0.24% / 0.26%  0.88% / 0.55%
Power (workload, TT)     28.2 mW        24.6 mW        158.6 mW
Placed cells             16,254         30,638         45,065
Lines / branches         99.5% / 98.8%  99.1% / 96.8%  99.4% / 97.2%
Mutants, all / control   27/30, 18/20   29/30, 20/20   28/30, 17/20
DRC violations           0              0              0
=======================  =============  =============  =============

The runs used the testbench of commit 6fdf7ef, with the record times. The APB master of the
testbench changed after them (2329897), with the record times of seven runs.

Release runs
============

``signoff run signoff/LEVEL.toml --release -j 8`` then ran whole at ``asd_bank``, ``asd_factor``
and ``asd_top``, one at a time, on a clean checkout of commit 35516ef (the record of the pass
above, and the testbench of 2329897) with the same build, from 01:20 to 02:24 UTC. Each gave
SIGNOFF PASS under the release bars::

  SIGNOFF PASS asd_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS asd_factor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS asd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their ``record`` checks found every recorded figure measured again within its bar, and the
mutants checks with the new testbench caught the same mutants as the recorded runs (27/30 and
18/20, 29/30 and 20/20, 28/30 and 17/20). Before the change of the final extraction, a release
run of the bank on the closure build of commit e152feb had passed, and the factorization
partition's release run on that build was stopped when the change was made; neither counts.

Closure pass, commit e152feb
============================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean checkout of commit e152feb, with build/ a
link to an empty folder under /var/cache. It built every level to GDS with its ECO round and the
views of every level, ran ``signoff run signoff/LEVEL.toml -j 8 --record`` whole at ``asd_bank``,
``asd_factor`` and then ``asd_top``, one at a time, and then ``make -k checks``. It ended with
exit 0. Its first start passed ``--release`` beside ``--record``, which the sign-off command
refuses (it wants the record written in a run of its own), so the three runs ended at once with
SIGNOFF ERROR; a ``make -n signoff`` then ran the runs without ``--record`` (a recipe line that
holds ``$(MAKE)`` runs even under ``-n``, fixed in 9eb8923), and was stopped. The command above was
then started in the same build, where every layout stage was up to date, and it is the one whose
results are given here. runs/signoff.csv holds the figures that it recorded, and
runs/port_budget_closure.csv the port budget table of its checks.

Every level gave SIGNOFF PASS::

  figures: ... setup_slack_ns=0.13487 hold_slack_ns=0.012052 timed_endpoints=7856 ...
  SIGNOFF PASS asd_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: ... setup_slack_ns=0.07347 hold_slack_ns=0.011292 timed_endpoints=18930 ...
  SIGNOFF PASS asd_factor: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: ... die_area_um2=52488 ... power_mw=158.53 ... setup_slack_ns=0.13325 hold_slack_ns=0.012571 ...
  SIGNOFF PASS asd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A few report lines of the top::

  PASS  ir           2 of 2 items passed, 1335 s
          drop/VDD 0.87986 % (at most 1.5), 6.16 mV at u_bank3 (200.373, 33.921)
          drop/VSS 0.54671 % (at most 1.5), 3.83 mV at u_bank1 (200.373, 127.767)
  PASS  coverage     lines 99.358 % (at least 90), 2633 of 2650; branches 97.244 %, 1129 of 1161
  PASS  mutants      all 28 of 30 caught, control 17 of 20 caught
  PASS  drc          gds/wires 0 missing, gds/cells 0 differ, deck ran 258 rules

The project's own checks that followed all passed::

  PASS  flat timing: 6 of 6 sessions, worst setup +66.9 ps, worst hold +12.2 ps, extracted parasitics
  PASS  port budget: 3888 margins, least +116.7 ps (xo_discrepancy[5])
  PASS  clock report asd_top SS: every bank placement within 25 ps of its spine registers
  PASS  clock report asd_top FF: every bank placement within 25 ps of its spine registers
  PASS  ir split: VDD 0.880 + 0.437 (asd_bank) = 1.317 %; VSS 0.547 + 0.446 (asd_bank) = 0.993 %
  PASS  utilization asd_bank 54.0% (target 54% within 1 point)
  PASS  utilization asd_factor 51.4% (target 52% within 1 point)
  PASS  channels: widest plain channel 10.01 um (limit 12 um)
  PASS  scan asd_top: 9 chains, 300 bits through each with the traced delay and polarity
  PASS  reset_x: no X or Z on sym_ready, cw_valid, cw_last, pready, pslverr or prdata

The following table gives the main figures of the three runs.

=======================  =============  =============  =============
Figure                   asd_bank       asd_factor     asd_top
=======================  =============  =============  =============
Setup slack, SS          +134.9 ps      +73.5 ps       +133.3 ps
Hold slack, FF           +12.1 ps       +11.3 ps       +12.6 ps
IR drop, VDD / VSS       0.44% / 0.45%  0.24% / 0.26%  0.88% / 0.55%
Power (workload, TT)     28.2 mW        24.6 mW        158.5 mW
Placed cells             16,254         30,638         43,548
Lines / branches         99.5% / 98.8%  99.1% / 96.8%  99.4% / 97.2%
Mutants, all / control   27/30, 18/20   28/30, 20/20   28/30, 17/20
DRC violations           0              0              0
=======================  =============  =============  =============

The whole runs used the testbench of commit e152feb. The record times of the testbench (311f22f)
came later; ``make test`` ran the function checks of every level with them on a clean clone of
35587e3 and passed (CI, 16 min 48 s), where the factorization partition's mutants check caught 29
of 30 (tests/cases/mutants.rst). The whole runs were not repeated with them.

The flow's own final stage, which reads the SDC after the parasitics since 50a8799, read on the
same layouts: setup +129.4, +63.7 and +119.4 ps and hold +12.2, +12.4 and +12.7 ps for the bank,
the factorization partition and the top. Hold lies within 1.1 ps of sign-off's at every level.
Setup lies 5.5, 9.8 and 13.9 ps below sign-off's, because the router's extraction reads 7.7 to 9%
more capacitance than sign-off's own (runs/sdc_read_order.rst).

Earlier runs
============

Each level was run whole through ``signoff run signoff/LEVEL.toml --record
-j 6``, one run at a time, on the layouts of the rebudget pass
(flat_timing_rebudget.rst), from a clean checkout of the commit named in
the table below. runs/signoff.csv holds the figures that each recorded.

Partitions
==========

Both partitions gave SIGNOFF PASS. The first lines below are the bank's,
the second the factorization partition's::

  figures: ... setup_slack_ns=0.14979 hold_slack_ns=0.00988 timed_endpoints=7856 ...
  SIGNOFF PASS asd_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: ... setup_slack_ns=0.040078 hold_slack_ns=0.013883 timed_endpoints=18930 ...
  SIGNOFF PASS asd_factor: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The following table gives the main figures of both runs.

=======================  =============  =============
Figure                   asd_bank       asd_factor
=======================  =============  =============
Commit                   612fb4a        a36b4ae
Setup slack, SS          +149.8 ps      +40.1 ps
Hold slack, FF           +9.9 ps        +13.9 ps
Port skew, SS            34.8 ps        25.5 ps
IR drop, VDD / VSS       0.43% / 0.46%  0.27% / 0.25%
Power (workload, TT)     28.1 mW        24.6 mW
Placed cells             16,039         31,906
Lines / branches         99.5% / 98.8%  98.5% / 96.2%
Mutants, all / control   27/30, 18/20   26/30, 18/20
DRC violations           0              0
=======================  =============  =============

Both runs used the test cases from before commit 2172835, which added four
words to the budget and failures cases. With those, the factorization
partition's mutants check caught 28 of 30 and 20 of 20
(tests/cases/mutants.rst). The gate-level simulations of the partitions
were not run again with the added words.

Top, first run
==============

The first whole run of the top (commit 2172835, layout of the rebudget
pass) was stopped after gatesim, once the failures below were known and
fixed. slack, electrical, clocks, routing, lvs, grid, power, bench,
coverage and gatesim had passed::

  FAIL  structure    5 of 6 items passed, 71 s
          fail unread_input: 21 unread inputs not listed under [[allow]] ...: pwdata[10], pwdata[11], ...
  FAIL  crossings    4 of 6 items passed, 168 s
          fail unlisted/func: 1 crossings with no [[crossing]] entry: u_config_cdc.config_valid (clk) to ...
          fail synchroniser/rst_n: rst_n to core_reset_stage_n: stage 1 of 2 (core_reset_stage_n) must
               feed one flip-flop of its own clock and nothing else, ...
  FAIL  equiv        5 of 6 items passed, 964 s
          fail macros: 20 of 1380 macro inputs differ from the synthesised netlist: u_factor/scan_in[0], ...
  FAIL  rtl          4 of 6 items passed, 1508 s
          error registers: 303 of 7132 registers' next states are undecided, with differences elsewhere ...
  FAIL  ir           1 of 2 items passed, 1752 s
          fail drop/VDD: 1.9444 % (at most 1.5), 13.6 mV at u_bank3 (196.614, 33.639)

Synthesis had built the test-mode reset bypass (``test_mode ? rst_n :
synchronized``) as an OA222 cell with a consensus term (``rst_n |
synchronized``), so with ``test_mode`` held at 0 the raw reset still
reached the first flop of the reset pipeline. The bypass of both domains is
now ``asd_test_mux``, an inverter and an AO22 cell instantiated in the RTL,
through which ``test_mode`` at 0 blocks the bypassed input (commit 265c5ad).
The same commit lists the crossing of ``u_config_cdc.config_valid``, whose
synchronizer was in place but had no entry, and allows the 21 write data
bits that CONFIG ignores.

The 20 macro inputs were the partitions' ``scan_in`` pins, which scan
stitching rewires. They reach only scan inputs that ``scan_en`` at 0
deselects, and the comparison now holds them at 0 with ``scan_en`` and
``test_mode``. equiv then passed on the same layout
(``--only equiv``). The undecided registers of rtl were reported "with
differences elsewhere", the same pins, and were not run again separately.

With one source point where each M9 strap crosses a pad, the top's VDD drop
was 1.94% at the bank pins of ``u_bank3``, between two VDD pads. A pad
contacts the strap along its whole 16 um overlap, and with the sources
given every 2 um along it ``--only ir`` on the same layout gave 0.78%
(VDD) and 0.71% (VSS), within the top's 1.5% share.

The reset bypass change moved the top's placement, and its ECO round on the
extracted wires then repaired 46 slew and load misses. Its incremental
detailed route left 31 markers, 29 of them shorts on M6 between rerouted
nets and their neighbours, and extraction refused the layout (RCX-0577).
The ECO round now rips up the nets of each marker and routes them again.

Top, second run
===============

The top was built again from commit 0c92dfc, with the reset bypass of
kit cells, the flow repairing slew to 280 ps (the first build after the
bypass change left 46 slew and load misses that its ECO round could not
route cleanly), and the sources along the straps under each bump. Its ECO
round then found no limit miss. The whole run passed every check but
``levels``::

  FAIL  levels       0 of 2 items passed, 0 s
          fail asd_bank: no run of its own has judged this GDS; see 'signoff help levels'
          fail asd_factor: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL asd_top (not signed off): 28 passed; failed: levels; ...

The partitions' GDS had been streamed again in the top's build folder. With
the GDS that their own runs judged in its place, ``--only levels`` still
failed::

  fail asd_bank: build/signoff/asd_bank/report.json says PASS, but changed since: rtl/asd_top.sv

The partitions are tested where they stand in the top's bench, so the
change of ``asd_top.sv`` calls for their whole runs again, then the
top's. The main figures of the run are given in the following table.

=======================  ======================
Figure                   asd_top
=======================  ======================
Commit                   0c92dfc
Setup slack, SS          +52.0 ps
Hold slack, FF           +7.8 ps
Port skew, SS            13.7 ps
IR drop, VDD / VSS       0.27% / 0.40%
Power (workload, TT)     21.3 mW, top alone
Placed cells             43,643
Lines / branches         99.4% / 97.2%
Mutants, all / control   28/30, 17/20
DRC violations           0
=======================  ======================

``make check-ir-split`` on the three runs' reports passed::

  PASS  ir split: VDD 0.267 + 0.430 (asd_bank) = 0.697 %; VSS 0.395 + 0.462 (asd_bank) = 0.857 %,
        at most 2.0 %, each level within its share

Partitions on the current RTL
=============================

Both partitions were run whole again from commit 6c4af1a, in the top's
build folder and with the GDS that their first runs had judged, and gave
SIGNOFF PASS with the same figures as before. With the added test words
the factorization partition's mutants check caught 28 of 30 and 20 of 20,
and its coverage was 99.1% of lines and 96.8% of branches::

  SIGNOFF PASS asd_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS asd_factor: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's ``levels`` check then passed for both partitions on its own
(``--only levels``). The top's whole run was not repeated after them.
