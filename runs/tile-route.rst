Lane tile to GDS and sign-off
=============================

The lane tile was taken from its placed database through the clock tree,
global and detailed routing, fill, extraction and the GDS merge, and then
through a whole sign-off run. Every back-end stage runs in seconds on four
threads (about two minutes from synthesis to GDS), so each setting was judged
on a full route.

Stage balance
-------------

Synthesis built to the constraints' 1000 ps and stopped sizing each stage once
it met that clock. After placement the dot-product stages lay 127 ps apart
(D4 at 61 ps of slack, WB at 188 ps), and after routing 56 ps apart, with the
worst stage at 34 ps.

The tile now synthesizes to 650 ps (``TILE_SYNTH_PERIOD`` in
``flow/mxu_tile/rules.mk``), so that every stage is built toward the same
short delay. Layout and sign-off still time it at 1000 ps. On the RTL of that
day the routed stages then lay 25 ps apart. The RTL then gained a copy of
each select register for every 16-bit quarter (3242 flops against 3120), and
the spread rose to 56 ps. A tighter period of 600 ps made it worse, because
D2 came out far ahead of the rest.

Setup repair after the tree and at global route now keeps 80 ps of slack
(``SETUP_SLACK_MARGIN``). It lifts the stages that synthesis left slowest
(D1 and D4) toward the others, and the spread fell to 42 ps. Larger margins
raised some stages well past the rest and widened it again.

Stage slacks by ``make stage-slack-tile`` (slow corner, extracted, ps):

==============  ======  =====  =====  =====  =====  =====  =====  =====  ======
Synthesis       Margin  RD     D1     D2     D3     D4     D5     WB     Spread
==============  ======  =====  =====  =====  =====  =====  =====  =====  ======
1000 ps, old    0       69.7   41.8   36.3   67.0   33.7   74.1   89.6   55.9
650 ps, old     0       113.1  95.3   99.6   107.1  103.6  104.4  119.9  24.6
650 ps          0       88.5   69.0   124.5  115.2  73.3   119.2  96.6   55.6
600 ps          0       118.0  82.9   185.9  98.7   93.5   96.4   150.8  103.0
650 ps          60      124.7  105.1  132.3  155.0  114.1  126.7  133.2  49.9
650 ps          80      126.3  101.8  129.2  143.4  108.1  126.2  134.0  41.6
650 ps          100     152.7  125.2  147.3  153.3  131.2  125.2  188.4  63.2
650 ps          120     216.8  156.9  217.6  225.9  171.5  223.9  214.2  69.0
==============  ======  =====  =====  =====  =====  =====  =====  =====  ======

"Old" is the RTL before the select copies were split. The 600 ps and the
120 ps runs show the check failing on a real layout.

Clock tree and hold
-------------------

The tree has its own root at the tile's clk pin, with clock wires estimated
on M5. It has 175 buffers over 3242 flops and 50 clock gates (all clocked),
and 20 ps of skew by the tree builder's count. The constraints are read again
after the tree, so that the port budgets count from the mean arrival. Hold is
repaired to 15 ps at the fast corner, and 13 ps is left after routing, which
covers the 4 to 6 ps by which flat timing of the top reads hold inside a tile
worse. Before repair 658 endpoints missed the 15 ps. The worst were the B
input registers (-40 ps), whose pins may change right after the clock edge
(minimum input delay 0), and the rest were short register-to-register and
scan links. Repair added 1,099 hold buffers, 2.7% of the cell area.

Results
-------

The current settings (650 ps synthesis, setup margin 80 ps, hold margin
15 ps):

=========  ========  ========  =========  ========  =========  =====  ==========
Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC count  Cells  Area (um2)
=========  ========  ========  =========  ========  =========  =====  ==========
place      85.6      0         -          -         -          17437  -
CTS        95.1      0         13.9       -         -          17924  2825.6
grt        91.7      0         15.2       0         -          18116  2844.8
final      93.9      0         13.4       0         0          18116  2844.8
=========  ========  ========  =========  ========  =========  =====  ==========

WNS is setup at SS and hold is at FF. Place has ideal clocks and placement
wires, CTS placement wires, grt global-route wires, and final the flow's
extraction. Global routing left two gcell edges over the capacity after its
25% reserve, each with free tracks, and detailed routing ended with 0
violations. Antenna repair ran after both routes and found nothing, since the
kit has no antenna rules. The die is 95.0 x 49.1 um, and cells fill 64.9%
of the core.

Sign-off
--------

A first whole run, on the RTL before the select copies were split, passed
every check but ``record``, which needs a row in ``runs/signoff.csv``::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mxu_tile: run once with --record, and commit it

A second run with ``--record`` passed, but the RTL changed and the tile was
rebuilt while it ran, so it was repeated on the current layout, where it
passed (11 minutes, with ``--record``)::

   PASS  slack        30 of 30 items passed, 193 s
   PASS  clocks       10 of 10 items passed, 521 s
   PASS  drc          3 of 3 items passed, 670 s
           note: 15366 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 673 s
   PASS  ir           2 of 2 items passed, 676 s
   SIGNOFF PASS mxu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

============================  ===========
Figure                        Sign-off
============================  ===========
Setup slack, SS               109.2 ps
Hold slack, FF                13.4 ps
Clock skew                    23.0 ps
Port register skew            9.4 ps
Mean clock latency, SS        212 ps
Placed cells                  18,118
Cell area                     2,844.9 um2
Utilization                   65.3%
Power (typical, workload)     3.03 mW
Static drop                   0.12%
DRC and router violations     0
============================  ===========

A plain run on the same layout then passed as well, with ``record`` among
the 27 checks that passed. A later rebuild gave the same DEF but a new GDS,
because the merge writes the date into every cell header. The top's
sign-off finds the tile's run by the GDS's content, so the flow now clears
those dates (``flow/common/gds_dates.py``), and the tile was signed off again
on that file.

Not checked here: the tile inside the top (flat timing), and DRC beyond the
36 of 50 windows that the deck draws.
