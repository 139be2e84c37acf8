..
   ----------------------------------------------------------------------------
   top_flat_timing.rst -- routed levels timed flat, and the exchange clocks
   ----------------------------------------------------------------------------

======================================
Top: flat timing of the routed levels
======================================

The routed top of top_route_first.rst (second table, right column) was
timed with the routed partitions linked in, each level with its own
extracted SPEF, in two ways.

``make flat-timing`` with the routed netlists and SPEF files given on the
command line (``FLAT_NETLISTS``, ``FLAT_SPEF_*``, ``FLAT_PARASITICS`` and
``FLAT_PROPAGATED=1``) reported::

  flat timing: worst setup -357.1 ps (SS), worst hold -252.5 ps (FF)
  flat timing: u_bank0 ports worst setup 209.8 ps, worst hold 42.3 ps, 0 negative, 3 untimed in func
  flat timing: u_bank1 ports worst setup 307.4 ps, worst hold 53.5 ps, 0 negative, 3 untimed in func
  flat timing: u_bank2 ports worst setup 247.6 ps, worst hold 32.2 ps, 0 negative, 3 untimed in func
  flat timing: u_bank3 ports worst setup 323.2 ps, worst hold 38.8 ps, 0 negative, 3 untimed in func
  FAIL  flat timing: worst setup -357.1 ps, worst hold -252.5 ps, 0 bank ports negative ...

Every failing path runs between a top-level port and a register (scan_out[0]
at -357.1 ps, cw_valid, sym_ready, and scan_in[2] at -252.5 ps of hold).
The check reads the SDC without ``clock_tree_built`` set, so the port
delays count from the ideal clock edge while the registers see some 500 ps
of tree. Those figures measure the check's set-up, not the layout. The
check is not the layout's to change, and it was left as it is.

A timing session of the same netlists and SPEF files, with the top's flow
SDC read after ``set ::clock_tree_built 1`` as the flow's own stages do,
one corner a session, gave the figures in the table below. The script of
that session was not kept in the project.

==============================  ================  ================
Figure                          SS                FF
==============================  ================  ================
Worst setup, whole design       +37.0 ps          not read
Worst hold, whole design        +17.3 ps          not read
``xi_`` setup, worst bank       +348.2 (u_bank0)  +782.2 (u_bank0)
``xi_`` hold, worst bank        +232.4 (u_bank3)  +110.0 (u_bank1)
``xo_`` setup, worst bank       +209.8 (u_bank0)  +703.0 (u_bank0)
``xo_`` hold, worst bank        +97.2 (u_bank0)   +32.2 (u_bank2)
Spine registers, mean clock     536.7 ps          287.4 ps
Bank port registers, mean       457.7 to 464.8    242.7 to 251.1
==============================  ================  ================

The worst setup path of the whole design lies inside u_factor
(``u_expand.chosen_root[1]``). The exchange meets setup and hold with
room in every placement.

The top's tree is meant to give spine registers and bank port registers
the same mean arrival. It does not: the bank port registers are clocked
72 to 79 ps before the 427 spine registers at SS, and 36 to 45 ps before at
FF. The tree builder reads each bank's own latency from its view, whose
``max_clock_tree_path`` arc at SS runs from 235.5 to 304.3 ps over its
slew index. That arc is the latest register's latency, while the routed
bank's registers have a mean arrival of 232.8 ps (clock_latency_ns in the
bank's sign-off run), so a tree balanced to the arc clocks the banks'
registers early by the difference. A latency target for the partition pins
taken from the banks' mean, rather than from the arc, is the fix to try
next. The exchange's hold slack of 32 ps or more at FF leaves room
for that change.

The top's 4,838 hold cells were counted by the pin that each chain of them
ends on: 2,331 end on scan inputs (SI) and 1,634 on register data inputs
(D), and none of the larger groups ends on a partition pin. The scan paths
are the shift paths that the flow's constraints leave free (scan_en is not
held), with a spread of 285 ps in the top's tree latency.
