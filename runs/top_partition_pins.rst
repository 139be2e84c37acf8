..
   ----------------------------------------------------------------------------
   top_partition_pins.rst -- mirrored partitions off the track grid
   ----------------------------------------------------------------------------

=======================================
Top: mirrored partition pins and tracks
=======================================

The first top floorplan stopped when the first mirrored bank was placed::

  [ERROR MPL-0005] Couldn't align pin u_bank1/xo_coef[140] from the
  RightWayOnGridOnly layer M5 with the track-grid.

The bank's vertical pins were on M3 and M5. A pin at x in the bank lands at
x0 + W - x in a copy turned MY, so its place is on the top's tracks only if
x0 + W is twice the track offset modulo the pitch: 24 nm modulo 48 nm for M5
and 18 nm modulo 36 nm for M3. The two conditions differ modulo 12 nm, so no
place of a mirrored bank puts both layers on their tracks.

The fix has two parts. Partition pins on the bank's south edge and the
factorization partition's west edge use one layer each (M5 and M4), and the
exchange span was widened from 45-98% to 40-98% of the edge to keep two
tracks between pins. The top's floorplan moves each partition up to the
first place, in steps of one grid unit, where its mirrored or plain pins sit
on the M5 tracks in x and the M4 tracks in y.

The table below compares the two floorplans.

=================================  ===========  ==========
Figure                             Before       After
=================================  ===========  ==========
Vertical pin layers of the bank    M3, M5       M5
Exchange span on the south edge    45-98%       40-98%
Top floorplan                      MPL-0005     placed
=================================  ===========  ==========
