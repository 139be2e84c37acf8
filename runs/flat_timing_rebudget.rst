..
   ----------------------------------------------------------------------------
   flat_timing_rebudget.rst -- routed flat timing and the port rebudget
   ----------------------------------------------------------------------------

==============================================
Flat timing of the routed design and rebudget
==============================================

The whole design was rebuilt from commit e3dc913 with the starting port
budgets (bank ``xo_`` and ``xi_`` at 65% each, factorization ``poly_`` at
40% and ``cand_`` at 60%), routed to GDS at every level, and timed flat by
``make flat-timing`` (scripts of commit ae5be22). Each session reads the
three routed netlists, the top's SPEF, the bank's SPEF once for each of
the four placements and the factorization partition's SPEF, with the SDC
read after the clock tree is built. The memories have typical views only,
so figures on paths through them are estimates. No worst path below
passes through a memory.

The first run passed in every session::

  PASS  flat timing: 6 of 6 sessions, worst setup +37.0 ps, worst hold +9.1 ps,
        extracted parasitics, memories by typical view

The shift mode with ``scan_en`` left free (review item R2) found no
register without a clock, and every path from ``scan_en`` met setup by
221.0 ps and hold by 57.1 ps. The first version of that session also
freed ``test_mode`` and failed on one path from ``test_mode`` to ``pready``
(-4,556 ps), which crosses from ``clk`` to ``pclk`` and only exists when
``test_mode`` toggles in mid-test. The session now holds ``test_mode`` at
1, its value throughout shift and capture.

Rebudget
========

``make port-budget`` joins each port's budget with its slack in the
partition alone and flat in every placement, and estimates the time used
outside the partition as the budget plus the slack alone minus the flat
slack. runs/port_budget_before.csv holds every port of both partitions
from the first run, and runs/port_budget_after.csv the same after the
rebudget. The worst port of each group is summarized in the following
table (ps).

=========  ===========  ==========  ==============  ================
Group      Budget       Alone       Outside, most   Budget after
=========  ===========  ==========  ==============  ================
``xo_``    65% (783.1)  +156.1      732.3           68% (819.3)
``xi_``    65% (783.1)  +165.8      657.8           62% (747.0)
``poly_``  40% (481.9)  +261.3      574.4           54% (650.6)
``cand_``  60% (722.9)  +76.7       484.2           46% (554.2)
=========  ===========  ==========  ==============  ================

The bank's two directions keep their sum of 130% of the period, and the
split now leaves each about 88 ps beyond the worst time used outside.
``poly_ready`` had used more outside than its 40%, on its way to the
readout on the spine, while ``cand_`` used less than its 60%. The
factorization budgets now leave each interface about 75 ps beyond its
worst.

After the rebudget
==================

The bank, the factorization partition and the top were built again from
the new constraints and timed flat with the same scripts. Every session
passed again::

  PASS  flat timing: 6 of 6 sessions, worst setup +25.5 ps, worst hold +5.7 ps,
        extracted parasitics, memories by typical view

The following table gives the worst flat slack of each group in mode func,
setup at SS and hold at FF (ps): before the rebudget (B), after it on the
top of commit 612fb4a (A), and on the final top of commit 0c92dfc (F),
built after the changes of signoff_whole.rst.

==========  =========  =======  =======  =======  =======  =======  =======
Placement   Group      Setup B  Setup A  Setup F  Hold B   Hold A   Hold F
==========  =========  =======  =======  =======  =======  =======  =======
u_bank0     ``xo_``    +209.8   +122.6   +196.0   +42.3    +67.5    +72.6
u_bank0     ``xi_``    +348.2   +350.2   +356.4   +121.8   +107.4   +138.5
u_bank1     ``xo_``    +307.4   +218.2   +307.6   +53.5    +56.6    +63.5
u_bank1     ``xi_``    +487.3   +484.4   +510.6   +110.0   +84.7    +97.8
u_bank2     ``xo_``    +247.6   +109.1   +195.6   +32.2    +66.1    +68.4
u_bank2     ``xi_``    +398.4   +353.3   +348.5   +131.8   +109.2   +139.5
u_bank3     ``xo_``    +323.2   +126.2   +264.3   +38.8    +42.1    +31.0
u_bank3     ``xi_``    +535.1   +505.2   +481.4   +110.7   +94.2    +121.0
u_factor    ``poly_``  +314.4   +373.7   +138.3   +83.4    +84.1    +66.6
u_factor    ``cand_``  +368.2   +254.2   +170.6   +75.8    +112.5   +102.9
==========  =========  =======  =======  =======  =======  =======  =======

On the final top the whole design meets by +25.5 ps of setup and +7.0 ps
of hold flat, and runs/port_budget_after.csv is taken from it. In the shift
mode with ``scan_en`` free no register is without a clock, and the paths
from ``scan_en`` meet by 258.8 ps of setup and 51.2 ps of hold.

In the bank alone the worst ``xi_`` port gained 62 ps (+228.0) and the
worst ``xo_`` port lost 18 ps (+138.0), less than the 36 ps that its
budget moved, because the layout shortened those paths. Flat, the ``xo_``
ports lost about 100 ps in every placement. The top's new layout spends
it between the bank pins and the pivot registers (the time used outside
rose from 732 to 872 ps). The top's own repair stops once its paths meet
the partitions' views, so it leaves slack that the views show it as
room. Every port still met with at least 109 ps of setup and 42 ps of
hold slack flat. On the final top every bank port meets by at least
195.6 ps of setup and 31.0 ps of hold, and the factorization ports by
138.3 ps and 66.6 ps.

The factorization partition's global route now ends with 4,078 gcell
edges over the capacity that it leaves to the detailed router (4,466
tracks, all edges with free tracks left), against 41 before. The
tightest area lies 14 um inside the west edge at y = 41 um, where the
``poly_`` inputs, now with 14% less of the period inside, are buffered
near their pins. The detailed router closed it with no violation. The
table of runs gives both passes (``pass_first`` and ``pass_rebudget``).

On the top of 612fb4a the bank's port registers were still clocked about
60 ps before the spine registers at SS (442 against 502 ps, mean) and 23 ps
before at FF, and on the final top 68 to 75 ps before at SS (439 to 446
against 514 ps). The worst hold of the whole design was +5.7 ps
(``scan_in[2]`` to a spine scan input) and is +7.0 ps on the final top,
below the 10 ps margin that each level repairs hold to.
