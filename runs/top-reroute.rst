Top route on the current RTL
============================

The top's first route to GDS (``runs/top-clock-route.rst``) was made from the
netlist of the RTL before the three path fixes (``runs/top-rtl-fix.rst``). A
layout must come from the RTL that it is signed off against, so the top was
rebuilt by ``make synth-top final-top`` from the current RTL, with the same
flow.

Result
------

The tree and global route ran as before, with no overflow. Detailed routing
left 20 violations, and the marker repair of one round did not clear them::

   Violations left: 8 Short on M7, 4 Short on M4, 3 Short on M2,
   2 Lef58EolKeepOut on M2, 2 Short on M6, 1 Lef58SpacingEndOfLine on M2.
     3 at ( 23.15 22.72 ) - ( 23.18 22.73 ): more nets than tracks
     2 at ( 23.14 0.43 ) - ( 23.29 0.60 ): more nets than tracks

The extraction of the final report then stopped on the shorts::

   [ERROR RCX-0577] 34 faults of the layout; no parasitics are kept.

Diagnosis
---------

Every marker lies at x of about 23 um, the east edge of the register fence in
the control region. The load data, store data and read-out wires of all
sixteen lanes cross that edge on the horizontal layers, and the new 512-bit
store capture register sits inside the fence, so the edge now holds more
nets than tracks. The first placement's trial route had already shown 493 of
its 774 crowded edges there.

Repair and sign-off
-------------------

A repair stage on the routed database (``make eco-top``, with
``flow/mxu/route_eco.tcl``) mends slow nets from sign-off's extraction and
routes the nets at the router's markers anew. Two rounds brought the shorts
from 20 markers to 10. The final database, netlist, GDS and views come from
that layout, with the timing views from sign-off's extraction, since the
flow's own extraction refuses a layout with shorts.

The whole sign-off run of the layout before the repair took 47 minutes, 33 of
them in drc::

   SIGNOFF FAIL mxu (not signed off): 23 passed; failed: gatesim, structure,
   routing, lvs, clocks, electrical, record

=====================  ======================  ==============================
Check                  Before the repair       After (structure, electrical,
                       (whole run)             routing, clocks, slack only)
=====================  ======================  ==============================
slack                  pass                    pass, +21.8 / +5.0 ps
structure              33 unread packet bits   pass, bits listed with reason
electrical             86 pins over slew, SS   pass
routing                11 shorts               10 shorts
clocks                 port skew 57 ps         port skew 57 ps
=====================  ======================  ==============================

The 33 unread inputs are the reserved bits 53:32 and the unused bits 15:5 of
the operation packet, which the specification says the unit ignores. The
slow nets were two scan-enable branches, each a small buffer driving 42
loads, and one 190 um net. drc, ir (0.72%), power (76.4 mW), levels, goals
and mutants passed.

Open
----

Seven shorts remain at the south-west corner of the control region, where
the links of lanes 0 to 3 meet the fence's east edge, and three between
fabric bus bits that leave their own M7 tracks along the north and south die
edges. Using every track at the fence edge gave no overflow at global route
on the same placement, but was not taken through detailed routing. The fix
to try next is in the floorplan: spread the placement at that corner, or end
the fence short of the wires' crossing, and place each bus buffer exactly in
line with its pin, judged at global route. The gatesim and clocks items and
the missing recorded run stand in ``signoff/pending``. Flat timing, the scan
shift and the four-state check were not run on this layout.
