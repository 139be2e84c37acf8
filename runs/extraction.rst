..
   ----------------------------------------------------------------------------
   extraction.rst -- the final stage's SPEF from the extractor that sign-off uses
   ----------------------------------------------------------------------------

=================================================
Final SPEF from the extractor that sign-off uses
=================================================

The flow's final stage must time each level as sign-off does, within 5 ps of
setup and hold slack. On the layouts of the closure pass at commit e152feb
its setup slack read 5.5 to 13.9 ps below sign-off's, and hold agreed within
1.1 ps (sdc_read_order.rst, section 6).

1. Cause
========

The router and sign-off read the same DEF with the same rules file
(``rcx_patterns.rules`` of the kit), but extract it with different programs:
the router with its own extraction, sign-off with the open OpenROAD. The two
programs' databases cannot even be exchanged (the router writes schema
0.139, the open OpenROAD reads up to 0.129), so only the DEF passes between
them.

The open OpenROAD, given the bank's final DEF and the kit's via resistances
(flow/lib/extract_def.tcl), wrote a SPEF equal line for line to sign-off's
``parasitics/SS.spef`` of the closure pass: 611,103 lines, 15.3159 pF in all.
The router's extraction of the same DEF gave 16.6755 pF, 8.9% more; it puts
more of each net's capacitance to ground and less to its neighbours. Each of
the router's older extraction versions (``set_extraction_version``) gave
16.2592 pF, 6.2% more. No setting of the router's extraction was found that
gives sign-off's figures.

The capacitance, and not the timer, makes the difference. ``make
extraction-compare`` extracts each level's final DEF with both programs and
times each SPEF at SS in mode func with both timers (flow/lib/extract_def.tcl,
mk/extraction.mk, scripts/spef_summary.py). Its table
(build/extraction/extraction.csv) on the build of the whole pass at commit
6fdf7ef gave these figures (capacitance in pF, summed over the nets' sections
of the SPEF, and worst setup slack in ps):

==========  ==========  ==========  ===========  ===========  ===========  ===========
Level       Router C    Open C      Router SPEF  Open SPEF    Router SPEF  Open SPEF
                                    router time  router time  open time    open time
==========  ==========  ==========  ===========  ===========  ===========  ===========
asd_bank    16.676      15.316      +128.6       +133.2       +128.3       +134.9
asd_factor  49.433      45.590      +63.8        +73.3        +63.9        +73.5
asd_top     85.811      79.466      +86.1        +95.7        +86.3        +96.0
==========  ==========  ==========  ===========  ===========  ===========  ===========

With one SPEF the two timers lie within 1.7 ps of each other at the
partitions and within 0.3 ps at the top; with one timer the two SPEF files
lie 4.6 to 9.7 ps apart. The top's row is its new layout (section 3), whose
partition views come from the new SPEF.

2. Fix
======

The final stage (flow/lib/final.tcl) writes the database and the DEF, runs
the open OpenROAD on flow/lib/extract_def.tcl to extract the DEF into
``final.spef``, and reads that SPEF for each corner into the router, which
times the level and writes the netlist, as before. The view stage, the flat
timing, the port budget and the hand-off views read the same SPEF. The ECO
round and the detailed route stage still repair on the router's own
extraction, which reads more capacitance and so errs on the safe side for
setup. tools/README.rst names the open OpenROAD as the tool of this step,
and ``EXTRACTOR`` in the Makefile names its command.

The partitions' layouts do not change, since the final stage comes after
their last repair, but their views do, and with them the top's layout from
its clock tree on.

3. Results
==========

The table gives, in ps, the final stage's worst setup slack at SS and hold
slack at FF, before (closure pass, commit e152feb) and after (whole pass,
commit 6fdf7ef), against sign-off's worst of both modes in the whole runs of
each pass.

==========  ======  ==============  ==============  ==============  ==============
Level       Check   Flow, before    Sign-off,       Flow, after     Sign-off,
                                    before                          after
==========  ======  ==============  ==============  ==============  ==============
asd_bank    setup   +129.4          +134.9          +134.2          +134.9
asd_bank    hold    +12.2           +12.1           +12.1           +12.1
asd_factor  setup   +63.7           +73.5           +73.4           +73.5
asd_factor  hold    +12.4           +11.3           +11.3           +11.3
asd_top     setup   +119.4          +133.3          +95.7           +96.0
asd_top     hold    +12.7           +12.6           +14.9           +15.0
==========  ======  ==============  ==============  ==============  ==============

The flow's ``final.spef`` of every level in that pass is equal, but for its
date line, to sign-off's ``parasitics/SS.spef``, and each of the flow's
figures lies within 0.7 ps of sign-off's. The final logs of the whole pass
read::

  asd_bank    corner   ss setup 134.21 ps, hold 26.94 ps
  asd_bank    corner   ff setup 244.83 ps, hold 12.06 ps
  asd_factor  corner   ss setup 73.38 ps, hold 33.63 ps
  asd_factor  corner   ff setup 302.18 ps, hold 11.31 ps
  asd_top     corner   ss setup 95.68 ps, hold 35.41 ps
  asd_top     corner   ff setup 369.78 ps, hold 14.88 ps

The top's setup slack fell from +133.3 to about +96 ps. Its new worst path
runs inside the re-encoder, from ``u_reencode.u_inverse.power[3][6]`` to
``power[4][9]`` through four full adders, with the launching register
clocked 65 ps later than the capturing one (494.8 against 429.6 ps
of insertion at SS, derates included); the tree that the clock stage
built on the new views differs from the closure pass's. The flat timing of
the whole pass gave worst setup +78.2 ps (closure pass +66.9 ps) and worst
hold +11.3 ps (closure pass +12.2 ps).

4. Not checked
==============

* Which extraction is nearer the silicon was not judged; there is no
  silicon and no field solver here. Sign-off's is the project's reference.
* The router's extraction settings other than ``set_extraction_version``
  (``-cc_model``, ``-context_depth``, ``-coupling_threshold``) were not
  tried.
* The ECO round's hold repair on the router's extraction was not compared
  with a repair on the open extraction.
