..
   ----------------------------------------------------------------------------
   top_release_15.rst -- the mended top laid out at both grades
   ----------------------------------------------------------------------------

=====================================
Top of release 1.5, layout and checks
=====================================

1 Layout
========

The top's RTL changed in three places (runs/top_faults.rst and commit ac28144): the reset
stretch, the STATUS[1] pending flag and the counter snapshot outside the core reset. The
partitions' RTL and layouts are unchanged, and the top was laid out again from rtl/ at each
grade through the released stages, once. Its floorplan reads die, rows and every signal pin from
flow/asd_top/footprint.def, which scripts/footprint_def.py wrote from the routed top of release
1.2 (whose pins and outline release 1.3 kept). The pin placer would otherwise follow the new
netlist, as it moved 379 pins in the first layout of the 900 MHz grade. Before the first layout,
a run of the sign-off ``frozen`` check (ports, pins, pin order, outline) of release 1.2's routed
DEF against the footprint passed, and both top configurations now hold their layout to it.

The first layouts of commit a055d95 gave the following figures at the flow's final stage.

=========================  ===============  ===============
Figure                     830 MHz          900 MHz
=========================  ===============  ===============
Setup at SS                +98.4 ps         +98.3 ps
Hold at FF                 +13.0 ps         +13.7 ps
Cell area                  6,304.6 um2      6,147.4 um2
Global route overflow      5 edges          4 edges
Detailed route violations  0                0
=========================  ===============  ===============

2 Partition clock pins at 900 MHz
=================================

The own checks on the 900 MHz layout passed but for the clock report at SS, where u_bank3's
exchange registers came 27.7 ps after its spine registers, over the 25 ps limit.

::

   exchange  u_bank0       276.7     493.8       474.6       +19.2  met
   exchange  u_bank1       265.1     475.6       474.4        +1.2  met
   exchange  u_bank2       280.4     497.3       475.0       +22.3  met
   exchange  u_bank3       285.7     502.6       474.9       +27.7  over 25 ps

The clock stage balances each partition's ``clk`` pin on placement estimates, and left u_bank3
at +5.3 ps against 236 spine registers at 490.9 ps. On the routed and extracted layout the
spine registers came 16 ps earlier and the pin 6.5 ps later, and the bank's insertion is 5.5 ps
longer flat than alone, since its ``clk`` pin is driven through a longer wire than its own view
assumes. At 830 MHz the same steps left every placement within +14.4 ps.

The ECO round of the top (flow/asd_top/eco.tcl) now measures each pin on the extracted wires of
the filled layout, and a pin more than 12 ps off its exchange registers there gets the
delay-buffer masters that bring it nearest; a late one would also lose the buffer at the pin
where that buffer's delay is under twice the offset. Hold is repaired after the edits. At
900 MHz it found u_bank2 at +13.2 ps and u_bank3 at +16.8 ps, and the BUFx6f at the pin in place
of a BUFx4 brought them to -5.6 ps and -1.9 ps. At 830 MHz every pin lay within 6.3 ps, and the
layout came out the same as before, to the byte of its DEF.

The clock report on the layout after the edits is given below, at SS and FF.

::

   exchange  u_bank0       277.9     495.0       476.3       +18.7  met
   exchange  u_bank1       266.5     476.9       476.1        +0.8  met
   exchange  u_bank2       262.6     472.9       476.6        -3.7  met
   exchange  u_bank3       267.9     478.3       476.5        +1.8  met

   exchange  u_bank0       146.6     259.5       267.3        -7.8  met
   exchange  u_bank1       144.2     255.8       267.0       -11.2  met
   exchange  u_bank2       140.6     252.0       267.5       -15.5  met
   exchange  u_bank3       145.5     257.1       267.4       -10.3  met

The flow's final setup moved from +98.3 ps to +98.0 ps and hold stayed at +13.7 ps. u_bank0
stays at +18.7 ps, under the tolerance of the ECO round, and is the placement nearest the limit.

3 Whole pass
============

One pass on a clean checkout of commit 7a8a374, with build/ a link to an empty folder under
/var/cache, ran ``make signoff SIGNOFF_RECORD=--record`` from 00:02 to 00:50 UTC and ``make
signoff-900 SIGNOFF_RECORD=--record`` from 00:50 to 01:29 UTC on 24 December 2026. Both ended
with exit 0: SIGNOFF PASS on all six configurations, and every own check passed. The record is
runs/signoff.csv of commit 68370d8. The partitions' layouts came out the same as those of the
development build, and their sign-off figures equal the earlier record.

The figures of the tops are given in the following table. Slack and power come from the whole
sign-off runs, the rest from the own checks of the same pass.

========================================  ==============================  ==============================
Figure                                    830 MHz                         900 MHz
========================================  ==============================  ==============================
Top setup / hold (sign-off)               +104.9 / +13.0 ps               +98.1 / +13.7 ps
Frozen ports, pins, pin order, outline    0 changes                       0 changes
Flat setup / hold                         +72.9 / +10.7 ps                +43.9 / +12.3 ps
Least partition port margin               +105.3 ps (xo_discrepancy[3])   +134.4 ps (cand_valid)
Bank against spine, SS                    -1.5 to +14.4 ps                -3.7 to +18.7 ps
Bank against spine, FF                    -13.3 to -10.2 ps               -15.5 to -7.8 ps
IR summed, VDD / VSS                      1.318% / 0.993%                 1.428% / 1.076%
Power at TT, workload                     158.6 mW                        172.0 mW
Scan shift on final.v                     9 chains, 0 bits wrong          9 chains, 0 bits wrong
Parent views                              0 faults                        0 faults
========================================  ==============================  ==============================

Release 1.4's top had +32.9 ps at 900 MHz. The new top's worst sign-off path lies elsewhere, and
its synthesis gave 32,369 cells against 32,232, so the two layouts are not a like-for-like
comparison of the three mends. At 830 MHz the top went from +86.1 ps to +104.9 ps.

Not run: the sign-off runs of release 1.3's ECO configuration (signoff/asd_top_eco.toml), whose
build is no longer made, and any simulation of test mode (review row E6).
