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

Release runs
------------

The release layouts (the tile as at ``6a8e964``, the top built by the flow of
``2ce07ab`` on the RTL of ``b8d57b7``) were signed off with ``--record`` and
then with ``--release``, in which nothing may be open:

==================================================  ===========================================
Run                                                 Verdict
==================================================  ===========================================
``signoff run signoff/mxu_tile.toml --record``      SIGNOFF PASS, 27 checks
``signoff run signoff/mxu.toml --record``           SIGNOFF PASS, 29 checks; setup +22.2 ps SS,
                                                    hold +7.0 ps FF, port registers within
                                                    18.9 ps of the mean, 37,486 placed cells,
                                                    70.9 mW
``signoff run signoff/mxu_tile.toml --release``     SIGNOFF PASS, 28 checks (record within 2%)
``signoff run signoff/mxu.toml --release``          SIGNOFF PASS, 30 checks (record within 2%)
==================================================  ===========================================

``signoff/pending`` is empty. The own checks passed on the same layouts:
flat timing (setup +16.2 ps SS, hold +6.5 ps FF), stage slack spread 40.9 ps,
flop fanout 25, scan shift, four-state reset, paired equivalence of both
levels, SLVT 0% and the floorplan checks.

Fresh clones of the release
---------------------------

``make signoff`` ran again from a fresh clone of ``516d5c6``, the first
commit after the release runs, with an empty build folder. It took 39
minutes 46 seconds. The tile's sign-off passed (28 checks) and every own
check passed, but the top's sign-off failed ``electrical``::

   fail slew/func/SS: 2 pins over; worst _24720_/A 0.3377 ns (at most 0.32), hold31917/Y 0.3365 ns (at most 0.32)

The release layout of the top had taken two rounds of the routed repair, the
second started by hand after the first left these two pins over, and
``make signoff`` runs the repair once. ``make eco-top`` now repeats the
repair while the final report reads a slew over its limit. Run on that
build, it took one more round and gave the release layout: the same DEF and
netlist byte for byte, and the same SPEF but for its date.

From a fresh clone of ``c972e4c``, which holds that change, ``make signoff``
then passed in one command in 35 minutes 55 seconds: the tile's sign-off
with 28 checks, the top's with 30 (setup +22.2 ps SS, hold +7.0 ps FF, the
record within 2%), and every own check (stage slack spread 40.9 ps, flop
fanout, four-state reset, scan shift, flat timing, paired equivalence of
both levels, floorplan and SLVT). The repair ran two rounds, and the tile's
and the top's DEF and netlist equal those of the release runs byte for byte.

Release 1.0.1
-------------

Release 1.0.1 (commit ``b1b4ba5``) changes the timing views and their check,
not the layouts (``runs/handoff-views.rst``). On a machine of 15 cores and
47 GB, ``make signoff`` ran in one command on a fresh clone of ``b1b4ba5``
with an empty build folder, four threads a flow stage, and ended
``make signoff: every step passed`` after 52 minutes 9 seconds of wall time
(``/usr/bin/time``, 780% of a core on average). For 11 of those minutes the
machine also ran the tile's ``--release`` sign-off of the same commit.

=================================  ===========================================
Step                               Result
=================================  ===========================================
Tile to GDS and views              built; DEF and netlist equal release 1.0's
                                   byte for byte
Tile sign-off                      SIGNOFF PASS, 28 checks
Top to GDS, repair, views          built; the repair ran two rounds; DEF and
                                   netlist equal release 1.0's byte for byte
Top sign-off                       SIGNOFF PASS, 30 checks (the record of
                                   release 1.0 within 2%)
Stage slack of the tile            spread 40.9 ps, limit 60
Flop fanout                        pass, synthesized and routed, both levels
Four-state reset                   pass: top and tile RTL, synthesized tile
Scan shift                         pass, both levels
Flat timing                        pass: setup +16.2 ps SS, hold +6.5 ps FF
                                   (functional); shift mode passes
Paired equivalence                 pass: tile routed, top placed
Floorplan checks                   0 failures at both levels
SLVT share                         0% at both levels
=================================  ===========================================

``make handoff`` then passed in the same clone in 3 minutes 38 seconds (75
files; the check of the views as in ``runs/handoff-views.rst``, and all twelve
timing views equal, byte for byte, those built in the working checkout).

The whole sign-off runs with ``--release`` on the same clone:

