..
   ----------------------------------------------------------------------------
   sdc_read_order.rst -- constraints read after the parasitics in the flow
   ----------------------------------------------------------------------------

=====================================
Constraints read after the parasitics
=====================================

The final stage of every level (flow/lib/final.tcl) writes the routed
netlist and SPEF and times the level at SS, TT and FF, and the view stage
(flow/lib/abstract.tcl) writes each level's LEF and Liberty views from the
same database. Both stages read the SDC before the SPEF, while the flat
timing (scripts/flat_timing.tcl) and the sign-off command read it after the
parasitics. All figures below come from one build of checkout 251cd7b, the
one in which the sign-off reports under build/signoff were made (its scripts
name the folder asd-build2): the whole runs of ``asd_bank`` and
``asd_factor``, which gave SIGNOFF PASS, and the top's whole run, which
failed the ``levels`` check only (signoff_whole.rst). The build was copied
before this work and only the stages named in section 2 were run again.

1. Cause
========

Each port budget counts from the register whose clock arrival lies nearest
the mean of its clock (``at_mean_arrival`` in the SDC). That register is
chosen from the arrivals at the time the SDC is read. Read before the SPEF,
the arrivals have no wires, so the register chosen need not be the one
nearest the mean once the wires are annotated, and every port delay moves
with it. The registers that each stage chose at SS are given in the table
below, with the register that sign-off chose in its SS session.

==========  ===============================  ===============================  ===============================
Level       Final stage, SDC first           Final stage, SPEF first          Sign-off, SS
==========  ===============================  ===============================  ===============================
asd_bank    ``u_discrepancy.weighted_q[0]``  ``product[86]``                  ``own_delay[76]``
asd_factor  ``u_expand.history1[20]``        ``locator[19][3]``               ``skid_kind[0]``
asd_top     ``u_rx.beat_data[12]``           ``u_reencode.result_z[7][4]``    ``u_score.u_eval.r2_word[0]``
==========  ===============================  ===============================  ===============================

2. Change
=========

The final stage now reads the routed database, writes the database, DEF and
netlist, extracts and writes the SPEF, reads it with ``read_spef -corner``
for each of SS, TT and FF, and only then sets ``clock_tree_built``, reads
the SDC and propagates the clocks. The view stage reads its corner's
Liberty views, the database and the SPEF, and then the SDC. It also reads
the partitions' views at its own corner, so that the top's views can be
written (``make abstract-asd_top``).

The final stage was run again on the copied build with ``make
route-asd_bank`` and ``make route-asd_factor``, and at the top with ``make
PLACE_THREADS_asd_top=4 -o build/asd_top/11_eco.odb route-asd_top``. Their
stamps showed beforehand that no earlier stage would run. The views were
written again with ``make abstract-LEVEL``, the GDS with ``make
gds-LEVEL``, and the flat timing and port budget with ``make port-budget``.

The SPEF, netlist and DEF of every level came out byte for byte as before,
and so did the six Liberty views and both LEF abstracts of the partitions,
because the views do not carry port delays. The top's layout and its
sign-off run therefore rest on unchanged partition views. The flat timing
summaries and the port-budget table also came out unchanged.

3. Results
==========

The following table gives the final stage's worst setup slack at SS and
hold slack at FF against sign-off's worst of both modes (ps). The sign-off
figures are ``setup_slack_ns`` and ``hold_slack_ns`` of
build/signoff/LEVEL/report.json, and the last column is the final stage
after the change less sign-off.

==========  ============  ==========  ==========  ==========  ==========
Level       Check         Before      After       Sign-off    Difference
==========  ============  ==========  ==========  ==========  ==========
asd_bank    setup, SS     +135.5      +137.4      +149.8      -12.4
asd_bank    hold, FF      +10.0       +10.0       +9.9        +0.1
asd_factor  setup, SS     +25.5       +25.5       +40.1       -14.6
asd_factor  hold, FF      +14.4       +14.4       +13.9       +0.5
asd_top     setup, SS     +60.5       +47.4       +52.0       -4.6
asd_top     hold, FF      +7.0        +7.0        +7.8        -0.8
==========  ============  ==========  ==========  ==========  ==========

Hold agrees within 5 ps at every level. Setup agrees at the top but not in
the partitions. The final logs of the bank read, before and after::

  corner   ss setup 135.54 ps, hold 26.89 ps
  corner   ss setup 137.37 ps, hold 26.89 ps

and sign-off's reports of the bank, the factorization partition and the
top::

  setup/func/SS 0.14979 ns (at least 0), rst_n to u_gate_product.u_cell/ENA
  output_setup/func/SS 0.17262 ns (at least 0), xo_coef[35]$_DFF_P_/QN to xo_coef[35]
  setup/func/SS 0.040078 ns (at least 0), rst_n to u_candidate.second[14][8]$_DFFE_PP_/D
  setup/func/SS 0.051999 ns (at least 0), sym_valid to u_rx.u_beat_gate.u_cell/ENA

