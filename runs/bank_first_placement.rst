..
   ----------------------------------------------------------------------------
   bank_first_placement.rst -- first synthesis and placement of the bank
   ----------------------------------------------------------------------------

====================================
Bank: first synthesis and placement
====================================

The bank RTL (``asd_bank`` with its controller, discrepancy unit and lanes)
was synthesized as soon as it compiled, and taken through floorplan, scan
swap, global placement, scan stitch and detailed placement. The run used the
flow's own scripts in a scratch build folder, before the design JSON of the
bank existed, with a file list of the same seven sources.

Synthesis gave 12,107 cells, 1,582 of them registers, for 1,993 um2 with the
four register files (1,664 um2 of cells), and estimated the clock met with
5 ps to spare. That is about half the 22,000 cells of the first estimate, so the outline
derived from the area at 54% (with the scan flops' growth of 115 um2 counted)
is 74.8 x 56.2 um, not 84 x 62 um. The four register files stand along the
north edge turned MY, and the 381 exchange pins and ``clk`` fit on the south
edge between 40% and 98% of its width.

The table below gives the placed figures at SS, with ideal clocks, 5% OCV and
36 ps of uncertainty.

==================  ==========  ===================================
Figure              Value       Note
==================  ==========  ===================================
Setup WNS / TNS     +172.7 / 0  worst: xo_discrepancy flop to port
Hold WNS            -6.4 ps     no hold repair before the tree
Utilization         56.7%       of the free core, scan flops in
Global route usage  22.6%       no overflow after rerouting
Chains              4 x 395     spread 0.3%
==================  ==========  ===================================

The worst paths run from the discrepancy registers to the ``xo_`` ports, whose
budget leaves 422 ps inside the bank. They meet it by 173 ps before the
clock tree. The same database passed the flow's checks (constraints,
endpoints, macros, supplies) and the equivalence check of its stitched
netlist against the RTL, with scan held off.

Not checked here: clock tree, routing, hold repair, and the other corners.
