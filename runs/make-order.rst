Make order and content stamps
=============================

Every stage of the flow depends on a stamp, a file that
``flow/common/stamp.sh`` rewrites only when the hash of the stage's inputs
changes, so that make rebuilds a stage when the content of its inputs changes
and not when their dates do. Release 1.2 (``a8bf4f4``) had two faults in
this scheme.

The top's synthesis named the tile's slow timing view by a wildcard and did
not depend on it. In one make call that builds the tile and then the top
(``make final-tile final-top``), make reaches the top's netlist before the
tile's views, so synthesis ran first, found no view and left the tile's ports
untimed. That call built another top than ``make signoff``, which builds the
tile's views in a make call of its own. CI's call (``make views-tile
synth-top ...``) synthesized with the view only because make builds its goals
from left to right.

Several rules also listed scripts or build files as prerequisites, so they
ran again whenever a checkout gave those files new dates: the tile's final
DEF and extraction, both GDS files, the top's placement repair, the timing
reports and the pictures. The new extraction wrote a new ``*DATE`` line into
the tile's SPEF, the views stamp hashed that line, and all six timing views
of the tile were written again.

Fix
---

* The tile's slow timing view is a prerequisite of the top's synthesis
  stamp, which hashes it, so every make order synthesizes the same top.
* Every rule whose recipe runs a tool, or whose output another rule reads,
  depends on a stamp of its inputs: the files that it reads, the scripts that
  it runs and the settings that its recipe passes. The stamp rules keep the
  existing form, ``$(X_STAMPS)/name.in: upstream FORCE``.
* Each stage of the top also hashes the settings that every stage reads: the
  floorplan's numbers, the wire estimates and the tile's views.
* ``stamp.sh`` hashes a text file without the lines that only carry a date or
  the writer's version: a SPEF's ``*DATE`` and ``*VERSION`` lines and the
  generated-by comment at the top of netlists, DEF, LEF, Liberty and
  constraints. Equal parasitics therefore give an equal stamp.
* An input of ``stamp.sh`` that names a path but is no file now fails the
  stamp. Before, its name was hashed in its place and the stage ran without
  it. A stamp of a missing netlist fails so::

     stamp: x.in has no input file /no/such/file.v

* A recipe that writes several files is a grouped target (``&:``), so that
  make runs it once and runs it again when one of its files is missing. The
  slow corner's timing model and the abstract, which one session writes, are
  such a group at both levels.
* ``.DELETE_ON_ERROR`` removes the target of a failed recipe, so that a
  partly written file is not taken for a built one on the next call.

Results
-------

The runs used four threads a stage. An up-to-date build is a build folder
that the same commit had just brought up to date with separate make calls, as
``make signoff`` makes them. The five targets are ``final-tile views-tile
synth-top final-top views-top``. The stage and report targets add
``place-tile global-place-tile cts-tile route-tile ci-tile floorplan-top
place-top cts-top route-top eco-top`` and the placed tile's DEF for the early
sign-off run. The own-check targets are those of the last make call of ``make
signoff``.

=====================================================  ==================  ==========================
Run                                                    a8bf4f4             bb4cfdd
=====================================================  ==================  ==========================
Fresh clone, up-to-date build, the five targets        32 files remade,    0 files remade, 5 s
                                                       230 s
Stamps checked, stamps changed                         23, 1 (tile views)  34, 0
Fresh clone, up-to-date build, stage and report        not run             0 files remade, 12 s,
targets with the five                                                      0 of 54 stamps changed
Fresh clone, up-to-date build, own-check targets       not run             0 files remade, 170 s,
                                                                           0 of 44 stamps changed
``make final-tile final-top``, tile views missing      ``6a474709``        ``03befd61``
(top netlist, sha256)                                  (no tile view)
Same top by separate make calls                        ``03befd61``        ``03befd61``
``make final-tile final-top``, empty build folder      not run             ``03befd61``, 802 s
=====================================================  ==================  ==========================

