Top clock tree, routing and GDS
===============================

The control top was taken from its placed database through the clock tree,
global and detailed routing, fill, extraction and the merge with the tile's
GDS. Each stage takes one to seven minutes on four threads, so every setting
below was judged on a global route, and the last ones on a full route.

Clock tree
----------

``flow/mxu/clock_trunk.tcl`` builds the trunk by hand. The root stands at
the east edge of the control region level with the clock pin. The trunk runs
north and south in the control region to both spines, east along each spine
to its middle, and there splits west and east to a pair point between two
columns, so that all eight spine taps lie equally far from the root. A
second chain runs along the middle channel to the tap of the fabric stage.
Each spine tap has one buffer for its two tile pins and one for the column's
spine registers and clock gates. The trunk nets are held to M6 and M7.

The tree builder then builds the trees behind the 57 clock gates, and after
them those below the taps, so that each tap's tree sees the time behind its
gates. ``flow/mxu/clock_balance.tcl`` then pads every register tap with
buffers until the mean arrival at its registers is the latest tile pin's
arrival plus the tiles' insertion delay, read from the tiles' slow timing
view (210 ps).

The first tree put the tile pins on the same nets as the spine registers and
left the balance to the tree builder. Behind the clock gates it balanced
nothing, and the registers came out 480 to 820 ps after the root, against
160 to 340 ps at the tile pins; hold repair stopped at its limit of 8,235
buffers. The second fed the spine taps along a chain, 60 ps apart.

The third let the tree builder clock each tile pin earlier than its tap's
registers. That lined the taps up at the slow corner, but the builder's
padding barely shrinks at the fast corner (a tap to its clock gates took
117 to 174 ps there), while the buffers before the control region's taps
halve. At the fast corner the control region's registers were clocked about
200 ps before the spine registers, and every link from the control region to
a spine needed hold buffers::

   Endpoint: gen_spine[4].u_spine.load_address_q[0]$_DFF_P_ (fast corner)
     clock_tap_control ... u_load_unit.input_address_q[0]/CLK     285.0
     clock_tap_spine_b0 ... gen_spine[4].u_spine.load_address_q[0]/CLK  488.4
     -32.5 slack (VIOLATED)

With the tile pins on buffers of their own and every register tap padded by
buffers, the taps follow one another from corner to corner.

Fabric bus
----------

The first global routes put other nets on M7 over the bus corridor, and the
detailed router left 4,800 violations there that it could not clear. Two
causes were found:

- Repair had put 976 buffers on the bus nets, mostly in the spines beside
  the corridor, and the wires to them ran along the die's edge on M6.
  ``flow/mxu/bus_buffers.tcl`` takes them off and gives each port one buffer
  in the spine next to its edge, in line with its pin, and holds the net
  between pin and buffer.
- The band's blockages filled the spaces between the bus tracks, so every
  bus wire's end broke the line-end rule against them. The band now blocks
  each other M7 track by a thin line along its center.

With both, the corridor carries only the bus on M7.

Routing
-------

The flow's repair on global routes also buffers every net against the
coupling that it foresees, which no limit asks for. On this top it added
59,000 buffers and stopped in legalization with the rows over 100% full. That
repair is skipped (``SKIP_INCREMENTAL_REPAIR``), and
``flow/mxu/global_route_repair.tcl`` repairs setup and hold alone, without
the finish of setup repair, which changed the clock tree and was taken back
after two minutes. The links between the west ports and the tiles cross the
control region and the tile array on the horizontal layers, so the global
router keeps 95% of M2 to M5 and all of M6. A quarter held back left 1,800
tracks of overflow at the control region's edge.

``flow/mxu/route_eco.tcl`` routes the nets at the router's last markers
anew on the routed database; on the trial route it cleared the one short
that was left (two bus bits at the north edge).

Trial routes
------------

