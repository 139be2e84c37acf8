..
   ----------------------------------------------------------------------------
   top_eco_first.rst -- first ECO round of the routed top
   ----------------------------------------------------------------------------

=========================
Top: first ECO round
=========================

``signoff run signoff/asd_top.toml --only slack,electrical,clocks --out
build/signoff-try/asd_top`` on the routed top of top_route_first.rst
passed slack (36 of 36) and clocks (16 of 16) and failed electrical::

  fail slew/func/SS: 1 pins over; worst max_length10304/A 0.3229 ns (at most 0.32)
  fail slew/shift/SS: 1 pins over; worst max_length10304/A 0.3229 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The slew miss is 3 ps over the Liberty limit on one long-wire buffer's
input, which the repairs on estimated wires had left just inside it. rst_n
drove its three loads (the reset synchronizer and the test-mode bypass)
from the port, since placement's port buffering had passed it by.

The top's ECO file (``flow/asd_top/eco.tcl``) now reads both from the
extracted database: the limit misses of ``report_check_types`` and the
loads of rst_n. When either is there, the ECO round removes the fillers,
puts a BUFx4 on rst_n beside its pin, repairs slew and load on the
extracted wires, reroutes the nets of every cell that was added, moved or
resized, and fills again::

  eco      extracted setup 108.1 ps, hold 9.2 ps, 3 limit misses, rst_n with 3 loads
  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
  eco      4 nets rerouted
  [INFO DRT-0199]   Number of violations = 0.

The table below gives the figures before and after the round, from the
flow's final report and from the sign-off runs named.

===============================  ================  ================
Figure                           Before the ECO    After the ECO
===============================  ================  ================
Flow setup at SS (ps)            +108.1            +108.1
Flow hold at FF (ps)             +9.2              +9.2
Limit misses, flow report        3                 0
Router violations                0                 0
Sign-off slack (try run)         PASS, +118.0 ps   see below
Sign-off hold (try run)          +9.0 ps           see below
Sign-off electrical (try run)    FAIL, 10 of 13    see below
===============================  ================  ================
