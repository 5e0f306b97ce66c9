==========================
Qena-MXU integration notes
==========================

The unit is delivered as one hardened block, ``mxu``, which contains sixteen
placed copies of the hardened lane tile ``mxu_tile``. You place it beside the
core with its west edge toward the vector issue and the load-store unit, and
the cluster's L2 fill bus runs through it from the south edge to the north
edge. It has one clock and one reset, and its supply mesh takes the package
bumps directly on M9. This guide gives what you need to place, power, clock,
time and test the block. What happens at the ports is specified in the
interface document (``doc/interface.rst``) and the design itself in the
specification (``doc/specification.rst``).

The tables of pins, clock arrival, supply figures, port budgets and scan
chains are written by ``make integration-tables`` from the hand-off's views,
its sign-off reports and the constraints, and are not edited by hand. Their
figures come from the whole sign-off runs of the handed-off layouts, and
other figures name the run that made them.

Hand-off files
==============

``make handoff`` builds whatever is missing, copies the files of both levels
into ``build/handoff/mxu/`` and ``build/handoff/mxu_tile/``, writes
``build/handoff/MANIFEST.tsv`` (file, size, SHA-256 and the make target that
made it) and runs the cross-check of the views. The extractions and the
reports of sign-off come from a whole sign-off run, so run ``make signoff``
first. The copy fails when a file is missing, or when a layout, view or
constraint file that a sign-off report lists differs from the one copied, so
the layouts you receive are the ones that were signed off. None of these files
is committed.

==================  ==========================================  ====================
Folder              Content                                     Made by
==================  ==========================================  ====================
``gds/``            layout, the top with its tiles merged       ``views-top``
``lef/``            abstract with pins and obstructions         ``views-top``
``lib/``            timing views: ``_slow``, ``_typical``,      ``views-top``
                    ``_fast`` of the functional mode, and
                    ``_shift_slow``, ``_shift_typical``,
                    ``_shift_fast`` of the shift mode
``netlist/``        routed netlist                              ``views-top``
``spef/``           ``.flow.spef`` is the flow's own            ``views-top``,
                    extraction, from which the timing views     ``signoff``
                    are written, and ``_slow``, ``_typical``
                    and ``_fast`` are sign-off's
``sdc/``            constraints of the ``func`` and ``shift``   committed
                    modes
``database/``       routed database and DEF as ``make``         ``release-top``,
                    rebuilds them; ``base/mxu.def`` is the      ``final-top``
                    routed top that the release's ECO
                    started from
``reports/``        final timing, scan chains, flop fanout,     several
                    sign-off report (and the tile's stage
                    slack)
``runs/``           run records and the level's rows of         committed
                    ``runs/signoff.csv``
``eco/``            the release's ECO file                      committed
``power/``          bump feed points of the supply mesh         committed
==================  ==========================================  ====================

The tile's folder has the same kinds of file, with the stage-slack report of
the dot-product units and without the feed points, and you need it only to
time the block flat. Sign-off extracts with one set of RC rules for every
corner, so its three SPEF files of a level are the same extraction under
three names, as their digests in the manifest show.

There is a timing view for each corner and each mode. Use the functional
views for the functional mode and the shift views while ``scan_en`` is held
at 1; in the shift views the data inputs have no checks, since no flop takes
its data input while shifting. Use the slow view for setup at SS and the fast
view for hold at FF. The views' setup and hold values include the 5% on-chip
variation derate and their delays leave it out, so your own timing must
apply the derate to the delays once.

Each view is indexed by what lies outside the block. An output's delay and
slew tables take the load outside the block only: the block's own wire to the
pin and any load of its own are inside the arc, and the output pin has no
capacitance of its own. An input's capacitance is the whole load that the
block puts on your driver, its wire included. Every setup, hold and
clock-to-output arc equals the routed block's own timing by the sign-off
timer at zero slew and the constraints' 5 fF load (the view writer's own
early delays differed from the sign-off timer's by up to 4.4 ps on one input
of the top, so each arc is anchored to the sign-off timer's figure).

