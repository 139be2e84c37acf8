..
   ----------------------------------------------------------------------------
   partition_ir.rst -- early static IR drop inside the partitions
   ----------------------------------------------------------------------------

===============================
Partitions: early IR estimate
===============================

``make ir-asd_bank`` and ``make ir-asd_factor`` solve a placed partition's
own grid, fed where the top's M7 straps will land on its M6 supply straps:
a source every 10 um along each M6 strap. The memories draw the
specification's powers, and the cells the SS Liberty's power at the timer's
default activity, which is pessimistic. The supply is taken as 0.70 V. The
specification's share inside a partition is 0.5%.

The first runs used M5 and M6 straps every 5.4 um, the kit's usual pitch.
Both partitions missed the share, the factorization partition by far, so
both pitches were halved to 2.7 um. The bank placed exactly as before, and
the factorization partition's setup slack moved from +42.1 to +59.7 ps. The
global route's usage rose by 1.5 points in the bank.

The table below gives the worst drop of each rail, on the current RTL.

============  ============  ==============  ==============  ================
Partition     Cell power    M5/M6 5.4 um    M5/M6 2.7 um    GR usage at 2.7
============  ============  ==============  ==============  ================
asd_bank      31.3 mW       1.05% / 1.04%   0.28% / 0.27%   24.3%
asd_factor    74.3 mW       4.09% / 4.74%   1.46% / 1.52%   31.6%
============  ============  ==============  ==============  ================

The bank now meets its share. The factorization partition does not, at a
cell power density of 17 uW per um2 of cells, twice the bank's. The next
step is a power figure from the testbench's workload at TT, which sign-off
uses, before the grid is made denser still or fed from more M7 straps.

Not checked: current density, and the drop with the top's own share added.
