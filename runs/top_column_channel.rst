..
   ----------------------------------------------------------------------------
   top_column_channel.rst -- top global route at the column channel
   ----------------------------------------------------------------------------

========================================
Top global route at the column channel
========================================

Cause
=====

The top's global route ended with 14 gcell edges over the adjusted capacity
(10% of each layer held back), each by one track. Eight lay at x = 149.3 to
151.1 um and y = 63.8 to 73.5 um, where the spine's south half meets the
column channel between ``u_bank2`` and ``u_bank3`` (closure_factor_route.rst,
section "Where the top's edges lie"). The nets that the congestion report
names on those edges were read with their pins. Most are driven from the
spine's west half (x = 77 to 107 um) and load gates at x = 153 to 157 um
inside the column channel, and several end on scan inputs of the
re-encoder's ring flops there::

  net4459: rebuffer4459/Y@107.1,66.7 _48950_/B2@157.4,55.6 _48905_/B2@157.2,55.1 ...
  net9189: rebuffer9189/Y@119.2,69.9 u_reencode.ring\[59\]\[6\]$_DFF_P_/D@153.0,21.9

Global placement had put 179 of the ring's 600 flops, with their input
logic, into the column channel, 90 um from the rest of the ring and from the
lanes that read it, which sit in the west region. The channel is free of
placement blockages, so it was the nearest free row area once the spine's
west half reached the target density of 0.70. Every wire from those cells
to the west turns into the spine at the channel's mouth.

Fix
===

A soft placement blockage covers each column channel, north and south of
the spine, between the banks' outlines (flow/asd_top/floorplan.tcl). Global
placement keeps out of it, and the detailed placer, repair and the clock
tree may still use it. All 600 ring flops are now placed in the west region,
and in the final layout of the whole pass the column channels hold only taps, seven buffers and
one inverter.

Results
=======

The table compares the top's layout of the current files (before) with the
same layout with the blockage (after). Both ran from the partitions of one
build on commit d8f9873, to the top's final stage, with the flow's figures
at SS and FF on the extracted final parasitics. The flat timing, port budget
and clock report of the after run were made with ``make flat-timing
port-budget clock-report`` on that build. The port margin of the before run
is that of the whole pass of 880f727 (runs/signoff_whole.rst), whose layout
files are the same.

=============================================  ============  ============
Figure                                         Before        After
=============================================  ============  ============
Edges over the reserve, first route            15            6
Edges over the reserve, after the repairs      14            5
Ring flops in the column channels              179           0
Top cell area at global route (um2)            6,296.2       6,366.0
Top cell area, final stage (um2)               6,340.0       6,418.1
Setup slack at global route (ps)               +58.0         +67.5
Setup slack, final stage (ps)                  +93.0         +84.7
Hold slack, final stage (ps)                   +15.8         +13.2
Detailed route violations, final stage         0             0
Least port margin of 3,888 (ps)                +95.2         +133.0
Flat timing, worst setup and hold (ps)         +72.9, +10.7  +72.9, +10.7
=============================================  ============  ============

The five edges that remain lie on the east edge of ``u_buffer1`` at
x = 62.1 um (four) and on its pin edge at x = 45.0 um (one), where the
buffer's obstruction leaves one to eight tracks in the gcell that holds its
edge::

  bbox = (62.1300, 63.8400) - (62.7000, 64.4100)   capacity:1 usage:2 congestion:1
  bbox = (45.0300, 88.3500) - (45.6000, 88.9200)   capacity:6 usage:7 congestion:1

They were not changed. The detailed router routes them without a violation.
The top's own worst setup slack is 8.3 ps lower and its worst hold 2.6 ps
lower, and both stay above every margin. The flat worst paths lie inside
the factorization partition and did not move.

The whole pass of commit 5426568 built the same top layout from an empty build folder and gave
SIGNOFF PASS at every level, with the top's setup slack at +86.1 ps and its hold slack at
+13.1 ps at sign-off (signoff_whole.rst).