``make check-handoff`` compares the pins of each LEF with the pin shapes and
labels of its GDS, and links the top's netlist against the tile's views. It
then times every port of each level in both modes at the three corners
twice, once from the routed netlist and its parasitics and once from the
level's view in a wrapper, as your timer reads it, at zero slew and 5 fF and
again at 40 ps of input slew and 20 fF, and fails on any slack that differs
by more than 2 ps or any path found on one side only
(``runs/handoff-views.rst``).

Outline and placement
=====================

The block is 425.088 x 223.56 um and is drawn for placement without rotation
(R0): the operation, load, store and completion ports must face the core on
the west, and the fill bus enters on the south edge and leaves on the north
edge. It routes signals on M1 to M7 and its supply mesh on M8 and M9, and its
LEF obstructs M1 to M9 over the whole outline, so your wires reach only its
pins. The LEF's VDD and VSS pins are the straps of that mesh (M1, M2, M6, M8
and M9), and the M9 straps end 9 nm outside the outline at the north and
south edges.

Inside, a control region of 43.2 um stands along the west edge, and the
sixteen tiles (94.176 x 49.14 um each) stand east of it in four rows of four.
Row r holds lanes 4r to 4r+3 from west to east, spine A runs between rows 0
and 1 and spine B between rows 2 and 3, and the fill bus crosses the east
column.

Pins
====

Every signal pin of the block is on the west, south or north edge. The west
edge holds the pins of lanes 0 to 7 on its southern half and those of lanes 8
to 15 on its northern half. Within a lane the load and store words alternate
bit by bit (``ld_data`` first), and the lane's two tile chains follow, with
``scan_in`` before ``scan_out`` of each. The shared ports (reset, scan enable,
the top's four chains, the load, store and completion handshakes, ``clk`` and
the operation link) stand in about 40 um around the middle, with ``clk`` at
the middle of the edge. The south edge holds ``fab_in`` and the north edge
``fab_out`` on M7, with bit i of ``fab_out`` straight above bit i of
``fab_in``.

.. table pins: generated by scripts/integration_tables.py (make integration-tables)
   from mxu.lef. Do not edit by hand.

Positions are pin centres along the edge, from its south or west end, and bit
ranges are given in that order.

=====  =========  =======  =====  ====  ==========  ===================================================================
Edge   From (um)  To (um)  Layer  Pins  Pitch (um)  Ports
=====  =========  =======  =====  ====  ==========  ===================================================================
west   2.028      11.676   M4     68    0.144       ld_data[0:31], st_data[0:31], scan_in[4:5], scan_out[4:5]
west   11.820     21.468   M4     68    0.144       ld_data[32:63], st_data[32:63], scan_in[6:7], scan_out[6:7]
west   21.612     31.260   M4     68    0.144       ld_data[64:95], st_data[64:95], scan_in[8:9], scan_out[8:9]
west   31.404     41.052   M4     68    0.144       ld_data[96:127], st_data[96:127], scan_in[10:11], scan_out[10:11]
west   41.196     50.844   M4     68    0.144       ld_data[128:159], st_data[128:159], scan_in[12:13], scan_out[12:13]
west   50.988     60.636   M4     68    0.144       ld_data[160:191], st_data[160:191], scan_in[14:15], scan_out[14:15]
west   60.780     70.428   M4     68    0.144       ld_data[192:223], st_data[192:223], scan_in[16:17], scan_out[16:17]
west   70.572     80.220   M4     68    0.144       ld_data[224:255], st_data[224:255], scan_in[18:19], scan_out[18:19]
west   91.788     91.788   M4     1                 rst_n
west   92.604     92.604   M4     1                 scan_en
west   93.420     95.868   M4     4     0.816       scan_in[0:3]
west   96.684     99.132   M4     4     0.816       scan_out[0:3]
west   99.948     99.948   M4     1                 ld_valid
west   100.764    100.764  M4     1                 ld_ready
west   101.580    101.580  M4     1                 st_valid
west   102.396    102.396  M4     1                 st_ready
west   103.212    103.212  M4     1                 cpl_valid
west   104.028    109.740  M4     8     0.816       cpl_tag[0:7]
west   111.804    111.804  M4     1                 clk
west   112.812    112.812  M4     1                 op_valid
west   113.052    113.052  M4     1                 op_ready
west   113.292    128.412  M4     64    0.240       op_data[0:63]
west   131.820    141.468  M4     68    0.144       ld_data[256:287], st_data[256:287], scan_in[20:21], scan_out[20:21]
west   141.612    151.260  M4     68    0.144       ld_data[288:319], st_data[288:319], scan_in[22:23], scan_out[22:23]
west   151.404    161.052  M4     68    0.144       ld_data[320:351], st_data[320:351], scan_in[24:25], scan_out[24:25]
west   161.196    170.844  M4     68    0.144       ld_data[352:383], st_data[352:383], scan_in[26:27], scan_out[26:27]
west   170.988    180.636  M4     68    0.144       ld_data[384:415], st_data[384:415], scan_in[28:29], scan_out[28:29]
west   180.780    190.428  M4     68    0.144       ld_data[416:447], st_data[416:447], scan_in[30:31], scan_out[30:31]
west   190.572    200.220  M4     68    0.144       ld_data[448:479], st_data[448:479], scan_in[32:33], scan_out[32:33]
west   200.364    210.012  M4     68    0.144       ld_data[480:511], st_data[480:511], scan_in[34:35], scan_out[34:35]
south  355.536    399.888  M7     288   0.128       fab_in[0:287]
north  355.536    399.888  M7     288   0.128       fab_out[0:287]
=====  =========  =======  =====  ====  ==========  ===================================================================

