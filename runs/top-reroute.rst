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

Next
----

The marker repair now runs up to four rounds (``flow/mxu/route_eco.tcl``),
and the router's own checker decides when it stops. If rounds do not clear
the edge, the fix is in the floorplan: a wider control region or a fence
that ends short of the wires' crossing, judged at global route.
