..
   ----------------------------------------------------------------------------
   top_spine_congestion.rst -- routes across the spine's centre
   ----------------------------------------------------------------------------

============================
Top: congestion at the spine
============================

Over the banks, M2 to M6 belong to the partitions, so every wire between
the west and east halves of the die crosses in the spine or in the strips
north and south of the banks. The detailed placement stage routes the top
globally for its congestion alone, and ``make spine-asd_top`` counts the nets
whose route guides cross the vertical line through the spine's centre on
the horizontal layers (M2, M4, M6), against the tracks that the spine has
there.

With the planned 20 um spine the placed top had 157 overflowed gcell edges,
all between x = 134 and 142 um at the spine, beside the inner ends of the
western banks' pin bands. Demand there reached 159% of capacity::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M4              661540        197537           29.86%             1 /  0 / 64
  Total          4545777        957562           21.06%             3 /  0 / 157

977 nets crossed the centre line on 1,249 tracks, 102% of the M4 tracks.
The plan expected about 370 with the two-level pivot selection. Three
ideas were then tried, each in one run on the same RTL snapshot and
partitions, and judged at placement.

* The pivot's registers (``u_interp_ctrl.u_pivot``) were held to a region on
  the centre line, 40 um and then 100 um wide. The crossing fell to 545 and
  457 nets, but the pivot's logic then crowded the spine: 3,417 and 4,910
  overflowed edges, with local demand up to 441%. Rejected.
* A 24 um spine gave 38 overflowed edges, and a better slack.
* The 2:1 outline is set by the west region, not by the bank rows, so the die
  is 155.8 um high whatever the spine. The spine now takes all the height
  the bank rows leave (35.5 um), and the strips north and south of the banks
  keep their 4 um margin.

The table below gives the top at detailed placement in each run.

=======================  ==========  ========  ========  ===========  ==========
Run                      Crossing    Tracks    Overflow  Wirelength   WNS (ps)
=======================  ==========  ========  ========  ===========  ==========
Spine 20 um              977         1,249     157       665,880 um   +86.5
Pivot region, 40 um      545         1,249     3,417     665,132 um   +51.8
Pivot region, 100 um     457         1,249     4,910     741,625 um   +79.2
Spine 24 um              1,152       1,494     38        656,850 um   +129.9
Spine 35.5 um (kept)     1,351       2,213     0         546,721 um   +60.5
=======================  ==========  ========  ========  ===========  ==========

Overflow counts the gcell edges over capacity at the end of global routing.
TNS was 0 in every run. With the 35.5 um spine the crossing nets fill 61%
of the tracks (M4 84%), no edge overflows and the total wirelength falls by
18%. The spine is no plain channel, since it holds the pivot, the
interpolation controller and the ``poly_`` path, so the 12 um limit on channels
does not apply to it. The crossing is still over three times the planned
370 wires, which is for the RTL's designers to look at: the pivot's
registers spread from x = 93 to 196 um around a centre line at 150 um.

Not checked: detailed routing, and the crossing after the clock tree.