.. end of table pins

Every port is timed as driven by BUFx2_ASAP7_75t_R and loaded with 5 fF, so
your drivers must be at least that strong and your loads at most that large,
or you must time the paths again with your own.

Power
=====

Power enters through the package bumps onto the M9 straps. The mesh expects
one VDD and one VSS bump every 50 um in each direction, with the VSS lattice
offset by 25 um in x and y from the VDD lattice and the array centred on the
block. Each bump is fed over the M9 straps under its 16 um pad. The M8 and M9
straps are 1.6 um wide, in VDD and VSS pairs every 5.56 um, so that a strap of
the right net runs under the centre of every pad. Over the block this gives
77 bumps (45 VDD, 32 VSS). The nine feed points under each bump that
sign-off's drop analysis uses are in ``power/mxu_power.toml`` of the hand-off
(``signoff/mxu_power.toml``).

The 3% static drop of each rail is shared between the levels, because their
drops add. The top keeps 2% and each tile 1%.

.. table power: generated by scripts/integration_tables.py (make integration-tables)
   from the sign-off reports of both levels. Do not edit by hand.

=====================  ==============================  ==================
Figure                 Value                           Check
=====================  ==============================  ==================
static drop, top       0.54% (3.8 mV)                  sign-off ``ir``
static drop, tile      0.24% (1.7 mV)                  sign-off ``ir``
power, workload at TT  65.9 mW (43.2 mW in the tiles)  sign-off ``power``
=====================  ==============================  ==================

.. end of table power

Clock
=====

``clk`` is the only clock, 1.0 ns in functional mode and 10 ns while
shifting. It enters at the middle of the west edge. Inside, a trunk runs
north and south in the control region to both spines and along each spine to
a tap at every tile column, and the tree reaches each tile's ``clk`` pin
earlier by the tile's own insertion delay, so that the tiles' registers and
the top's see the same edge.

Your clock tree must deliver ``clk`` to the block's pin earlier than to your
own registers by the block's mean clock arrival, because every port budget
counts from that arrival. The table gives it as sign-off measured it at each
corner, with ``clk`` driven by BUFx2_ASAP7_75t_R as the constraints state,
beside the earliest and latest clock tree paths that the timing views carry
at zero clock slew.

.. table clock: generated by scripts/integration_tables.py (make integration-tables)
   from the sign-off reports and the timing views of both levels. Do not edit by hand.

============  ============  =================  ===================  =================
Level         Corner        Mean arrival (ps)  View, earliest (ps)  View, latest (ps)
============  ============  =================  ===================  =================
``mxu``       slow (SS)     468.5              389.0                486.2
``mxu``       typical (TT)  351.1              295.6                370.2
``mxu``       fast (FF)     284.6              241.9                304.1
``mxu_tile``  slow (SS)     207.2              169.1                209.0
``mxu_tile``  typical (TT)  145.9              118.7                149.0
``mxu_tile``  fast (FF)     111.4              89.6                 115.3
============  ============  =================  ===================  =================