The full hashes are
``03befd615f34eaccb4bc2d210aeb4e2e8a01f16b69e66aa0a9482c1d59cb8393`` for the
top synthesized with the tile's view and
``6a4747096f60e9c476470f93a647ce51775aba3f7ae53b64c6713b1fbc6eac17`` without
it, each for both ``build/synth/mxu/mxu.v`` and ``build/mxu/synth/mxu.v``.

Before the fix, a fresh clone of ``a8bf4f4`` on its up-to-date build ran::

   make --trace final-tile views-tile synth-top final-top views-top

and rebuilt, among others (paths in the clone shortened to ``build/``)::

   flow/mxu_tile/rules.mk:199: update target 'build/mxu_tile/final/mxu_tile.def'
       due to: flow/common/extract.tcl
   flow/mxu_tile/rules.mk:208: update target 'build/mxu_tile/final/mxu_tile.gds'
       due to: flow/common/gds_dates.py
   stamp: views.in changed
   flow/mxu/rules.mk:114: update target 'build/mxu/orfs/results/asap7/mxu/base/3_6_place_repair_timing.odb'
       due to: flow/mxu/place_repair.tcl
   flow/mxu/rules.mk:254: update target 'build/mxu/orfs/results/asap7/mxu/base/6_final.gds'
       due to: build/mxu_tile/final/mxu_tile.gds
   flow/mxu/rules.mk:367: update target 'build/mxu/final.png' due to: flow/mxu/picture.tcl

With the tile's views removed from that build, ``make --trace final-tile
final-top`` synthesized the top before it wrote the first view::

   Makefile:61: update target 'build/stamps/synth-top.in' due to: FORCE
   stamp: synth-top.in changed
   Makefile:64: update target 'build/synth/mxu/mxu.v' due to: build/stamps/synth-top.in
   flow/mxu_tile/rules.mk:261: update target 'build/mxu_tile/stamps/views.in' due to: FORCE

Its synthesis ran with ``SYNTH_MACRO_LIBS=""``. The call was stopped once the
netlist was written.

With the fix, the worktree's build was first brought up to date. Every
changed stamp list reran its stages once. The first call of the top stopped
in detailed routing on a termination signal from outside the run, and a
second call finished it. The rebuilt tile and top equal release 1.2's byte
for byte: the tile's DEF and GDS, the top's DEF, netlist and GDS, and the
top's slow timing view. Fresh clones of the fix, with ``build/`` pointed at
that build folder, then ran::

   make --trace final-tile views-tile synth-top final-top views-top
   make --trace -k stage-slack-tile check-own check-floorplan-tile check-floorplan-top \
       check-slvt-tile check-slvt-top check-power-sources

The first call printed nothing but stamp checks, each of the form::

   flow/mxu_tile/rules.mk:45: update target 'build/mxu_tile/stamps/synth.in' due to: FORCE

and without ``--trace`` it printed nothing at all. The stage and report
targets were then built on that build, since their stamps were new. A further
fresh clone ran the first call with them added, and the second call again: no
stamp changed and no file was remade. The own checks ran and passed:
flop fanout, four-state reset, scan shift, flat timing (as an estimate, on the
flow's extraction), equivalence, the floorplan checks, SLVT share and the
feed points.

With the tile's views and the top's synthesis removed from a copy of the
build, ``make --trace final-tile final-top`` wrote the slow view, then
synthesized the top (``03befd61``), then wrote the fast view. The top's stamps
did not change and none of its stages ran. From an empty build folder in a
fresh clone, the same call built the tile, its views and the top to GDS in
13 min 22 s. Its top netlist, final DEF, netlist and GDS equal those of the
separate calls.

Not checked
-----------

A parallel make (``-j``) was not run. ``signoff run`` was not run at either
level, and neither were ``make ci``, ``make handoff``, ``make pictures`` and
``make analysis-top``.

The own checks still choose each level's layout by date: flop fanout and scan
shift read the newest of the routed DEF, the placed DEF and, for the tile,
the netlist of the placement checks. In the last run above the placed DEF of
both levels had been written after the routed one, so both checks read the
placed layouts. A second ``make signoff`` in one build folder would do the
same for the tile, since the first one writes the placement checks' netlist
last. That choice is unchanged here.
