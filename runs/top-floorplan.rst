Top floorplan and bus band
==========================

The top's route on the current RTL (``runs/top-reroute.rst``) left ten shorts
after two repair rounds: seven at the east edge of the control region's
register fence and three between fabric bus bits at the die's north and south
edges. Both came from the floorplan, and both were mended there.

Control fence
-------------

The fence held the registers of the store queue, load unit, operation queue
and completion queue, and every register at a west port, in the western 60%
of the control region. The logic of those units stood outside it. A count of
the nets with pins on both sides of x = 24 um, on the clock-tree database of
that layout, grouped by the unit of their driver::

   3,396  store queue      1,528  repair buffers   1,172  other logic
   1,026  ports              378  input buffers      263  operation queue
     212  load unit          146  completion queue    ...   8,296 in all

That is about 400 nets for every 10 um of the fence's edge, against about 610
horizontal tracks on M2, M4 and M6 there, most of M2 being taken by the
cells' own pins. The store queue's 3,600 registers, split from their own
multiplexers, made up most of it.

Two placements were tried, each judged by setup at placement with ideal
clocks and by a trial global route:

=========================================  ==========  =================
Fence                                      Setup (ps)  Crowded edges (1)
=========================================  ==========  =================
west 60%, all four units and port flops    +60.4       493
5.2 um strip, port registers only          -232.2      -
10.8 um strip, port registers, operation   +76.0       0
queue, load unit, completion queue
=========================================  ==========  =================

With the port registers alone in the fence, the load unit and operation queue
spread out, and their paths from ld_valid and the load unit's address
registers into ld_ready and the queue counts, which end at port registers in
the fence, lost 300 ps. The third version keeps those three small units with
the port registers and leaves the store queue free. ``flow/mxu/floorplan.py``
sizes the strip from the number of port bits and of those units' registers
at a third of its area.

Fabric bus
----------

The three bus shorts of the earlier layout had two causes.

1. Each fabric port has one buffer in the spine beside its edge, in line with
   its pin. The buffers stood inside the spine's register fence without
   belonging to it, so legalization moved them out of the corridor, up to
   20 um east, and their bits left their M7 tracks. ``flow/mxu/bus_buffers.tcl``
   now adds each buffer to the fence at its spot.
2. With the buffers in line, the first route of this floorplan still ended
   with two to four violations between fab_out bits at the north edge, and
   the router did not converge in 20 minutes. The keep-outs on every M7 track
   that is not a bit's own ran from the middle channel to the die's edge. A
   bit that left its buffer on a neighbour's track therefore had no way back
   to its own track before its pin: it left the corridor, climbed past its
   east end and came back along the die's edge on M6, where two such detours
   met. ``flow/mxu/bus_band.tcl`` now keeps M7 blocked over the tile rows
   only, and leaves the spines, the middle channel and the last 5 um before
   the north and south edges open.

Other changes
-------------

- The clock tree step repairs slew and load with the scan enable's case
  analysis lifted, so its branches are buffered before routing and not by a
  repair of the routed layout.
- The trial-route report (``flow/mxu/congestion.tcl``) read the router's
  marker file of an earlier run when a route left no edge over capacity,
  because the router then writes none. It now removes the file first, and
  the report of the new placement shows the real count.

Results
-------

Two layouts of this floorplan went through sign-off. The first kept the
configuration unit's registers free (see "Clock taps" below); the second
fences them west and repairs hold in the routed-top repair.

======================================  ==========  ==========  =========  ===========  ======
Stage, first layout                     WNS (ps)    TNS (ps)    Hold (ps)  Overflow     DRC
======================================  ==========  ==========  =========  ===========  ======
placement, ideal clock                  +0.4        0           -          15 (1)       -
clock tree, placement parasitics        +6.3        0           +8.2       -            -
global route, after repair              -1.0        -2.1        +9.9       38 (1)       -
detailed route, flow's extraction       +13.8       0           +5.6       -            0
repair on sign-off's extraction         +12.2       0           +5.6       -            0
sign-off                                +23.4       0           +5.8       -            0
======================================  ==========  ==========  =========  ===========  ======

======================================  ==========  ==========  =========  ===========  ======
Stage, second layout                    WNS (ps)    TNS (ps)    Hold (ps)  Overflow     DRC
======================================  ==========  ==========  =========  ===========  ======
placement, ideal clock                  +58.5       0           -          10 (1)       -
clock tree, placement parasitics        +28.3       0           +8.0       -            -
global route, after repair              +6.0        0           +10.0      32 (1)       -
detailed route, flow's extraction       +21.2       0           -2.7       -            0
repair on sign-off's extraction         +12.4       0           +11.1      -            0
sign-off                                +20.8       0           +10.7      -            0
======================================  ==========  ==========  =========  ===========  ======

WNS and TNS are setup at SS, hold is at FF. Detailed routing ended with no
violation in under three minutes, where the earlier layouts took 17 minutes
and a repair stage and still kept shorts. The first layout's placement came
out with +0.4 ps on one path from the store queue's count into a st_data
register, which the later repairs mend. The second layout has 46,019 cells
with 6,655 um2 of cell area, about 11,600 of them hold buffers (5,273 after
the tree, 5,559 on global routes, 738 in the repair on sign-off's
extraction). They sit on the paths from the spines into the tiles and on the
fabric bus, and aligning the taps (below) did not reduce their number.