The block's port registers lie within 31.1 ps of the mean arrival at every
corner (sign-off ``clocks``).

.. end of table clock

The tile's rows matter only when you time the block flat.

Port budgets
============

The budgets below are the external delays of the constraints, counted from
the mean clock arrival at the block's registers. The minimum delay of every
port is 0 in both modes, so the block keeps its own hold margin at every
port. Sign-off holds the functional budgets to the same values
(``signoff/mxu.limits.toml`` and ``signoff/mxu.toml``).

.. table budgets: generated by scripts/integration_tables.py (make integration-tables)
   from constraints/mxu.func.sdc, constraints/mxu.shift.sdc. Do not edit by hand.

=====  ==================================================================  ==========  ===========
Mode   Ports                                                               Input (ps)  Output (ps)
=====  ==================================================================  ==========  ===========
func   op_valid, op_data                                                   450
func   op_ready                                                                        500
func   ld_valid, ld_data                                                   500
func   ld_ready                                                                        500
func   st_valid, st_data                                                               500
func   st_ready                                                            500
func   cpl_valid, cpl_tag                                                              400
func   rst_n                                                               500
func   fab_in                                                              550
func   fab_out                                                                         550
func   scan_in                                                             200
func   scan_out                                                                        250
shift  scan_in                                                             4000
shift  scan_out                                                                        4000
shift  rst_n, op_valid, op_data, ld_valid, ld_data, st_ready, fab_in       5000
shift  op_ready, ld_ready, st_valid, st_data, cpl_valid, cpl_tag, fab_out              5000
=====  ==================================================================  ==========  ===========

.. end of table budgets

The constraints refer each port delay to that mean arrival through the
procedure ``at_mean_arrival``, which the sign-off command's SDC library
(``sdc.tcl``) defines. Without that library, replace ``{*}$outside`` with
``-clock clk`` and add the block's mean clock arrival from the table in Clock
to every delay.

Fill bus corridor
=================

The 288-bit fill bus (256 data bits, 32 ECC and control bits) crosses the
block on M7 over the east column of tiles, in a corridor from x = 355.536 um
to x = 400.032 um. Its one register stage is on ``clk`` and stands in the
channel between tile rows 1 and 2, at mid-height, so each half of the path
is about 110 um of M7 with a buffer in the spine that it crosses.
In functional mode ``fab_out`` is ``fab_in`` delayed by exactly one cycle, on
every edge, with no reset, no clock gate and no stall, and it keeps running
while the unit is in reset. In shift mode the stage's flops are on the scan
chains, and ``fab_out`` shows chain data. With the 550 ps budgets each half
keeps 420 ps of the cycle after the setup uncertainty. Inside the block every
M7 track of the corridor that is not a bit's own is blocked over the tile
rows, and its broadcast and control wires never use M7 there. Drive ``fab_in``
and take ``fab_out`` at their pins only, in line with the corridor.

Reset
=====

``rst_n`` is active low and synchronous to ``clk``. The block registers it and
passes it through a spine register to each tile's reset register, so every
tile follows the pin three cycles later. While ``rst_n`` is low, and until
every tile is out of reset, ``op_ready``, ``ld_ready``, ``st_valid`` and
``cpl_valid`` stay low. If ``rst_n`` is first low in cycle x, they are low
from x+1, and if it is high again from cycle y, ``op_ready`` rises in y+4. A
reset discards every queued and in-flight operation and every store beat not
yet taken, and leaves the register file undefined. Wait for ``op_ready``
rather than count cycles.

Scan
====

Every flop of the design is a scan flop, and the block has 36 chains on its
ports. The spare flops are on no chain. Hold
``scan_en`` at 0 in functional mode. In shift mode hold it at 1, which makes
every scan flop take its scan input and opens every clock gate, and shift at
100 MHz. A full shift takes one cycle for each flop of the longest chain in
the table.

.. table scan: generated by scripts/integration_tables.py (make integration-tables)
   from the stitch reports of both levels. Do not edit by hand.

