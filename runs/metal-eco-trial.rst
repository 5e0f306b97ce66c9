Metal-only ECO trial on the top
===============================

The metal-only ECO flow (``flow/metal_eco.mk``, ``flow/common/metal_eco.tcl``)
was tried on the routed top with spare cells: the base of commit ``31802e2``,
with 52 clusters and 1,196 spares in the top and 8 clusters and 384 spares in
each tile. The trial is not part of a release. Its ECO file,
``eco/mxu/trial_inverter_pair.eco``, puts two spare inverters of cluster 08
into the branch of ``lane_enable_q[9]``'s net (``_03184_``) that feeds
``rebuffer3723``. The register has 458 ps of setup slack and 33 ps of hold
slack through that net, and the cluster stands 3 um away::

   net eco_trial_lane9_a
   net eco_trial_lane9_b
   use spare_c08_inv_0 A=_03184_ Y=eco_trial_lane9_a
   use spare_c08_inv_1 A=eco_trial_lane9_a Y=eco_trial_lane9_b
   move rebuffer3723 A _03184_ eco_trial_lane9_b

The base is release 1.3's layout: its DEF (SHA-256 ``dc16ef37``), netlist and
GDS equal those of the release's fresh-clone build of ``8c7655b``, whose flow
files are ``31802e2``'s.

Before the base existed, the flow was developed on a copy of the earlier
routed top with five spare-like cells put in place of decaps. Those runs
decided nothing and are not recorded further.

ECO run
-------

The base's files were given on the command line (``BASE`` is the folder of
the routed base with spares, ``TOP_ECO_BASE_DEF``, ``_SDC``, ``_SPEF`` and
``_FLOORPLAN`` alike)::

   make metal-eco-top ECO=trial_inverter_pair TOP_ECO_BASE_ODB=BASE/top/6_final.odb ... \
       TOP_TILE_VIEWS=BASE/tile/views TOP_TILE_GDS=BASE/tile/mxu_tile.gds

The target took 100 s on 4 threads, from the copy of the base to the slack
report. The script's log::

   metal eco: 5 lines accepted, 2 spares, 1 moved pins, 2 new nets
   metal eco: spare_c08_inv_0/A from spare_c08_lo to _03184_
   metal eco: spare_c08_inv_1/A from spare_c08_lo to eco_trial_lane9_a
   metal eco: rebuffer3723/A from _03184_ to eco_trial_lane9_b
   metal eco: 4 nets to route: _03184_, eco_trial_lane9_a, eco_trial_lane9_b, spare_c08_lo
   metal eco: 0 routing violations left
   metal eco: 0 antenna violations

The detailed route did not stop on any untouched net. The level's timing
report (``reports/base.txt`` and ``reports/final.txt``) was the same before
and after: setup WNS +32.5 ps at SS, hold WNS +11.4 ps at FF, TNS 0. The slack
through the changed nets, from ``reports/slack.txt``, in ps:

=====================  =============  ============  ============  ===========
Net                    Setup before   Setup after   Hold before   Hold after
=====================  =============  ============  ============  ===========
``_03184_``            458.0          438.5         33.1          33.0
``eco_trial_lane9_a``  new            438.5         new           134.7
``eco_trial_lane9_b``  new            438.5         new           134.7
``spare_c08_lo``       no path        no path       no path       no path
=====================  =============  ============  ============  ===========

Frozen check
------------

``signoff/mxu_eco_trial.toml`` includes the top's limits and feed points, as
``signoff/mxu.toml`` does, reads the ECO's DEF and GDS and holds them to the
base's DEF with ``keep`` of logic, ports, placement, clock_tree,
base_layers, pins, pin_order and outline. A bad ECO came from the flow's
fault setting ``ECO_FAULT=resize_spare``, which exists only to show that the
check fails: it gives ``spare_c08_inv_0`` the low-threshold cell of the same
size after the rewiring. Both runs went side by side::

   signoff run signoff/mxu_eco_trial.toml --only frozen --out build/signoff/eco-trial \
       -D base=BASE/top/mxu.def -D tile_views=BASE/tile/views -D tile_gds=BASE/tile/mxu_tile.gds
   PASS  frozen       8 of 8 items passed, 100 s

   make metal-eco-top ECO=trial_inverter_pair ECO_FAULT=resize_spare ...
   signoff run signoff/mxu_eco_trial.toml --only frozen --out build/signoff/eco-trial-fault \
       -D eco=trial_inverter_pair-resize_spare -D base=BASE/top/mxu.def ...
   FAIL  frozen       7 of 8 items passed, 102 s
           fail base_layers: 2 changes: spare_c08_inv_0 (INVx2_ASAP7_75t_R gone from
           12.042 154.44 R0), spare_c08_inv_0 (INVx2_ASAP7_75t_L new at 12.042 154.44 R0)

=================  ===============  ===================
Figure             Trial            Fault setting
=================  ===============  ===================
verdict            PASS (frozen)    FAIL (base_layers)
cells_added        0                0
cells_removed      0                0
cells_resized      0                1
cells_moved        0                0
nets_rerouted      4                4
=================  ===============  ===================

Refused files and the other checks
----------------------------------

The script refuses a whole file before it changes anything. On the same base
it refused three bad files, each in under 2 s::

   metal eco: line 3 refused, rebuffer3723 is not a spare cell: use rebuffer3723 A=_03184_ Y=eco_a
   metal eco: line 2 refused, unknown action resize (net, use or move): resize spare_c08_inv_0 INVx4_ASAP7_75t_R
   metal eco: line 3 refused, spare_c08_tielo is not a spare cell: use spare_c08_tielo L=eco_a

The paired equivalence of the ECO's netlist against the RTL
(``make check-equivalence-top CHECK_TOP_NETLIST=build/metal_eco/mxu/trial_inverter_pair/mxu.v``)
passed in 44 s::

   equivalence mxu: spares left out as unused: 1194 cells, 104 of them flops and 52 clock gates
   equivalence mxu: registers paired one to one: 7536 of 7536 and 7573 (7479 flops, 57 clock gates), copies 37, unpaired 0 and 0, 7479 holding the complement
   equivalence mxu: PASS

The tile's target was run once on the tile's base, with an inverter pair of
cluster 05 on the branch of ``a_pair_q[0]``'s net (``_03027_``) to
``_26920_``, from a file in the build folder. It took 38 s, left no routing or
antenna violation and kept the tile's timing report unchanged; the setup
slack through ``_03027_`` went from 667.7 to 626.5 ps and its hold slack from
30.3 to 37.5 ps.

Not checked
-----------

Only ``frozen`` of sign-off was run on the trial. Timing, routing, antenna,
DRC, LVS and the rest of sign-off were not run on the ECO's layout, nor the
flat timing, scan shift and four-state checks. The tile's ECO had no frozen
check, because the trial's configuration is the top's alone. The figures of
the net slack and the level's timing come from the flow's own extraction,
not from sign-off's.