==================================================  ===========================================
Run                                                 Verdict
==================================================  ===========================================
``signoff run signoff/mxu_tile.toml --release``     SIGNOFF PASS, 28 checks (10 min 44 s)
``signoff run signoff/mxu.toml --release``          SIGNOFF PASS, 30 checks (24 min 3 s)
==================================================  ===========================================

Earlier on the same machine, ``make signoff`` from a fresh clone of
``79f9e65`` (release 1.0's layouts, views as in release 1.0) passed in 38
minutes 9 seconds (916% of a core on average), sharing the machine with a
second build of the top. The runs of ``6a8e964`` and ``c972e4c`` above were
made on four threads a stage; their machine's core count was not recorded.

Release 1.1
-----------

Release 1.1 (commit ``186da60``) rebuilds the tile for power and area and
the top on the new tile (``runs/tile-power-area.rst``). On the machine of 15
cores and 47 GB, ``make signoff`` ran in one command on a fresh clone of
``186da60`` with an empty build folder, four threads a flow stage, and ended
``make signoff: every step passed`` after 1 hour 0 minutes 31 seconds of wall
time (``/usr/bin/time``, 707% of a core on average). For most of that time the machine also ran the two
``--release`` runs below in the working checkout.

=================================  ===========================================
Step                               Result
=================================  ===========================================
Tile to GDS and views              built; DEF and netlist equal those that
                                   were signed off with ``--record``
Tile sign-off                      SIGNOFF PASS, 28 checks (the record within
                                   2%)
Top to GDS, repair, views          built; the repair ran one round; DEF equal
                                   to the one signed off with ``--record``
Top sign-off                       SIGNOFF PASS, 30 checks (the record within
                                   2%)
Stage slack of the tile            spread 36.6 ps, limit 60
Flop fanout                        pass, synthesized and routed, both levels
Four-state reset                   pass: top and tile RTL, synthesized tile
Scan shift                         pass, both levels
Flat timing                        pass: setup +24.0 ps SS, hold +6.0 ps FF
                                   (functional); shift mode passes
Paired equivalence                 pass: tile routed, top placed
Floorplan checks                   0 failures at both levels
SLVT share                         0% at both levels
Bump feed points                   equal to the committed ones
=================================  ===========================================

The whole sign-off runs with ``--release`` ran in the working checkout on
the same layouts (the tile's and the top's DEF equal the fresh clone's):

==================================================  ===========================================
Run                                                 Verdict
==================================================  ===========================================
``signoff run signoff/mxu_tile.toml --release``     SIGNOFF PASS, 28 checks (4 min 36 s)
``signoff run signoff/mxu.toml --release``          SIGNOFF PASS, 30 checks (34 min 42 s,
                                                    beside the fresh clone's build)
==================================================  ===========================================

``make handoff`` passed in the working checkout on the same layouts (76
files; the views within 0.92 ps of the routed levels at 40 ps and 20 fF,
and exactly at the anchor point).

A first ``make handoff`` after the flow's settings had changed rebuilt the
top without its routed repair, because only ``make eco-top`` runs that
repair. Its check stopped on it (the top's DEF differed from the one that
sign-off had judged), and a sign-off run of that layout failed ``electrical``
on the scan enable (186 pins over 0.32 ns at SS). ``make eco-top`` then gave
the signed-off layout again, byte for byte. The README lists this as open.

Release 1.0.1 from its commit
-----------------------------

A fresh clone checked out at ``b1b4ba5`` (release 1.0.1), with an empty build
folder, ran ``make final-tile views-tile synth-top final-top eco-top`` on the
same machine after release 1.1's runs. The tile's DEF (MD5 ``7d7342bb``) and
the top's DEF (MD5 ``c695cb31``) equal release 1.0's, so release 1.0.1 still
builds from its own commit. The run was stopped while it wrote the top's
views, and sign-off was not run on it again.

Release 1.1.1
-------------

Release 1.1.1 (commit ``6d6ac83``) keeps release 1.1's RTL, constraints and
layouts. It checks the routed top under paired equivalence
(``runs/equivalence-pairing.rst``) and makes the repair of the routed top a
stage of the flow with its own database and stamp (below).

On the machine of 15 cores and 47 GB, ``make signoff`` ran in one command on
a fresh clone of ``6d6ac83`` with an empty build folder, four threads a flow
stage, and ended ``make signoff: every step passed`` after 49 minutes 11
seconds of wall time (``/usr/bin/time``, 806% of a core on average, 10.4 GB
at most in one process). For about seven minutes at its start the machine
also ran the working checkout's own checks and hand-off, and for its last
four minutes the tile's ``--release`` run.

=================================  ===========================================
Step                               Result
=================================  ===========================================
Tile to GDS and views              built; DEF (``e78d9546``), netlist and GDS
                                   equal release 1.1's byte for byte
Tile sign-off                      SIGNOFF PASS, 28 checks (the record within
                                   2%)
Top to GDS, repair, views          built; the repair stage ran one round; DEF
                                   (``2357370b``) and netlist equal release
                                   1.1's byte for byte, and the GDS equals
                                   release 1.1's with its dates cleared
Top sign-off                       SIGNOFF PASS, 30 checks (the record within
                                   2%)
Stage slack of the tile            spread 36.6 ps, limit 60
Flop fanout                        pass, synthesized and routed, both levels
Four-state reset                   pass: top and tile RTL, synthesized tile
Scan shift                         pass, both levels
Flat timing                        pass: setup +24.0 ps SS, hold +6.0 ps FF
                                   (functional); shift mode passes; both
                                   sign-off runs judged the layouts as built
Paired equivalence                 pass: tile routed (3,292 pairs), top
                                   routed (7,536 pairs, 47 copies of clock
                                   gates each mapped to its gate)
Floorplan checks                   0 failures at both levels
SLVT share                         0% at both levels
Bump feed points                   equal to the committed ones
=================================  ===========================================

The clone's DEF, netlist and GDS of both levels equal those of the working
checkout, where the whole sign-off runs with ``--record`` (commit
``b0ff49b``, the same flow and constraints) gave SIGNOFF PASS at both levels
(tile in 5 min 35 s, top in 24 min 17 s) and wrote figures equal to release
1.1's: ``runs/signoff.csv`` did not change. The own checks passed there too,
and ``make handoff`` passed in 2 min 48 s (76 files; the views within
0.92 ps of the routed levels at 40 ps and 20 fF, and exactly at the anchor
point).

The whole sign-off runs with ``--release`` ran in the working checkout on
the same layouts, after the fresh clone's build:

==================================================  ===========================================
Run                                                 Verdict
==================================================  ===========================================
``signoff run signoff/mxu_tile.toml --release``     SIGNOFF PASS, 28 checks (4 min 40 s); record
                                                    14 of 14 within 2%
``signoff run signoff/mxu.toml --release``          SIGNOFF PASS, 30 checks (25 min 12 s, beside
                                                    the stale hand-off below); record 22 of 22
==================================================  ===========================================

Hand-off from a stale build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1, detailed routing wrote ``5_2_route.odb`` and a phony target,
``make eco-top``, repaired that database in place. A change of the flow's
settings made the route stage run again, and any target that read the
routed top then rebuilt it from the unrepaired route. The repair is now the
stage ``eco-top`` with its own output (``build/mxu/eco/5_2_route.odb``) and
a stamp of its inputs' contents; the router's output is kept apart
(``build/mxu/route/5_2_route.odb``), and the finish reads the repaired
database. Every target that reads the routed top goes through the finish,
so through the repair.

Release 1.1's case, on the fresh clone after its ``make signoff``: one
comment of ``tools/tools.mk`` changed, which is among the stamped inputs of
every layout stage of both levels::

   $ sed -i '1s/^# Tool commands$/# Tool commands of the build/' tools/tools.mk
   $ make handoff

``make handoff`` rebuilt every layout stage of both levels, since each
stamp holds that file, and ended with its check passing after 21 minutes 57
seconds (157% of a core on average, beside the top's ``--release`` run).
On the top it ran detailed routing, then the repair stage: the unrepaired
route read a slew of 1,350.3 ps against 320 ps at the scan enable of the
clock-gate copy ``u_store_queue.gate_capture.gate_spine_b2``, one round of
repair brought the worst slew to 317.9 ps, and the finish, views and
hand-off followed. The files equal those that the clone's sign-off runs
judged, byte for byte (SHA-256, first 8 digits):

==========================  ==============  ==============
File                        Signed off      After the stale ``make handoff``
==========================  ==============  ==============
``mxu_tile/final`` DEF      ``e78d9546``    ``e78d9546``
``mxu_tile/final`` netlist  ``7729a1ff``    ``7729a1ff``
``mxu_tile/final`` GDS      ``d280ed15``    ``d280ed15``
``mxu/final`` DEF           ``2357370b``    ``2357370b``
``mxu/final`` netlist       ``a81fa254``    ``a81fa254``
``mxu/final`` GDS           ``f5072386``    ``f5072386``
==========================  ==============  ==============

The hand-off then passed: both sign-off runs' layout, view and constraint
files equal the copies, 76 files, and the views within 0.92 ps of the routed
levels. In release 1.1 the same case stopped at the hand-off's check, and
the top it had built failed sign-off's slew check on the scan enable.

``.ci/run`` on a clean clone of ``119a835`` (this release's records on
``6d6ac83``), with an empty ``HOME``, ended ``ci: 10 passed, 0 failed`` in 15
minutes 57 seconds.

Release 1.2
-----------

Release 1.2 (commit ``524c6d6``) keeps release 1.1's RTL, constraints and
tile, and rebuilds the top on the tile's anchored views with the clock
balanced again on global routes (``runs/top-power-hold.rst``).

On the machine of 15 cores and 47 GB, ``make signoff`` ran in one command on
a fresh clone of ``524c6d6`` with an empty build folder, four threads a flow
stage, and ended ``make signoff: every step passed`` after 1 hour 1 minute 31
seconds of wall time (``/usr/bin/time``, 652% of a core on average, 10.2 GB
at most in one process). The machine also ran
both ``--release`` runs below for its first 34 minutes, the working
checkout's hand-off for 8 minutes, and a rebuild of release 1.1.1 (below) at
low priority.

=================================  ===========================================
Step                               Result
=================================  ===========================================
Tile to GDS and views              built; DEF, netlist and GDS equal release
                                   1.1's byte for byte
Tile sign-off                      SIGNOFF PASS, 28 checks (the record within
                                   2%)
Top to GDS, repair, views          built; the repair stage ran two rounds;
                                   DEF, netlist and GDS equal the working
                                   checkout's byte for byte
Top sign-off                       SIGNOFF PASS, 30 checks (the record within
                                   2%)
Stage slack of the tile            spread 36.6 ps, limit 60
Flop fanout                        pass, synthesized and routed, both levels
Four-state reset                   pass: top and tile RTL, synthesized tile
Scan shift                         pass, both levels
Flat timing                        pass: setup +34.9 ps SS, hold +8.3 ps FF
                                   (functional); shift mode passes; both
                                   sign-off runs judged the layouts as built
Paired equivalence                 pass: tile routed (3,292 pairs), top
                                   routed (7,536 pairs, 46 copies of clock
                                   gates each mapped to its gate)
Floorplan checks                   0 failures at both levels
SLVT share                         0% at both levels
Bump feed points                   equal to the committed ones
=================================  ===========================================

The clone's DEF, netlist and GDS of both levels equal those of the working
checkout (SHA-256, first 8 digits: tile DEF ``e78d9546``, netlist
``7729a1ff``, GDS ``d280ed15``, release 1.1's; top DEF ``c07eeb86``, netlist
``ece68b9a``, GDS ``fe393137``). There the whole sign-off runs with
``--record`` (on the layouts of ``10212f1``'s flow, which ``524c6d6`` does not
change) gave SIGNOFF PASS at both levels (tile 27 checks in 5 min 23 s, top
29 in 24 min 49 s); ``runs/signoff.csv`` took the top's new figures and kept
the tile's. The own checks passed there too, and ``make handoff`` passed in 8
min 11 s (77 files; the views within 0.87 ps of the routed levels at 40 ps
and 20 fF, and exactly at the anchor point).

The whole sign-off runs with ``--release`` ran in the working checkout on
the same layouts, beside the fresh clone's build:

==================================================  ===========================================
Run                                                 Verdict
==================================================  ===========================================
``signoff run signoff/mxu_tile.toml --release``     SIGNOFF PASS, 28 checks (4 min 55 s); record
                                                    14 of 14 within 2%
``signoff run signoff/mxu.toml --release``          SIGNOFF PASS, 30 checks (28 min 23 s); record
                                                    22 of 22 within 2%
==================================================  ===========================================

``.ci/run`` on a clean clone of ``0080974`` (this release's records on
``524c6d6``), with an empty ``HOME``, ended ``ci: 10 passed, 0 failed`` in 13
minutes 51 seconds.

Release 1.3
-----------

Release 1.3 (commit ``cb03d98``) keeps release 1.2's RTL, constraints and
benches, adds spare cells to both levels and a metal-only ECO flow, and
rebuilds every stage by content (``runs/spare-cells.rst``,
``runs/metal-eco-trial.rst``, ``runs/make-order.rst``).

The first fresh-clone build, of ``8c7655b``, ran ``make signoff`` in one
command with an empty build folder on the machine of 15 cores and 47 GB, four
threads a flow stage, beside both ``--release`` runs of that commit for its
first 34 minutes. It took 1 hour 1 minute 21 seconds (643% of a core on
average, 10.9 GB at most in one process) and ended ``make signoff: a step
failed``. Both levels were built and signed off (SIGNOFF PASS, tile 28
checks, top 30), and every own check passed but the two floorplan checks,
which counted the spare flops among the scan flops that the chains must
hold::

   floorplan check: FAIL chains hold 3242 of 3282 scan flops
   floorplan check: FAIL chains hold 7479 of 7583 scan flops

The spare flops are on no chain by design, so ``cb03d98`` counts them apart
and states them (40 in a tile, 104 in the top); the chains still must hold
every other scan flop. That commit changes no file that the flow reads, and
its ``check-own`` runs the spare check too.

The fresh-clone build of ``cb03d98`` ran ``make signoff`` in one command with
an empty build folder, on another machine of the same kind (15 cores, 47 GB),
four threads a flow stage. It ran alone for its first 47 minutes, through the
tile and the top's layout; both ``--release`` runs of ``cb03d98`` then ran
beside it in the same clone, and the machine's load stood near 30 for an hour.
It took 2 hours 2 minutes 13 seconds (567% of a core on average, 10.3 GB at
most in one process) and ended ``make signoff: every step passed``.

=================================  ===========================================
Step                               Result
=================================  ===========================================
Tile to GDS and views              built
Tile sign-off                      SIGNOFF PASS, 28 checks; setup +108.4 ps SS,
                                   hold +11.2 ps FF, 4,627.8 um2, 2.700 mW
Top to GDS, repair, views          built
Top sign-off                       SIGNOFF PASS, 30 checks; setup +33.0 ps SS,
                                   hold +11.4 ps FF, 95,033 um2, 65.93 mW
Stage slack of the tile            spread 41.2 ps, limit 60
Flop fanout                        pass, synthesized and routed, both levels
Four-state reset                   pass: top and tile RTL, synthesized tile
Scan shift                         pass, both levels (chains of 1,621 in the
                                   tile; 1,870, 1,870, 1,870 and 1,869 in the
                                   top)
Flat timing                        pass, func and shift at SS and FF
Paired equivalence                 tile 3,292 of 3,292 (384 spares left out),
                                   top 7,536 of 7,536 with 37 copies of clock
                                   gates (1,196 spares left out)
Spares                             tile 8 clusters, 384 cells, 1.86%, farthest
                                   register 18.6 um; top 52 clusters, 1,196
                                   cells, 2.50%, farthest 24.2 um; spare clock
                                   gates in all 11 clock regions; 0 failures
Floorplan checks                   0 failures at both levels; the tile's 40
                                   and the top's 104 spare flops on no chain
SLVT share                         0% at both levels
Bump feed points                   equal to the committed ones
=================================  ===========================================

The clone's DEF, netlist and GDS of both levels equal those that the runs
above recorded (SHA-256, first 8 digits: tile DEF ``acd5e53a``, netlist
``73e38bdd``, GDS ``031c69ec``; top DEF ``dc16ef37``, netlist ``229fa86e``,
GDS ``51fae632``), so the new machine rebuilt the signed-off layouts byte for
byte.

The whole sign-off runs with ``--release`` ran in that clone of ``cb03d98``,
on its build:

==================================================  ===========================================
Run                                                 Verdict
==================================================  ===========================================
``signoff run signoff/mxu_tile.toml --release``     SIGNOFF PASS, 28 checks (27 min 50 s, beside
                                                    the top's two runs); record 14 of 14 within
                                                    2%
``signoff run signoff/mxu.toml --release``          SIGNOFF PASS, 30 checks (1 h 21 min 44 s,
                                                    beside the build and the tile's run);
                                                    record 22 of 22 within 2%
==================================================  ===========================================

``make handoff`` then ran in the same clone on those two runs
(``HANDOFF_SIGNOFF_mxu_tile=build/signoff/rel13-tile`` and
``HANDOFF_SIGNOFF_mxu=build/signoff/rel13-top``) and passed in 4 min 45 s:
80 files, both sign-off runs PASS with their layout, view and constraint
files equal to the copies, no pin fault in either LEF, and every timing view
within 2 ps of its routed level in both modes and at SS, TT and FF (largest
0.98 ps, the top's clock-to-output at SS with 40 ps and 20 fF).

``.ci/run`` on a clean clone of ``7a9bd60`` (this release's records on
``cb03d98``), with an empty ``HOME``, ended ``ci: 10 passed, 0 failed`` in 21
minutes 57 seconds.

A second fresh clone of ``cb03d98``, with ``build/`` pointed at the first
clone's build folder, ran::

   make final-tile views-tile synth-top final-top views-top

in 13 seconds and printed nothing: no stamp changed and no file was remade.
With ``--trace`` it listed 34 targets, each a stamp checked for its
``FORCE`` prerequisite.

Release 1.4
-----------

Release 1.4 (commit ``56065bc``) keeps release 1.3's tile and builds the top
as release 1.3's routed top with a metal-only ECO (``runs/release-1.4-eco.rst``).
Its layout is built from release 1.3's RTL, and ``make release-top`` checks
both levels' routed DEF, netlist and GDS against release 1.3's digests
(``eco/mxu/base/layout.sha256``) before it applies the ECO.

Two fresh-clone builds came first and were stopped. A clone of ``9c9ce99``,
the release's flow, ran ``make signoff`` from an empty build folder beside
the whole sign-off runs with ``--record``, a CI run and the hand-off, at a
load of 15 to 42. It rebuilt release 1.3's layouts of both levels (all six
digests OK), applied the ECO, giving the released top that sign-off had
judged (DEF ``752ec288``, netlist ``717691bb``, GDS ``3fdd3612``), and
passed the tile's sign-off with 28 checks. It was stopped in the top's DRC
after 2 hours 16 minutes, once the release's own clone ran. A clone of
``2d47bba`` was stopped in its tile sign-off after 20 minutes, because
``make handoff`` on that commit failed: sign-off's ``frozen`` check names the
routed base's DEF among the files it judged, and the hand-off had no copy of
it. ``56065bc`` hands it off as ``database/base/mxu.def`` and changes no file
that the build reads.

The fresh-clone build of ``56065bc`` ran ``make signoff`` in one command with
an empty build folder on the machine of 15 cores and 47 GB (Intel Xeon at
2.00 GHz), four threads a flow stage. It ran beside the release's two
``--release`` runs, a CI run and the rebuild of release 1.3 below, at a load
near 30 for most of its second hour. It took 2 hours 7 minutes 31 seconds
(533% of a core on average, 11.4 GB at most in one process) and ended ``make
signoff: every step passed``.

=================================  ===========================================
Step                               Result
=================================  ===========================================
Tile to GDS and views              built; DEF, netlist and GDS equal release
                                   1.3's
Tile sign-off                      SIGNOFF PASS, 28 checks; setup +108.4 ps SS,
                                   hold +11.2 ps FF, 4,627.8 um2, 2.700 mW
Top to GDS, release 1.3's layout   built; DEF, netlist and GDS equal release
                                   1.3's (the base check printed OK for all
                                   six files)
Released top (ECO), views          built; DEF ``752ec288``, netlist
                                   ``717691bb``, GDS ``3fdd3612``
Top sign-off                       SIGNOFF PASS, 31 checks, ``frozen`` among
                                   them; setup +33.0 ps SS, hold +11.4 ps FF,
                                   95,033 um2, 65.93 mW
Stage slack of the tile            spread 41.2 ps, limit 60
Flop fanout                        pass, synthesized and routed, both levels
Four-state reset                   pass: top and tile RTL, synthesized tile
Scan shift                         pass, both levels
Flat timing                        pass, func and shift at SS and FF; func
                                   setup +11.6 ps SS (``fab_in[19]``), hold
                                   +11.4 ps FF
Paired equivalence                 tile 3,292 of 3,292; top 7,536 of 7,536
                                   against the current RTL, with 37 copies
                                   of clock gates
Spares                             0 failures; farthest register 18.6 um
                                   (tile) and 24.2 um (top)
Floorplan checks                   0 failures at both levels
SLVT share                         0% at both levels
Bump feed points                   equal to the committed ones
=================================  ===========================================

The whole sign-off runs with ``--release`` ran in that clone of
``56065bc``, on its build:

==================================================  ===========================================
Run                                                 Verdict
==================================================  ===========================================
``signoff run signoff/mxu_tile.toml --release``     SIGNOFF PASS, 28 checks (9 min 39 s);
                                                    record 14 of 14 within 2%
``signoff run signoff/mxu.toml --release``          SIGNOFF PASS, 31 checks, ``frozen`` among
                                                    them (1 h 16 min 17 s, beside the build,
                                                    at low priority for its last 25 minutes);
                                                    record 22 of 22 within 2%
==================================================  ===========================================

``make handoff`` then ran in the same clone on those two runs
(``HANDOFF_SIGNOFF_mxu_tile=build/signoff/rel14-tile`` and
``HANDOFF_SIGNOFF_mxu=build/signoff/rel14-top``) and passed in 4 min 17 s:
84 files, the routed top that the ECO started from
(``database/base/mxu.def``) and the ECO file among them, both sign-off runs
PASS with their layout, view and constraint files equal to the copies (10 at
the top, the base DEF included, and 4 at the tile), no pin fault in either
LEF, and every timing view within 2 ps of its routed level in both modes and
at SS, TT and FF (largest 0.98 ps, the top's clock-to-output at SS).

``.ci/run`` on clean clones with an empty ``HOME`` ended ``ci: 10 passed, 0
failed``: on ``2d47bba`` in 36 minutes 16 seconds and on ``56065bc`` in 41
minutes 46 seconds, both beside the builds above.

Release 1.3 from its commit
---------------------------

A fresh clone checked out at ``cb03d98`` (release 1.3), with an empty build
folder, ran ``make final-tile final-top`` in 33 min 42 s beside release
1.4's clone. The tile's DEF, netlist and GDS (``acd5e53a``, ``73e38bdd``,
``031c69ec``) and the top's (``dc16ef37``, ``229fa86e``, ``51fae632``) equal
release 1.3's, so release 1.3 still builds from its own commit. Sign-off was
not run on that clone.

Release 1.2 from its commit
---------------------------

A fresh clone checked out at ``524c6d6`` (release 1.2), with an empty build
folder, ran ``make final-tile views-tile`` and then ``make synth-top
final-top``, in calls of their own as that commit needs, at low priority
beside release 1.3's runs (29 min 23 s in all). The tile's DEF, netlist and
GDS (``e78d9546``, ``7729a1ff``, ``d280ed15``) and the top's
(``c07eeb86``, ``ece68b9a``, ``fe393137``) equal release 1.2's, so release
1.2 still builds from its own commit. Sign-off was not run on that clone.

Release 1.1.1 from its commit
-----------------------------

A fresh clone checked out at ``6d6ac83`` (release 1.1.1), with an empty build
folder, ran ``make final-tile final-top`` and then ``make final-top`` again,
at low priority beside release 1.2's runs (33 min 44 s and 23 min 22 s). The tile's DEF (``e78d9546``), and
after the second call the top's DEF (``2357370b``), netlist and GDS
(``a81fa254``, ``f5072386``), equal release 1.1.1's, so release 1.1.1 still builds from its
own commit. The first call gave another top: make reads the tile's timing
view for the top's synthesis when it starts, and on a fresh clone the view
did not exist yet, so synthesis timed the tile's ports by its guess (18,837
cells in place of 18,461). ``make signoff`` builds the tile and the top in
calls of their own and is not affected; a single ``make`` call for both
levels on a fresh clone is.

Release 1.1 from its commit
---------------------------

A fresh clone checked out at ``186da60`` (release 1.1), with an empty build
folder, ran ``make final-tile views-tile synth-top final-top eco-top`` in 18
minutes 26 seconds beside release 1.1.1's sign-off runs. The tile's DEF
(``e78d9546``) and the top's DEF (``2357370b``) equal release 1.1's, so
release 1.1 still builds from its own commit. That flow copies the top's
GDS with its dates; cleared of them it equals release 1.1.1's GDS
(``f5072386``) byte for byte. Sign-off was not run on that clone.