On the placement of 23:47 (the RTL before its two worst paths were mended,
and the tile's first routed views):

===============================  ========  ========  =========  ========  =========  ======
Run                              WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC count  Cells
===============================  ========  ========  =========  ========  =========  ======
placed, ideal clock              -22.3     -44.4     -          -         -          35425
first tree, tiles on the taps    -80.0     -6704     -34.4      -         -          -
global route, 25% reserve        -94.1     -1212     -16.0      1798      -          -
routed, repair buffers on bus    -         -         -          0         4816       -
routed, lanes, tiles on taps     -0.2      -0.2      8.7        0         1          41340
routed, tile pins on own buffer  39.3      0         8.2        0         0          40321
===============================  ========  ========  =========  ========  =========  ======

WNS and TNS are setup at SS, hold is at FF. The first three rows are after
the tree's repair or on global routes; the last two are on the flow's
extraction after detailed routing and the marker repair. Mean clock arrival
at the registers was 512 to 604 ps by tap, and 298 to 332 ps at the tile
pins, at SS.

Route of the mended RTL
-----------------------

The RTL with its two worst paths mended was synthesized and placed at 01:38
on the tile's views of 00:17, whose outline had grown to 95.04 x 49.14 um;
the die became 425.1 x 223.6 um. From there the flow ran unchanged:

============================  ========  ========  =========  ========  =========
Stage                         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC count
============================  ========  ========  =========  ========  =========
clock tree, placement wires   40.6      0         10.0       -         -
global route                  18.5      0         9.1        367       -
detailed route and repair     -         -         -          -         20
repair on the route, twice    -         -         -          -         11
sign-off extraction           21.7      0         5.0        -         11
============================  ========  ========  =========  ========  =========

Hold is at the fast corner. The global route ended with 367 gcell edges one
track over the 95% of M2 to M5 that it may use, all at the control fence's
east edge; each has free tracks. Holding back nothing there gave no overflow
at global route on the same placement, but that was not taken through
detailed routing in time, so the committed settings are the ones that built
this layout.

Detailed routing did not close. It stopped after eight rounds with 20
markers, and two rounds of ``route_eco.tcl`` left 11 shorts: six at the
southwest corner of the control region (x 23 um, y 0 to 23 um), where the
lane 0 to 3 links of the load and store links meet the control fence's edge,
and five between fabric bus bits at the die's north and south edges, where a
bus bit left its track along the edge. A third round with the bus nets held
to M7 left 15.

The whole sign-off run of 02:17 on this layout took 47 minutes (drc 33 of
them) and ended ``SIGNOFF FAIL mxu (not signed off): 23 passed; failed:
gatesim, structure, routing, lvs, clocks, electrical, record``. drc, ir,
levels and goals passed::

   PASS  slack        36 of 36 items passed, 290 s
   FAIL  electrical   7 of 13 items passed, 266 s
           fail slew/func/SS: 86 pins over; worst gen_spine[0].u_spine.load_data_q[11]$_DFF_P_/SE 0.4166 ns (at most 0.32)
   FAIL  routing      4 of 9 items passed, 1087 s
           fail shorts: 11 shorts: net16351 to net36261 on M2 at 23.171 22.725 um, ...
   FAIL  lvs          6 of 7 items passed, 1152 s
   FAIL  clocks       9 of 10 items passed, 1401 s
           fail port_skew/func/SS/clk: 0.056975 ns (at most 0.05), gen_spine[4].u_spine.broadcast_q[17]$_DFF_P_/CLK at 0.547, mean 0.49

The slew misses are two branches of the scan enable, each a BUFx2 with 42
loads, and one 190 um net along the middle channel. The flow's repair leaves
nets under case analysis alone, and its repair on global routes is skipped.
``make eco-top`` now runs ``route_eco.tcl`` with the sign-off's extraction:
it gave the two branches a BUFx12f driver and the long net a repeater, and
left 10 shorts.

The structure check failed on the 33 bits of the operation packet that no
operation reads (53:32 reserved, 15:5 unused); they are now listed under
``[[allow]]`` with that reason.

=============================  ==============
Figure (sign-off, 02:17)       Value
=============================  ==============
Setup slack, SS                21.7 ps
Hold slack, FF                 5.0 ps
Mean clock latency, SS         490 ps
Clock skew, top registers      101 ps
Port register skew             57 ps
Clock slew                     47.6 ps
Placed cells                   40,661
Cell area                      6,224.8 um2
Utilization (tiles included)   85.3%
Power (workload)               76.4 mW
Static drop                    0.72%
Router markers                 13
=============================  ==============

A run of structure, electrical limits, routing, clocks and slack alone on
the layout after ``make eco-top`` (03:06)::

   PASS  structure    7 of 7 items passed, 53 s
           note: unread inputs that are listed: 33
   PASS  electrical   13 of 13 items passed, 226 s
   PASS  slack        36 of 36 items passed, 227 s
   FAIL  routing      4 of 9 items passed, 533 s
           fail shorts: 10 shorts: _03480_ to _06047_ on M2 at 23.103 0.855 um, ...
   FAIL  clocks       9 of 10 items passed, 868 s
           fail port_skew/func/SS/clk: 0.056975 ns (at most 0.05), gen_spine[4].u_spine.broadcast_q[17]$_DFF_P_/CLK at 0.547, mean 0.49

Setup slack stayed at 21.8 ps and hold at 5.0 ps. The final files and the
hand-off views are those of this layout.

Not checked: flat timing across the levels, and a whole sign-off run of the
layout after ``make eco-top``.