=========================  =====  ========================  =========================  =====
Level                      Chain  Input                     Output                     Flops
=========================  =====  ========================  =========================  =====
``mxu``                    0      scan_in[0]                scan_out[0]                1,870
``mxu``                    1      scan_in[1]                scan_out[1]                1,870
``mxu``                    2      scan_in[2]                scan_out[2]                1,870
``mxu``                    3      scan_in[3]                scan_out[3]                1,869
``mxu_tile`` (each of 16)  0      scan_in[4], [6] ... [34]  scan_out[4], [6] ... [34]  1,621
``mxu_tile`` (each of 16)  1      scan_in[5], [7] ... [35]  scan_out[5], [7] ... [35]  1,621
=========================  =====  ========================  =========================  =====

.. end of table scan

Each scan flop has only an inverting output, so every stage inverts the
shifted bit, and a chain of odd length returns the pattern inverted. Every
chain was shifted through the routed netlists (``make check-scan``,
``runs/checks-scan-shift.rst``).

Spare cells
===========

Both levels carry spare cells for a change of function in metal alone. They
stand in clusters of every spare type near the registers, named
``spare_cNN_TYPE_K``, and every register of a level lies within 25 um of a
whole cluster. The tile's spares come with its layout, so one change to the
tile's spares reaches all sixteen tiles. The mix, the placement rule and the
tie-off are given in the specification (``doc/specification.rst``, section
Spare cells).

============  ========  ===========  ==========  ===========  ==============
Level         Clusters  Spare cells  Spare area  Share        Farthest
                                                 of the cell  register from
                                                 area         a cluster
============  ========  ===========  ==========  ===========  ==============
``mxu_tile``  8         384          50.9 um2    1.86%        18.6 um
``mxu``       52        1,196        150.9 um2   2.50%        24.2 um
============  ========  ===========  ==========  ===========  ==============

Every unused spare drives no net, and its inputs, clock pins included, are
tied low by its cluster's TIELO cell (``spare_cNN_tielo`` on net
``spare_cNN_lo``), so no spare loads the clock tree. The spares are fixed in
place and marked dont_touch in the hand-off databases. An equivalence check
on your side can leave out the spares that drive nothing, as ``make
check-equivalence`` does. The figures above come from ``make check-spares``
on the layouts of release 1.3.

Metal-only ECOs
===============

A metal-only ECO uses the spares of one level. To clock a spare flop,
connect a spare clock gate's ``CLK`` to a nearby leaf net of the clock tree
of its region, its ``ENA`` to the cluster's TIEHI or to an enable, and the
flop's ``CLK`` to the gate's ``GCLK``.

You write the change as a short file, ``eco/mxu/NAME.eco`` for the top or
``eco/mxu_tile/NAME.eco`` for the tile, with one action on each line and
comments after ``#``:

===========================  ==================================================
Line                         Action
===========================  ==================================================
``net NAME``                 names a new net
``use SPARE PIN=NET ...``    connects pins of an unused spare; an input leaves
                             the tie net, an output drives a new net
``move CELL PIN FROM TO``    moves an input pin of a placed cell from net FROM
                             to net TO
===========================  ==================================================

For example, these lines put two spare inverters into the branch of net
``_03184_`` that feeds ``rebuffer3723``::

   net eco_trial_lane9_a
   net eco_trial_lane9_b
   use spare_c08_inv_0 A=_03184_ Y=eco_trial_lane9_a
   use spare_c08_inv_1 A=eco_trial_lane9_a Y=eco_trial_lane9_b
   move rebuffer3723 A _03184_ eco_trial_lane9_b

``make metal-eco-top ECO=NAME`` (``metal-eco-tile`` for the tile) refuses the
whole file if a line names a cell other than an unused spare to use, or any
other action. It then rewires the routed database, routes only the nets whose
pins changed, and writes the level's DEF, netlist, SPEF, GDS and timing
report to ``build/metal_eco/LEVEL/NAME/``. There, ``reports/slack.txt`` gives
the setup and hold slack through each changed net before and after the
change. No cell is added, removed, moved or resized, so every cell and fill
cell keeps its place and only wires and vias change. Sign-off's ``frozen``
check holds the result to the base's DEF (``signoff/mxu_eco_trial.toml``,
``runs/metal-eco-trial.rst``).

A change in the tile changes all sixteen of its instances. The tile's pins
and outline stay the same, but the top must take the tile's new GDS in its
merge and be timed again with the tile's new timing views.

