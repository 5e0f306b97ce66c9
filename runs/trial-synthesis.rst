Trial synthesis and the lane count
==================================

The first synthesis of each level ran at 1.0 GHz against the SS libraries
(LVT and RVT, every register kept under its own name), from the full-size RTL
of the first landing. It decides the lane count.

========================  ===========  ==========  ==========  ============
Level                     Estimate     Cells       Registers   Area (um2)
========================  ===========  ==========  ==========  ============
mxu_tile                  26,000       13,401      3,096       2,086
mxu, without its tiles    14,000       18,114      6,765       2,965
unit, 16 lanes            430,000      232,530
unit, 12 lanes                         178,926
========================  ===========  ==========  ==========  ============

The tile came out at about half of its estimate. Most of its cells are the
1,024 register-file flops with their read selects and the two DPUs. The
synthesized cells are mostly AO and OA compound gates, which hold more logic
per cell than the estimate assumed. The top is larger than its estimate
because the store queue alone holds 3,072 flops (six beats of 512 bits) and
the spines 1,752.

Decision
--------

LANES stays at 16, because 16 tiles come nearest the 430,000 cells of the
requirements. With 12 lanes the unit would be further away still. Even at 16
lanes the unit is about 230,000 synthesized cells and about 265,000 placed
cells (tile 14,959 placed instances, top 35,425), far below the target. No
logic was added to close the gap, since the count is an estimate and every
unit already has its full size.

Later counts
------------

The synthesized count moves with the synthesis period and the fanout copies,
so later figures are in the table of runs and in the README.
