..
   ----------------------------------------------------------------------------
   top_route_first.rst -- first routes of the top on routed partition views
   ----------------------------------------------------------------------------

==========================
Top: first route to GDS
==========================

The top was placed again on the routed partitions' views (LEF, and Liberty
at SS, TT and FF, each written in a session of its own from the SDC without
the driving cell) and taken through the clock tree and global route. Two
runs were stopped at global route before the third reached the GDS.

The first run held back a quarter of every layer's tracks for the detailed
router, as the partitions do. The global route ended with 4,743 overflowed
gcell edges, most of them on M4 and M6 at the spine, and the repair on its
parasitics started from a worst slack of -2,460 ps on 8,839 endpoints,
where the clock stage had left +40.7 ps::

  Total          3224719        833881    25.86%     9 /  6 / 4743
  [INFO GRT-9011] Tightest area (140.2, 88.9) (142.5, 91.2) um: 124% ...

The spine's crossing nets fill 84% of its M4 tracks (top_spine_congestion.rst),
so a quarter held back leaves too few. The top now holds back a tenth
(``routing_reserve`` in ``flow/asd_top/setup.tcl``). The second run then
ended its global route with 223 overflowed edges and a worst slack near
0 on the global route's wires, but its design repair inserted 37,274
buffers and resized 32,809 cells in ten minutes::

  [INFO RSZ-9972] Found 9526 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 37274 buffers in 35247 nets.
  0 | ... | -2690.395 | -3542319.8 | 9111 | u_reencode.u_mult_assign.second_ok[19]

These are the router's cures against crosstalk on nets over and into the
partitions, which no limit asks for. The third run turns them off in the
top's clock stage (``tools/layout_hooks.tcl``), and the database keeps the
setting for the later stages.

The table below gives the three runs.

=====================================  ===========  ===========  ===========
Figure                                 Reserve 25%  Reserve 10%  Cures off
=====================================  ===========  ===========  ===========
Clock stage WNS (ps)                   +40.7        +40.7        +84.6
Clock stage cell area (um2)            6,358.8      6,358.8      6,013.8
Global route overflow (edges)          4,743        223          138
WNS at global route repair (ps)        -2,460.4     -2,690.4     +95.1
Router violations                      not routed   not routed   0
Final WNS at SS / hold at FF (ps)      not routed   not routed   +108.9 / +7.9
=====================================  ===========  ===========  ===========

The 138 overflowed edges of the third run lay at the spine's west mouth
(x = 60 to 69 um, beside u_bank0 and u_bank2) and at the inner corners of
the western banks (x = 140 um), by one to four tracks. They were routed
because the detailed router had closed the factorization partition's 40
such edges without a violation. It closed these too, with 0 violations
after 15 minutes. The final report, on extracted parasitics, read::

  corner   ss setup 108.85 ps, hold 31.09 ps
  corner   tt setup 289.07 ps, hold 19.66 ps
  corner   ff setup 378.39 ps, hold 7.93 ps

The clock tree has 7,062 sinks on clk. Its latency at the top's registers
reaches 466 ps at SS, and the partitions' clk pins are reached some 250 ps
earlier, which is the latency that their views give for their own trees.
The clock and global-route stages inserted about 3,700 hold cells. The
scan_en tree has 839 buffers in 17 levels for 7,151 loads.

Hold at FF ended at +7.9 ps, under the 10 ps margin that repair aims for,
and the ECO stage left it, as it only acts on negative slack.

The partitions were then rebuilt with their new macro grid
(partition_ir_memories.rst), and the top was run again on their views with
the same settings. The table below compares the two routed tops.

=====================================  ==============  ==============
Figure                                 Cures off       New partitions
=====================================  ==============  ==============
WNS at detailed placement (ps)         +86.2           +122.4
WNS after the clock stage (ps)         +84.6           +49.1
Global route overflow (edges)          138             164
Hold cells, clock and global route     3,684           4,838
scan_en tree                           839 buf., 17    850 buf., 23
                                       levels          levels
Router violations                      0               0
Final setup at SS (ps)                 +108.9          +108.1
Final hold at FF (ps)                  +7.9            +9.2
Cell area (um2)                        6,236.5         6,330.1
=====================================  ==============  ==============

The second top is the one in build/asd_top. Its GDS was merged with the
partitions' GDS (201 cells, the memories as empty cells). The top's whole
sign-off was not run. The hold cells, about one in ten of the top's cells,
are covered in top_flat_timing.rst.
