..
   ----------------------------------------------------------------------------
   closure_factor_route.rst -- global route of the factorization partition
   ----------------------------------------------------------------------------

===========================================
Global route of the factorization partition
===========================================

Cause
=====

After the rebudget the factorization partition's global route ended with
4,285 overflowed gcell edges (4,078 in an earlier count), 2,275 of them on
M3 and 1,773 on M5, the vertical layers, with 16% of the die above what the
detailed router can fill. The tightest spot lay 14 um inside the west edge.
The exchange pins, about 230 of them, were held to 40% of that edge (0.30
to 0.70 of its height), while the input buffers and the first stage behind
them spread over the whole height, so their wires climbed the vertical
layers beside the edge.

Fix
===

* The exchange pins spread over 0.15 to 0.85 of the edge, and reset and scan
  over 0.05 to 0.15. The partition is taller (153.4 um), so the pins have
  107 um.
* The memory column stands with each pin edge on an M3 track
  (closure_outline.rst), which the first run of the taller outline missed.

Results
=======

The table gives the global route's final count of gcell edges over the
adjusted capacity, the detailed route's violations and the setup slack at
SS of the final stage, for the runs of this record. Each was judged from
the global route's congestion report and its tightest area.

=================================  ========  =========  ========
Run                                Overflow  DRC        Setup
=================================  ========  =========  ========
Rebudget (251cd7b)                 4,285     0          +25.5
Pins spread                        36        439 [1]    --
Pins spread, memory on M3 track    20        0          +66.6
The same at 56% density            21        0          +31.7
=================================  ========  =========  ========

[1] all at the register files' pin edges, x = 59.6 um.

::

  [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.
  Total          1129464        447176           39.59%             2 /  2 / 20

The 20 edges left lie in the candidate unit's logic (x = 38 to 45 um,
y = 20 to 26 um), away from the pins, each over the reserve by one track,
with free tracks below the reserve. A placement density of 0.56 instead of
0.62 left 21 and cost 35 ps of setup, so it was dropped. Routability-driven
placement was tried as a third change and did not engage at this density (the
placement was the same), so it was dropped too. The global route therefore
still ends with 20 edges over the planned reserve, which stays open in the
README. Detailed routing is clean.

Whole pass of commit 6fdf7ef
============================

The partition's layout in the whole pass of commit 6fdf7ef (signoff_whole.rst) is the same as
above. Its first global route stopped its extra rounds at the sixth of 50 with the same 20 edges,
and the incremental route after the repairs of that stage ended with 4::

  [INFO GRT-9038] Overflow: 20 tracks on 20 gcell edges, 0 edges short of tracks.
  [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (18.2, 33.1) (20.5, 35.3) um: 106% of what detailed routing can fill; 1.4% of the die is above 100%.
  [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

No fourth change was tried. The top's first global route in that pass also ended with 20 edges
over the reserve.

Placement against the reserve and routes without slack weights
================================================================

Cause
-----

The router's log shows where the last edges came from. Its extra rounds took
the overflow from 626 tracks to 20 in five rounds and then stopped, with every
one of the 20 edges a single track over the reserve and free tracks below it.
The tightest 8 x 8 um holds 258 cells, among them 34 scan registers of the
candidate unit and 59 AO32 and OA22 cells, and the router weights every net
by its slack. A weighted net keeps its shortest path, so the rounds end
where the remaining overflow can only be removed by detours.

Two changes to the placement were tried first, on the idea that the placer
judged congestion without the reserve, because the layer adjustments are set
only in the global route stage. With the 25% reserve set before global
placement, and once with routability-driven placement as well, the global
route ended worse in both runs, so the placement was kept.

Fix
---

The partition's global route runs with ``critical_nets_percentage`` 0
(``routing_critical_nets`` in ``flow/asd_factor/setup.tcl``), so that no net
is held to its path by its slack. The other levels keep the router's default
of 10. The setup slack of the stage is as good as before, because the
repairs that follow the global route time the routed wires in either case.

Results
-------

The following table gives the gcell edges over the reserve at the end of the
first route and at the end of the incremental route after the repairs, with
the setup slack at SS after the repairs of the stage. Each run went from the
stage that it changed to the global route, on the layout of the whole pass
of commit 6fdf7ef.

=============================================  =====  ======  ========
Run                                            First  Repair  Setup
=============================================  =====  ======  ========
Whole pass of 6fdf7ef                          20     4       +33.2
Reserve set before placement                   42     36      +31.1
The same, routability-driven placement         39     30      +18.9
Nets without slack weights                     8      0       +36.1
The same, a second incremental route at once   8      0       +36.1
=============================================  =====  ======  ========

An incremental route started at once after the first route, with no edits,
left the 8 edges as they were, so it was dropped. The route after the repairs
ends clean because the nets that the repairs touch are routed again with
the nets around the congestion::

  [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 72. Rerouting them with the nets around the congestion, in up to 3 passes.
  [WARNING GRT-1279] This global route stored no congestion markers. ...

The same setting at the top, in a layout of every level from the global
route on, ended the top's first route with 8 edges over its 10% reserve and
the route after the repairs with 9 (20 and 20 in the whole pass of 6fdf7ef),
with 69.7 ps of setup slack at global route against 81.3. That run was
stopped before detailed routing, and the top keeps the default.

Whole pass of commit 880f727
----------------------------

The whole pass of commit 880f727 (signoff_whole.rst) built the partition with the route without
weights. Its first route ended with the same 8 edges over the reserve, and the incremental route
after the repairs with none, so the guides that detailed routing takes have no edge over the
reserve. The stage's congestion report file (7_groute.congestion.rpt) still lists the first
route's 8 edges, as the router says::

  [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
  [WARNING GRT-1279] This global route stored no congestion markers. The 8 markers in category
      "Global route" are from an earlier global route; ...

Detailed routing ended with no violation, and the partition's figures moved as in the following
table.

===========================  ============  ============
Figure                       6fdf7ef       880f727
===========================  ============  ============
Edges over, first route      20            8
Edges over, after repairs    4             0
DRC after detailed routing   0             0
Setup slack, SS, sign-off    +73.5 ps      +76.7 ps
Hold slack, FF, sign-off     +11.3 ps      +10.7 ps
Cell area                    4,565.8 um2   4,586.0 um2
===========================  ============  ============

The top's global route in the same pass ended with 15 edges over its reserve after the first
route and 14 after the repairs, against 20 and 20 before, with the router's default weights.

Where the top's edges lie
-------------------------

A layout of every level up to the top's global route, from an empty build folder on commit 5e9b28f
(the layout files of 880f727), repeated the whole pass: 15 edges over the reserve after the first
route and 14 after the repairs. The stage's congestion report places all of them on horizontal
edges by one track each, in three groups::

  bbox = (149.3400, 65.5500) - (149.9100, 66.1200)   capacity:31 usage:32 congestion:1
  bbox = (133.3800, 69.5400) - (133.9500, 70.1100)   capacity:21 usage:22 congestion:1
  bbox = (62.1300, 70.6800) - (62.7000, 71.2500)     capacity:8 usage:9 congestion:1

Eight lie at x = 149.3 to 151.1 um and y = 63.8 to 73.5 um, where the spine's south half meets
the column channel between ``u_bank2`` and ``u_bank3``, two at x = 133.4 um in the spine, and three
at x = 62.1 um in the west region, on the edge of its cells next to the spine. Each edge's capacity
is already reduced by the partitions' edges and the grid. No change was tried in this layout,
so the 14 edges stand as listed in the README.