Release 1.4
===========

Release 1.4 changes the block in its metal layers alone. From this release
on, a CONFIG whose lane enable mask enables none of the lanes present keeps
the lane enable that it finds. It still replaces the k-quads and the C pairs
and completes as before, and reset still enables every lane, so no tile
product runs with every lane disabled (interface document, section Operation
packet). A core that never sends such a CONFIG sees no change.

The block's cells, their places, the fill, the pins and the outline are
release 1.3's, and so is every file of the lane tile. The change is
``eco/mxu/lane_enable_keep.eco`` on release 1.3's routed block. Each lane's
enable register loads from a gate whose inputs are the lane's selected mask
bit and the load term of a CONFIG or a reset. Sixteen spare cells of clusters
04, 06 and 08, beside the configuration registers at the west edge, hold that
load term low when every mask bit of the CONFIG is zero. They rewire the two
inverters that drive the load term of lanes 0 to 7 and of lanes 8 to 15, and
39 nets are rerouted. The block's netlist, DEF, GDS, parasitics and timing
views in the hand-off come from the changed layout (``make release-top``).

=================================  ==============================
Figure                             Release 1.4
=================================  ==============================
spare cells used                   16 (clusters 04, 06, 08)
cells added, removed, resized,     0, 0, 0, 0
moved
nets rerouted                      39
setup slack through the changed    +63.5 ps at SS
nets
=================================  ==============================

The figures come from sign-off's ``frozen`` check and from the change's own
slack report (``runs/release-1.4-eco.rst``). An equivalence check on your
side compares the block's netlist with the RTL of release 1.4, and finds the
used spares as ordinary cells in the path of the lane enable.


What the core and the load-store unit must do
=============================================

The interface document gives the full rules, in its sections "What the core
must obey" and "Reset". In short:

* Give every accepted LOAD its beat. A missing beat holds back every later
  LOAD and every later access to its register.
* After a reset, drop the tags of the discarded operations and withdraw every
  beat of a LOAD accepted before the reset. Such a beat may still be offered
  up to the cycle in which the first LOAD after the reset is accepted, and is
  not taken. From the next cycle on, offer only beats of LOADs accepted after
  the reset. A load-store unit that keeps an old beat valid longer has it
  written into the new LOAD's register.
* Keep the store link moving without waiting for the load link. ``st_ready``
  must not depend on load beats being taken, or both links can hang.
* Load the next product's B rows before its A rows. The result is the same,
  but with A first a product takes 39 cycles instead of 33 with 16 lanes (31
  instead of 24 with 12).
* Never issue a tile product whose C group overlaps its A or B group, and keep
  the tags of outstanding operations distinct.
* Follow ``op_ready``. The block keeps it low while 16 operations are
  outstanding, so you need no count of your own.

Open items
==========

These items are open in release 1.4:

* The block carries 2,637 hold cells, most of them on the inputs of the load
  unit and the fabric stage. Each input's register needs 25 to 40 ps of data
  delay at the fast corner, because its budget counts from the early clock of
  a register at the mean arrival and its capture from the late clock
  (``runs/top-power-hold.rst``). No action is needed on your side.
* One mutant of the block's RTL survives the testbench, because no port can
  show it; the tile's own testbench catches it (``runs/mutants-closure.rst``).
* The block's routed netlist holds 37 copies of clock gates, one in each
  clock region that a gate serves, beside the gates of the RTL. The paired
  equivalence check reads the routed netlist and lets each copy stand for its
  gate once the copy is proved to act as it; an equivalence check on your side
  needs the same allowance (``runs/equivalence-pairing.rst``).
* The unit has about 302,000 placed cells without its spares against the
  estimate of 430,000, with every unit at full size.
* The lane tile's cell area is 2,679.3 um2 without its spares, against an
  aim of 2,617 um2 (``runs/tile-power-area.rst``). Its outline follows its
  cell area and its spares.
* No ECO has yet clocked a spare flop, and no make target carries a tile ECO
  into the block's GDS and timing views.
* Release 1.4 used 16 of the spares in clusters 04, 06 and 08. Cluster 08
  has no NAND2, OAI21, AO22 or OA22 left, cluster 06 no NAND2, OAI21 or
  OA22, and cluster 04 no AO22.
