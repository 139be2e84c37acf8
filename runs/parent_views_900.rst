..
   ----------------------------------------------------------------------------
   parent_views_900.rst -- views of the 900 MHz grade read by a parent
   ----------------------------------------------------------------------------

================================================
Top: views of the 900 MHz grade read by a parent
================================================

``make grade-parent-views`` ran at commit 43aecf0 on the grade's layouts of ``make grade-layout``
in build/g900, whose asd_top_ss.lib has the sha256 521eb8e642fb3492... The parent is that of the
run record of release 1.2's views, with the grade's patched copy of its SDC
(build/g900/constraints/asd_parent.sdc), in which ``clk`` has a period of 1,111.1 ps and the three
``set_max_delay`` lines a bound of 1111.1. The flat side read the grade's final.v and SPEF of all
three levels. The check held that SDC to the integration notes, section 11.1. The four sessions
ran one after the other at four threads in 33 s.

Results
=======

The check passed with 0 faults::

  parent views ss setup: 261 port bits, 225 agrees, 14 explained, 22 untimed
  parent views ss setup: difference from -1.5 ps (cw_data[40]) to 447.1 ps (rst_n), tolerance 5 ps
  parent views ff hold: 261 port bits, 226 agrees, 11 explained, 24 untimed
  parent views ff hold: difference from -0.2 ps (cw_data[10]) to 11.7 ps (paddr[10]), tolerance 5 ps
  PASS  parent views: 0 faults, table build/g900/views/parent/parent_views.csv

No port is pessimistic by more than 5 ps. The untimed ports are those of release 1.2,
``pwdata[31:13]``, ``pwdata[11:10]`` and ``test_mode`` at both corners, and ``rst_n`` and
``presetn`` at FF.

The 25 ports over 5 ps are given in the following table, with the shares that
scripts/parent_views.py found on their flat paths. Each is within its bound, so the script
explains every one of them.

======  ===============  ==============  =================  ==================  ===============
Corner  Ports            Optimistic by   Inputs switching   Clock latency       Bound
                                         together           ignored
======  ===============  ==============  =================  ==================  ===============
SS      rst_n            447.1 ps        10.3 ps            437.1 ps            448.4 ps
SS      presetn          62.7 ps         0.3 ps             63.0 ps             64.3 ps
SS      paddr[11:0]      10.6 to 28.0    21.3 to 38.4 ps    \-                  22.3 to 39.4 ps
FF      paddr, 10 bits   5.5 to 11.7 ps  5.4 to 11.6 ps     \-                  6.4 to 12.6 ps
FF      penable          5.7 ps          5.6 ps             \-                  6.6 ps
======  ===============  ==============  =================  ==================  ===============

The ``paddr`` bits at FF are ``paddr[1:0]`` and ``paddr[11:4]``. ``paddr[3:2]`` are within 5 ps
there. Against release 1.2's views, the excess at ``rst_n`` is 26.7 ps larger, and its shares
grew by 23.8 ps for the clock arrival at the register that ends the flat path and by 3.0 ps for
the inputs switching together. The paths themselves were not reported in this run, so the record
gives no cause for those changes beyond the script's shares.

Failing case
============

The same tables held to section 9.5 of the integration notes, whose bounds are 1204.8, failed on
the three ``set_max_delay`` lines, which the grade's SDC gives at 1111.1::

  python3 scripts/parent_views.py build/g900/views/parent --doc doc/integration.rst --section 9.5 \
    --sdc build/g900/constraints/asd_parent.sdc --output build/g900/views/parent_section/parent_views.csv
  FAIL  parent views: 3 faults, table build/g900/views/parent_section/parent_views.csv

The case is not a make target, since it needs the grade's tables.

``make check-bad-parent-section`` holds the release's parent SDC to section 11.1 in the same way,
and fails as it must on the three bounds.
