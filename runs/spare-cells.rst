Spare cells
===========

Release 1.3 adds spare cells to both levels, so that a change of function
after tape-out can be made in the metal layers alone. The plan (mix,
placement rule, tie-off, clocking, names and protection) is in the
specification, section Spare cells. This record gives what the spares cost
and what was tried on the way.

Figures come from the whole sign-off runs of both levels on the layouts that
``31802e2``'s flow builds (the later commits of the release change no file
that the flow reads), from ``make check-spares`` and ``make stage-slack-tile``
on the same layouts, and from ``scripts/analysis/spare_power.py`` and
``top_power_groups.py`` on sign-off's power tables. Release 1.2's figures
are its release record.

Spares
------

=====================================  ==============  ==============
Figure                                 Tile            Top
=====================================  ==============  ==============
Clusters                               8               52
Spare cells                            384             1,196
Spare area                             50.9 um2        150.9 um2
Share of the level's cell area         1.86%           2.50%
Farthest register from a whole         18.6 um         24.2 um
cluster (limit 25 um)
Spare clock gates by clock region      16              control 15,
                                                       middle 11,
                                                       fabric 1, each
                                                       spine 3 or 4
Power of the spares, TT, workload      0.0001 mW       0.0002 mW
=====================================  ==============  ==============

The spares draw only leakage, since no input of theirs switches and no
spare is on the clock.

Each level with and without its spares
--------------------------------------

==================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                              Tile 1.2    Tile 1.3    Tile 1.3    Top 1.2     Top 1.3     Top 1.3
                                                            no spares                           no spares
==================================  ==========  ==========  ==========  ==========  ==========  ==========
Placed cells                        16,767      17,050      16,666      35,166      36,890      35,694
Cell area (um2)                     2,679.7     2,730.1     2,679.3     5,964.7     6,027.1     5,876.2
Power, TT, workload (mW)            2.658       2.700       2.700       22.36       22.73       22.73
Outline (um)                        93.744 x    94.176 x                420.768 x   425.088 x
                                    48.6        49.14                   221.4       223.56
Outline (um2)                       4,556.0     4,627.8                 93,158      95,033
Setup at SS (ps)                    +109.1      +108.4                  +45.2       see below
Hold at FF (ps)                     +13.1       +11.2                   +7.6        see below
Hold cells                          477         377                     2,520       2,637
==================================  ==========  ==========  ==========  ==========  ==========  ==========

The top's power is its own, sign-off's power less the sixteen tiles. The
tile's outline grows by the spares' share at 60% utilization, within its
goal of 4,675 um2, and the top's outline follows the tile's, within its goal
of 95,100 um2 (67 um2 to spare). The unit's size against the estimate of
about 430,000 placed cells is counted without the spares: 16 x 16,666 +
35,694 = 302,350.

The tile keeps release 1.1's aims: 2.700 mW against 2.73 mW, and 377 hold
cells against 550. Its DPU stages lie 41.2 ps apart after routing (limit
60 ps).

The top's own power rose by 0.37 mW, of which the spares take 0.0002 mW.
By ``top_power_groups.py`` the rise is in the buses that cross the larger
die: the read-out from the tiles 2.233 against 2.008 mW (1,682 cells against
1,347) and the spine and staging groups 8.403 against 8.288 mW. The tiles
are 0.43 um wider and 0.54 um taller, so the die is 4.3 um wider and 2.2 um
taller, and the control region is 43.2 um wide against 40.6 um. The clock
tree takes 3.573 against 3.530 mW, and the load and store units and the hold
cells took a little less.

The top has 117 hold cells more (2,637 against 2,520). By source
(``hold_sources.tcl``), ``ld_data`` took 1,043 against 895 and ``fab_in`` 303
against 198, while the load unit's and store queue's registers took 191
against 377 and the tiles' outputs 300 against 365. Release 1.2's record
shows the top's hold repair to swing by up to 19% between layouts that
differ by a few picoseconds, and this rise of 4.6% lies within that swing.
No spare is on a timed path, so no hold cell serves one.

Sign-off needed no list of the spares. With them in place, every check of
both levels passed without an entry for them, among them ``structure``
(spare outputs that drive nothing), ``equiv`` and ``rtl`` (spares that no
output sees), ``constrained`` and ``clocks`` (spare flops and clock gates
with their clock pins tied low) and ``gatesim``. The project's own checks
that count flops state the spares: the paired equivalence leaves out and
lists the unused ones, and the floorplan checks count the spare flops apart
from the chains.

What was tried
--------------

Spare flip-flops on the clock. The first tile had its 40 spare flops and 16
spare clock gates on the clock tree. The spares took 0.054 mW, almost all of
it the flops' clock pins, and the tile came to 2.757 mW against its aim of
2.73 mW. The flops were then tied off, and sign-off's ``constrained`` and
``clocks`` checks passed with them unclocked.

Spare clock gates on the tree. With only the clock gates on the clock, the
tile came to 2.751 mW. Hung after the tree on the leaf net of the nearest
register instead, one gate's clock pin saw 244 ps of slew against sign-off's
60 ps, and the tile came to 2.738 mW. With every spare clock pin tied low
the tile came to 2.700 mW. The three trees had 150 (release 1.2), 165 and
170 buffers. The builder balanced the last two to 16 ps where release 1.2's
tree had kept 54.6 ps of skew, and the tree took 0.510 mW against
0.454 mW. That difference comes with the new floorplan, not with the
spares, which none of these trees saw at the end.

Tree slew. A trial tile with its tree aimed at 70 ps of slew in place of
60 ps took 2.667 mW with 128 tree buffers, and its clock pins saw 47.2 ps at
TT against the limit of 60 ps. It was not kept, since the aim is met without
changing the tree's settings.

Setup repair at the clock tree. The first top with spares had its clock tree
step's setup repair remove 1,814 buffers and insert 3,692, for 0.4% less
area, on the placement's estimates. On global routes the load bus then
missed setup by 692 ps, the repair there added 639 buffers and 2,422 hold
cells, 1,034 cells stood in a 16 x 17 um box of spine B (647 in release
1.2), and the detailed route ended with 44 markers. The step now sizes cells
but adds and removes no buffers (``flow/mxu/cts.tcl``), and the next top
started its global route repair at +6.3 ps and routed clean.

Bad inputs
----------

``make check-spares`` failed on the routed tile with a reach of 12 um in
place of 25 um::

   spares mxu_tile: FAIL u_ctrl.a_pair_q\[10\]$_DFF_P_ at 39.9 46.6 is 12.8 um from the nearest whole cluster

The paired equivalence check failed on a copy of the routed tile's netlist in
which one spare flop was renamed ``extra_c00_sdf_0``, so that it was no
longer a spare by name: the checker itself accepted the netlist, and the
pairing failed on the unpaired register::

   equivalence mxu_tile: 3292 pairs and 0 copies against 3293 registers of the netlist
   equivalence mxu_tile: unpaired registers
   equivalence mxu_tile: FAIL

``spare_power.py`` failed on release 1.2's power table, which holds no spare.

Not checked
-----------

The spares' use in an ECO is recorded in ``runs/metal-eco-trial.rst``. No
ECO of the tile was signed off, and no spare flop or clock gate has been
clocked in a trial.