Clock taps
----------

The trunk gives each spine column a tap, which clocks every register that
stands in that column of the spine. In the first layout two lane-enable
registers of the configuration unit, which were not fenced, stood in spine B
columns 0 and 1. Those two taps were the only ones with a fourteenth sink,
and the tree builder, reaching about 45 um to it, made them 120 and 160 ps
slower than the others::

   clock balance: tile pins by 301.7 ps, insertion 209.9 ps
   clock balance: tap spine_b0    568.4 ps, target  568.4 ps
   clock balance: tap spine_b1    530.7 ps, target  568.4 ps
   clock balance: tap spine_a0    410.9 ps, target  568.4 ps
   ...

The balance pads every tap to the slowest, so the top's registers were
clocked 57 ps after the tiles' own at SS. Sign-off, which times the tiles by
their views, passed, but flat timing missed hold at the input ports by
39.6 ps (``runs/checks-flat-timing.rst``). The second layout fences the
configuration registers in the west strip, every tap comes out at 413 to
452 ps, and the target is the tiles' own 512 ps::

   clock balance: tile pins by 302.1 ps, insertion 209.9 ps
   clock balance: tap spine_a0    432.7 ps, target  512.0 ps, now  513.0 ps
   clock balance: tap spine_b3    452.0 ps, target  512.0 ps, now  505.8 ps

Hold in the repair
------------------

The repair on sign-off's extraction gives slow nets stronger drivers, which
also speeds up short paths: on the second layout the flow's extraction then
read -2.8 ps of hold at FF, on a fab_in path. The repair now runs hold repair
to the flow's 10 ps margin on the same parasitics before it legalizes and
routes anew the nets of every new, resized or moved cell.

Slew repair on sign-off's extraction
------------------------------------

A sign-off run of the routed layout (``--only`` its timing checks) found 86
pins over the 0.32 ns slew limit at SS, the worst 0.44 ns, all at the inputs
of buffers that setup repair had strung onto a few select nets, each behind
a small buffer. The flow's own extraction of the same wires gave 0.32 ns
there, with nearly the same resistance and capacitance, so its repairs let
them stand. Two attempts to catch them inside the flow failed:

- the flow's extraction against a limit 30% below the library's, with a
  strong driver or a repeater on each net found: 37 nets changed, and the
  larger drivers slowed the nets that feed them, so the flow's report still
  listed pins over the limit (0.357 ns at worst), some of them on the scan
  enable;
- the same with the resizer's own slew repair: 2,794 buffers and 2,521
  resized cells, 9,183 nets to route again, and 1,449 violations when the
  repair route stopped at its five minutes.

``make eco-top`` therefore takes sign-off's own extraction (a run of
``signoff run signoff/mxu.toml --only parasitics`` into its own folder) and
mends the nets over the limit on it: five nets got a strong driver and two a
repeater half way, and the 194 nets of changed cells were routed anew with no
violation. ``make signoff`` runs it after ``final-top``.

Sign-off
--------

The whole run of the second layout, ``signoff run signoff/mxu.toml
--record``, took 38 minutes, and drc ended last::

   PASS  electrical   13 of 13 items passed, 242 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  gatesim      20 of 20 items passed, 317 s
   PASS  routing      6 of 6 items passed, 634 s
   PASS  ir           2 of 2 items passed, 722 s
   PASS  lvs          7 of 7 items passed, 906 s
   PASS  clocks       10 of 10 items passed, 948 s
   PASS  drc          3 of 3 items passed, 2269 s
   SIGNOFF PASS mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +20.8 ps at SS and hold slack +10.7 ps at FF, the static drop
0.63% (4.4 mV), the power on the workload 71.5 mW (48.5 mW in the tiles),
and the port registers lie within 37.9 ps of their mean arrival. The run's
figures are in ``runs/signoff.csv``. The first layout's whole run had also
passed (+23.4 ps, +5.8 ps, 0.66%, 72.4 mW, 24.2 ps). The tile's whole run on
the current RTL (``--record``, 10 minutes) passed with 26 checks; the tile
rebuilt after the change to the tool settings came out byte-identical.

Clean checkout
--------------

``make final-tile views-tile synth-top final-top eco-top views-top`` on a
fresh clone of commit 6832650, with an empty build folder, took 14 minutes
and gave the same tile DEF and GDS, and the same top DEF, netlist and SPEF,
byte for byte, as the layout signed off above. The top's GDS differed only in
1,308 bytes of its library and structure time stamps, at equal size.

(1) Gcell edges over the capacity that the router keeps after its layer
adjustments, each with free tracks left. None is over the full capacity.

Not done
--------

- The top carries about 11,600 hold buffers. Where they are needed was read
  from the paths only in part (spine to tile inputs, fabric bus); a tree or
  placement that needs fewer was not tried.
