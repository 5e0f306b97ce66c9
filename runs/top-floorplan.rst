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

======================================  ==========  ==========  =========  ===========  ======
Stage                                   WNS (ps)    TNS (ps)    Hold (ps)  Overflow     DRC
======================================  ==========  ==========  =========  ===========  ======
placement, ideal clock                  +0.4        0           -          15 (1)       -
clock tree, placement parasitics        +6.3        0           +8.2       -            -
global route, after repair              -1.0        -2.1        +9.9       38 (1)       -
detailed route, flow's extraction       +13.8       0           +5.6       -            0
repair on sign-off's extraction         +12.2       0           +5.6       -            0
======================================  ==========  ==========  =========  ===========  ======

WNS and TNS are setup at SS, hold is at FF. The placement of the final run
came out with +0.4 ps on one path from the store queue's count into a st_data
register, which the later repairs mend; the trial placements above had +76.0
ps on the same floorplan before the bus band changed. Detailed routing ended
with no violation in 85 seconds, where the earlier layouts took 17 minutes
and a repair stage and still kept shorts. The top has 46,510 cells with
6,664 um2 of cell area. 11,730 of them are hold buffers (6,235 after the
tree, 5,495 on global routes): the taps' registers are padded to the latest
tap's mean arrival, 568 ps at SS under spine B's first column, about 57 ps
after the tiles' own registers (tile pins at 302 ps plus 210 ps of insertion),
so the paths from the spines into the tiles need hold delay.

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

The whole run of the repaired layout, ``signoff run signoff/mxu.toml
--record``, took 43 minutes, and drc ended last::

   PASS  gatesim      20 of 20 items passed, 354 s
   PASS  electrical   13 of 13 items passed, 278 s
   PASS  slack        36 of 36 items passed, 283 s
   PASS  routing      6 of 6 items passed, 653 s
   PASS  ir           2 of 2 items passed, 824 s
   PASS  lvs          7 of 7 items passed, 1053 s
   PASS  clocks       10 of 10 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 2545 s
   SIGNOFF PASS mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +23.4 ps at SS and hold slack +5.8 ps at FF, the static drop
0.66% (4.6 mV), the power on the workload 72.4 mW (48.5 mW in the tiles),
and the port registers lie within 24.2 ps of their mean arrival. The run's
figures are in ``runs/signoff.csv``. The tile's whole run on the current RTL
(``--record``, 10 minutes) also passed, with 26 checks.

(1) Gcell edges over the capacity that the router keeps after its layer
adjustments, each with free tracks left. None is over the full capacity.

Not done
--------

- The tree under one spine tap came out about 160 ps slower than the others
  (568 ps against 408 to 444 ps; in the run before it was another tap, at
  545 ps), and the balance pads every tap to it. A faster tree there would
  save most of the hold buffers. It was not tried.
