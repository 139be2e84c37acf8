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
