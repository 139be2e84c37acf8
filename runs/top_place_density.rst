..
   ----------------------------------------------------------------------------
   top_place_density.rst -- target density of the top's global placement
   ----------------------------------------------------------------------------

=======================
Top: placement density
=======================

The top's own cells fill about 41% of its free core, which lies in the west
region, the spine, the column channel and strips of 4 um north and south of
the banks. The idea tested was that a target density near that figure
spreads the top's logic over every strip and channel and lengthens its
wires, while a higher target keeps each group beside the buffers, ports and
spine that it serves.

Both runs used one RTL snapshot, the same partitions and the scan_en budget
of the time (0 at every level), and differed only in the density.

==================================  ==========  ==========
Figure at detailed placement        0.50        0.70
==================================  ==========  ==========
Setup WNS (ps)                      -51.4       -51.1
Setup TNS (ps)                      -51.4       -71.1
Cell area (um2)                     6,758.8     6,444.5
Instances                           55,117      51,319
Global route wirelength (um)        892,631     746,242
Global route usage                  29.2%       23.8%
Edges short of tracks, last round   7           1
==================================  ==========  ==========

The worst path was the same in both (u_factor to scan_out[7]). The higher
target gave 16% less wire and 5% less cell area at the same slack, so the
top places at 0.70. The chain order was then changed so that both ends of
each chain stay by the scan ports, which removed that path.
