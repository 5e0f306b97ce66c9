Top placement and its three worst paths
=======================================

The first placement of the top met the placed target at SS (-22.3 ps, TNS
-44.4 ps, ideal clock, estimated wires), but a trial global route of the same
placement read -77.8 ps (TNS -498 ps), with 774 gcell edges over the
router's adjusted capacity, 493 of them along the east edge of the control
region's register fence. Three paths carried the misses.

=========================================  ==================  ==================
Path                                       Trial route before  Trial route after
=========================================  ==================  ==================
tile read-out to the store output select   -132.2              +76.4
sequencer stages to ``ld_ready``           -17.7               +91.3
tile read-out to the gather staging        +19.0               +121.7
design worst slack                         -132.2              +29.0
=========================================  ==================  ==================

Both columns use the same tile views and one placement flow, in slack at SS
in ps. The "before" figures differ from the first placement's because the
tile's views had changed since.

Causes and fixes
----------------

- The read-out travelled about 400 um from the east column and then passed an
  OA332 and a weak NAND2 into the store output register. The store beat now
  lands in a plain 512-bit capture register at the west edge, and the queue
  and bypass select work from that register. The stall counts a beat one
  cycle later, so that it still freezes on the first beat that would not fit.
- ``ld_ready`` came through 19 levels from heavily loaded stage registers.
  The scoreboard's per-register hazard sets are now registered a cycle ahead,
  the load unit keeps registered copies of its next entries, and the load
  check compares the register against each product's ranges. A scratch copy
  ran the old and new calculation side by side over 8 directed tests and 30
  random seeds with no mismatch.
- The gather's select copies are registered one-hot. This gained little,
  because synthesis had already built the 4:1 in two levels.

After the fixes the workload takes 2,172 cycles against 2,171 (0.9429), and
the placed top reads +60.4 ps with no negative slack after repair, with 98
edges over the adjusted capacity on the trial route.

Unchecked
---------

The flow's placement repair sometimes takes back all of its work when a path
it cannot mend remains, which moved single runs by about 150 ps, so the
table compares runs that kept their repair.