The top's setup moved by 13 ps, because its chosen register is now clocked
13 ps later (543.5 against 530.4 ps at SS) and the worst path starts at an
input port (``sym_valid`` into the clock gate ``u_rx.u_beat_gate``, the same
path as sign-off's). Its new figure matches the top ports of the flat
timing (+47.4 ps in func at SS).

4. Remaining differences
========================

Diagnostic sessions of the router's timer separated the remaining causes.
Each timed one level's final database at one corner in a session of its
own, in the new order, with either the flow's SPEF or sign-off's own
(build/signoff/LEVEL/parasitics), and with the flow SDC or the func SDC.
The script of these sessions was not kept in the project. The table below
gives their worst slack (ps).

==========  ============  ====================  ========================  ==========
Level       Check         Flow SPEF, flow SDC   Sign-off SPEF, func SDC   Sign-off
==========  ============  ====================  ========================  ==========
asd_bank    setup, SS     +138.0                +141.0                    +149.8
asd_bank    hold, FF      +10.0                 +9.8                      +9.9
asd_factor  setup, SS     +25.5                 +37.3                     +40.1
asd_factor  hold, FF      +14.4                 +13.9                     +13.9
asd_top     setup, SS     +47.4                 +52.0                     +52.0
asd_top     hold, FF      +7.0                  +7.7                      +7.8
==========  ============  ====================  ========================  ==========

Three causes remain, in order of size.

The router's extraction, with the kit's one rule set, gives more
capacitance than sign-off's own extraction of the same database: 16.22
against 14.88 pF summed over all nets in the bank (+9.0%), 65.78 against
61.09 pF in the factorization partition (+7.7%) and 90.72 against 83.87 pF
at the top (+8.2%). On the factorization partition's worst path of the
flow (``u_candidate.discrepancy[6]`` to ``u_candidate.product[5][5]``,
register to register) this costs 16.5 ps (+25.5 against +42.0 ps). With
sign-off's SPEF the partition's worst setup is 2.8 ps from sign-off's, on
``rst_n`` paths. At the top the extraction accounts for the whole 4.6 ps.

The bank's worst path in the flow ends at an output port, where the
router's timer and sign-off count the output delay differently. With
sign-off's SPEF the router's timer gives ``rst_n`` into
``u_gate_product.u_cell`` +149.7 ps (sign-off +149.8 ps), but
``xo_coef[35]`` +141.0 ps, against sign-off's +172.6 ps on the same port.
The router's timer counts the output delay from the chosen register's
early clock arrival with the reconvergence credit (1,421.6 ps less
10.3 ps), while sign-off's report counts it from that register's arrival
as launched (1,463.6 ps, no credit). On ``xo_coef[35]`` this accounts for
31.6 ps.

The final stage times SS, TT and FF in one session, so it chooses one
register for all three corners, where sign-off chooses one for each corner
(``own_delay[76]`` at SS and ``product[67]`` at FF in the bank). This moved
no figure by more than 0.6 ps here.

Of the bank's 12.4 ps, 0.6 ps therefore come from the corners, 3.0 ps from
the extraction and 8.8 ps from the output ports. Of the factorization
partition's 14.6 ps, 11.7 ps come from the extraction.

5. Views
========

The view stage writes each corner in a session of its own, one run of the
router for each corner from the abstract rule of the Makefile, with
``asd_views`` set so that every level's SDC leaves out
``set_driving_cell``. The top's
views are written the same way, with the partitions' views of the same
corner. In the top's views the SDC's exceptions that end with ``-to`` (the
crossing bounds and the reset bound) are not kept.

6. Closure pass
===============

On the layouts of the closure pass (commit e152feb, runs/signoff_whole.rst) the flow's final
stage and the whole sign-off runs gave the figures in the following table, in ps.

==========  ============  ===============  ==========  ==============
Level       Setup, flow   Setup, sign-off  Hold, flow  Hold, sign-off
==========  ============  ===============  ==========  ==============
asd_bank    +129.4        +134.9           +12.2       +12.1
asd_factor  +63.7         +73.5            +12.4       +11.3
asd_top     +119.4        +133.3           +12.7       +12.6
==========  ============  ===============  ==========  ==============

Hold agrees within 1.1 ps at every level. Setup agrees within 5 ps at none: the flow reads
5.5 to 13.9 ps less, the same side and size as the extraction difference of section 4. The
final stage now takes its SPEF from the open OpenROAD, which extracts as sign-off does;
extraction.rst gives the cause, the change and the figures of the next whole pass.

7. Not checked
==============

* The sign-off command was not run again. The DEF that it reads is
  unchanged and the partitions' views are unchanged. The GDS of every level
  was written again from unchanged DEF files.
* TT figures and the shift mode were not compared on their own. Sign-off's
  worst setup lies in func at every level and its worst hold is the same in
  both modes.
* Why the router's timer gives the factorization partition's register
  path 5.5 ps less than sign-off with the same SPEF (+42.0 against
  +47.5 ps) was not traced.
* The difference between the two extractions was compared only as summed
  capacitance and on single nets, not by layer or rule.
* The top's layout stages were not run again.
* The top's new views have not been read by a parent, nor compared with the
  top's own timing.
* The 2.8 ps left on the factorization partition's ``rst_n`` paths with
  sign-off's SPEF were not traced.
