Whole sign-off from a fresh clone
=================================

``make signoff`` was run in one command on a fresh clone of commit
``6a8e964`` with an empty build folder, on four threads a stage. It built
both levels from the RTL to GDS and hand-off views, ran the repair of the
routed top, both whole sign-off runs and the own checks, and ended
``make signoff: every step passed`` after 59 minutes 23 seconds of wall
time (``/usr/bin/time``).

=================================  ===========================================
Step                               Result
=================================  ===========================================
Tile to GDS and views              built
Tile sign-off                      SIGNOFF PASS, 28 checks; setup +109.2 ps SS,
                                   hold +13.4 ps FF, 4,670.3 um2
Top to GDS, repair, views          built
Top sign-off                       SIGNOFF PASS, 30 checks; setup +20.8 ps SS,
                                   hold +10.7 ps FF, 95,033 um2, 71.5 mW
Stage slack of the tile            spread 41.6 ps, limit 60
Flop fanout                        pass, synthesized and routed, both levels
Four-state reset                   pass: top and tile RTL, synthesized tile
Scan shift                         pass, both levels
Flat timing                        pass, func and shift at SS and FF, on both
                                   sign-off extractions
Floorplan checks                   0 failures at both levels
SLVT share                         0% at both levels
=================================  ===========================================

The tile's figures equal those of the recorded sign-off of the same RTL and
flow, and so do the top's, so the build repeats from committed files. The top
sign-off's 30 checks include the outline goal of 95,100 um2, which the
limits gained in this commit.

The run found no failure. It did show what the next layouts had to change:
the top still carried 11,591 hold cells (``runs/top-hold-buffers.rst``), and
the repair of the routed top read sign-off's extraction through a separate
``signoff run --only parasitics`` (``runs/flow-vs-signoff-timing.rst``).
