..
   ----------------------------------------------------------------------------
   partition_ir_memories.rst -- supply straps over the partitions' memories
   ----------------------------------------------------------------------------

====================================
Partitions: supply over the memories
====================================

The second whole sign-off run of the routed bank (``signoff run
signoff/asd_bank.toml``) passed every check of the layout but ir::

  FAIL  ir  0 of 2 items passed
        fail drop/VDD: 0.88629 % (at most 0.5), 6.2 mV at u_mem3.u_macro (62.103, 48.192)
        fail drop/VSS: 0.90071 % (at most 0.5), 6.3 mV at u_mem3.u_macro (62.103, 47.424)

All four register files read the same drop, 6.2 mV, while the worst
standard cell read 2.2 mV. That points at the way into each memory, not at
the grid. A register file is 6.08 um wide, with VDD and VSS rails on M4
across it every 1.536 um. The core's M5 straps, 2.7 um apart, met each rail
once, so each memory drew its 2.1 mA through one M5 strap and one 1x2 via
for each rail.

The partitions' macro grid (``flow/lib/grid_partition.tcl``) now has M5
straps of its own over each memory, every 1.08 um, tied to the memory's M4
rails and to the M6 straps above. Before the change, it was tested on a
copy of the bank's flow in a scratch folder, through detailed placement:
the placement came out the same (+186.4 ps, 56.7%, 24.4% of the global
route's resources against 24.3%), and a static solve of the memories'
current alone, fed along every M6 strap, dropped from 1.41 mV to 0.39 mV at
the memories. Both partitions were then rebuilt from the floorplan.

The table below gives the bank's sign-off figures before and after.

=====================  ==============  ==============
Figure                 Core straps     Macro straps
=====================  ==============  ==============
ir_drop_pct            0.886           0.462
ir_drop_mv             6.2             3.232
power_mw               28.163          28.163
setup_slack_ns         0.16625         0.16706
hold_slack_ns          0.010499        0.010448
port_skew_ns           not read        0.02979
Checks passed          25              26
=====================  ==============  ==============

The bank now passes ir with 8% of its share to spare. Its port skew, the
spread of port registers' clock arrivals around their mean, is 29.8 ps
against sign-off's 30 ps, which leaves no room. The factorization
partition, which had passed ir at 0.26%, was rebuilt with the same grid.
Its whole run on the new grid is in factor_signoff_second.rst.
