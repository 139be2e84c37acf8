..
   ----------------------------------------------------------------------------
   top_ir_estimate.rst -- early static IR drop of the placed top
   ----------------------------------------------------------------------------

======================
Top: early IR estimate
======================

``make ir-asd_top`` solves the top's grid on the placed database before any
routing, from sources at the bumps: 16 um pads, one of each rail every
40 um, the two rails offset by 20 um. The memories draw the
specification's powers (5 mW for each 256x128 buffer). The partitions'
abstracts carry no power, so each was given its memories plus its cell area
at the top's own density of logic power. That density came from the SS
Liberty at the timer's default activity, 8.2 uW per um2 of cells, which is
a pessimistic guess, and the supply was taken as 0.70 V.

The first run, on the RTL snapshot with the 20 um spine and M5 and M6
straps every 5.4 um, missed the specification's 1.5% top share by more than
twice. Its worst VDD point lay among the top's own cells in the west region,
at (64, 122) um beside u_bank0's west edge. The M5 and M6 pitch was then
halved to 2.7 um at all three levels (partition_ir.rst), and the run repeated
with the 35.5 um spine.

The table below gives both runs.

==================  =============  =============  ===================================
Figure              M5/M6 5.4 um   M5/M6 2.7 um   Note
==================  =============  =============  ===================================
Top cells           55.6 mW        56.5 mW        about 6,800 um2, taps included
Each bank           21.4 mW        21.5 mW        6 mW of it in the register files
Factorization       43.8 mW        44.0 mW        8 mW of it in the memories
VDD worst drop      3.75%          2.14%          of 0.70 V
VSS worst drop      4.60%          1.99%
==================  =============  =============  ===================================

The worst VDD point of the second run lies in the spine's west end, at
(76, 86) um. The top still misses its 1.5% share. The estimate is only a guide: the power
rests on a default activity at SS, not on the testbench's workload at TT,
and the partitions' current is spread over their supply pins as if their
power were uniform. The top's own grid (M1 and M2 rails, M5 and M6 straps
every 5.4 um, M7 to M9 every 10 um) is the first thing to revisit, with a
power figure from the workload.

Not checked: the partitions' own drop (their 0.5% share), and current
density.
