Lane tile power and area
========================

The lane tile is placed 16 times in the unit, so its power and area count
16 times there and far more on the die. Release 1.1 takes its power at TT on
the workload from 3.030 mW to 2.658 mW (12.3% less) and its cell area from
2,844.9 um2 to 2,679.7 um2 (5.8% less), with 477 hold cells against 1,099.
Every figure of power and area below is sign-off's (its power check on the
routed netlist with extracted parasitics and the workload's activity, and its
cell area). The release 1.0 figures come from the whole sign-off run of
c972e4c, the release 1.1 figures from the whole sign-off run of the tile of
ac30460, and the trials from ``signoff run --only power`` on each trial
layout.

Power by group
--------------

``scripts/analysis/power_groups.py`` sorts every placed cell of the routed
netlist into a group and adds up sign-off's ``power/instances.tsv``. A
combinational cell belongs to the stage of the first registers that its
output reaches. The read selects are the cells whose inputs come only from
register-file registers and the one-hot read selects. Scan links are cells
that reach only scan inputs, and hold cells are the rest of the hold repair's
cells.

==================================  =====  ========  ========  =====  ========  ========
Group                               Cells  Area um2  Power mW  Share  Area um2  Power mW
                                    1.0    1.0       1.0       1.0    1.1       1.1
==================================  =====  ========  ========  =====  ========  ========
Clock tree (buffers and gates)      225    51.8      0.524     17.3%  38.0      0.454
Registers, register file            1024   373.2     0.088     2.9%   373.6     0.089
Registers, dot-product pipelines    1728   633.6     0.675     22.3%  631.4     0.670
Registers, other                    490    182.0     0.482     15.9%  179.1     0.470
Read selects                        1360   171.1     0.060     2.0%   168.3     0.055
RD, other logic                     337    35.3      0.017     0.6%   31.0      0.014
Multiply (into D2)                  2459   292.1     0.164     5.4%   256.6     0.146
Align (into D3)                     2443   244.2     0.126     4.1%   227.1     0.120
Compress (into D4)                  1692   217.9     0.135     4.5%   212.2     0.132
Add and normalize (into D5, WB)     2107   215.9     0.096     3.2%   209.9     0.095
Write-back (into register file)     1750   184.7     0.213     7.0%   178.0     0.210
Scan links                          550    41.7      0.021     0.7%   2.1       0.002
Hold cells                          551    52.6      0.241     7.9%   30.6      0.058
Control and other                   1402   148.6     0.188     6.2%   141.9     0.145
Total                               18118  2844.9    3.030            2679.7    2.658
==================================  =====  ========  ========  =====  ========  ========

Two groups stood out in release 1.0. The hold cells took 8.6% of the power
(0.262 mW with the scan links), and 387 of them, on the B operand inputs
``bcst_data``, took 0.188 mW alone, because those inputs change every cycle.
The clock tree took 17.3%.

Hold cells on the inputs
------------------------

The port budgets count an input's minimum delay of 0 from the register whose
clock arrives nearest the mean. The B input registers sit behind their clock
gate and a BUFx24, and their clock comes 22 ps after that register's. From
the release 1.0 layout at FF:

.. code-block:: text

   101.5 ^ u_dpu0.d2_term_distance[39]$_DFF_P_/CLK   (reference register)
   113.6 v input86/Y (BUFx2_ASAP7_75t_R)
   129.5 v hold1108/Y (BUFx4_ASAP7_75t_R)
   146.1 v hold1109/Y (BUFx4_ASAP7_75t_R)
   162.6 v hold1110/Y (BUFx4_ASAP7_75t_R)
   123.6 ^ u_dpu0.b_q[5]$_DFF_P_/CLK
   139.6   data required time (8.0 uncertainty, 7.9 hold)
    23.1   slack (MET)

Hold repair now may use the kit's delay cells (HB1xp67 to HB4xp67), which
give that delay in one cell. The scan chains are ordered by clock gate again,
as in the top, so that few links cross between branches of the tree. Scan
links then need 35 cells instead of 550.

Clock tree
----------

The tree builder aims the leaves at 37.5 ps of slew at SS by default. At
that aim the trials' trees had 224 to 295 cells and took 0.51 to 0.61 mW. At
50 ps they took 0.49 to 0.53 mW, and at 60 ps 0.454 mW, with 150 buffers.
Sign-off reads 40.6 ps on the clock pins at TT against its limit of 60 ps.
The skew grows from 15 to 53 ps, the registers on port paths lie within
36.8 ps of the mean (sign-off's limit is 50 ps), and the flow reads the
latency as 173.5 to 232.0 ps at SS.

Synthesis period
----------------

Synthesis at 650 ps gave 2,375.6 um2. At 850 ps it gave 2,302.8 um2, and at
1000 ps 2,299.0 um2, so the area stops falling at about 850 ps. Synthesis
for area, for power and at high effort, all at 850 ps, gave 2,298.4 to
2,333.1 um2. The tile now synthesizes at 850 ps.

Stage spread
------------

The earlier layout with chains by clock gate had its stages 65 ps apart. The
same happened in the first trial of this work (A1 below, 60.5 ps). Both it
and release 1.0 come from the same synthesized netlist. The worst path of
each stage, read in both layouts at SS (``scripts/analysis/stage_paths.tcl``;
data is the delay from the launching clock pin to the data pin):

=====  ==========  =========  ==========  =========
Stage  1.0 slack   1.0 data   A1 slack    A1 data
=====  ==========  =========  ==========  =========
RD     133.8       774.1      159.0       745.1
D1     108.9       805.5      150.2       761.9
D2     133.9       780.3      210.7       704.8
D3     149.8       752.5      195.5       701.1
D4     113.5       813.2      164.0       747.9
D5     133.2       794.3      187.5       741.3
WB     139.1       767.9      202.0       710.9
=====  ==========  =========  ==========  =========

The clock arrivals at both ends agree within 11 ps, and the wires on each path
add about 30 to 45 ps in both. The difference is in the cells. Release 1.0 ended
with 62 cells of low threshold, every cell on these paths being of regular
threshold. A1 ended with 1,029, left by the repair after the clock tree (557
threshold swaps there, against 36 in release 1.0), and they sit on the worst
paths of D1, D2 and WB. Each stage sped up by a different amount, 29 ps in
RD and 75 ps in D2, so the spread is set by where the repair happened to
leave cells of low threshold, not by the logic of the stages.

The tile now balances its stages after detailed routing
(``flow/mxu_tile/stage_balance.tcl``). It extracts the routed tile with
OpenROAD's extractor, finds each stage's worst slack, and sets a floor 35 ps
above the slowest stage. Cells of low threshold with more than 10 ps of slack
above the floor go to regular threshold, 64 at a time, most slack first. A
batch that takes any stage below the floor, a stage already under it below
its own slack, or the worst slack of the tile lower, is taken back and
halved. The two kinds of cell have the same outline and pins, so the routed
wires stay. On the release layout it swapped 669 cells and took the stage
spread from 91.1 ps to 36.6 ps:

.. code-block:: text

   stage balance: before RD 146.8 D1 110.0 D2 115.6 D3 199.5 D4 108.4 D5 164.7 WB 190.4, spread 91.1 ps
   stage balance: after 669 swapped in 597 rounds RD 144.9 D1 110.0 D2 115.6 D3 144.5 D4 108.4 D5 143.6 WB 145.0, spread 36.6 ps

Setup repair, in the global-route step and after the tree, still aims at
80 ps, so the slowest stage lies at 108.4 ps.

Trials
------

Each trial ran from synthesis to the routed tile and sign-off's power check
in a work tree of its own, with four threads. Spread is the stage slack
spread after routing, setup the flow's final report at SS, and hold cells
the cells named by hold repair.

=====  ======================================================  ========  ========  ====  ======  ======
Trial  Change                                                  Power mW  Area um2  Hold  Setup   Spread
=====  ======================================================  ========  ========  ====  ======  ======
1.0    release: 650 ps, chains by place, buffers for hold      3.030     2,844.9   1099  +101.8  40.9
A1     chains by clock gate, delay cells for hold              2.772     2,764.8   377   +95.6   60.5
A2     A1, power recovery down to 50 ps on global routes       2.763     2,764.1   379   +69.8   56.6
A3     A2, synthesis at 850 ps                                 2.808     2,695.3   293   +70.9   83.5
A4     A1, synthesis at 850 ps, setup repair to 100 ps         2.829     2,696.7   272   +114.7  67.4
A5     A1, synthesis at 1000 ps                                2.737     2,734.1   306   +95.5   65.0
A6     A1, tree clusters of 32 registers                       2.788     2,759.6   433   +106.4  66.2
A7     A1, layout spends spare slack on area and power         2.752     2,749.8   268   +95.4   84.2
A8     A7, synthesis at 850 ps                                 2.742     2,685.7   370   +99.1   83.1
A9     A1, tree leaves at 50 ps                                2.745     2,760.8   421   +93.0   60.5
B1     A9, synthesis at 850 ps                                 2.743     2,690.8   379   +105.0  65.8
B3     B1, stage balance                                       2.738     2,690.1   368   +103.8  37.2
B6     B3, stage balance band of 25 ps                         2.737     2,690.1   368   +103.8  28.8
B5     B3, tree leaves at 60 ps (release 1.1)                  2.658     2,679.6   477   +106.3  36.6
=====  ======================================================  ========  ========  ====  ======  ======

The power recovery of the layout tool (A2, A3) mostly changed thresholds: it
took the stages' slack down but saved 0.3% of power. With a floor above the
slowest stage (tried in B1) it changed nothing at all, since paths below the
floor (ports at 93 ps) count as failing for it. Spending slack on area and power in
placement and repair (A7, A8) saved 0.5% of area but left hold at 5.9 ps at
FF against the 15 ps aimed at. The trees of A3 and A4 took 0.61 mW where
others at the same settings took 0.51 mW, so single comparisons of power
within 0.05 mW say little about any other change.

A change to the RTL was tried as well: the normalization in D5 by multiples
of four instead of two, which moves one level of shifting into WB, where the
stage slack was largest in most trials. In two trials (at 650 and 850 ps) WB
still came out at 153.8 and 157.3 ps, as before, so the change was dropped
and the pipeline is unchanged.

Area
----

The aim of 2,617 um2 (8% below release 1.0) is not met. The release has
2,679.7 um2, 5.8% below. The limit lies in the synthesized netlist.
Synthesis gives 2,302.8 um2, the scan flops add 236.3 um2 (SDFHx1 against
DFFHQNx1 for 3,242 registers) and the port buffers 18.9 um2, so the tile
holds 2,558 um2 before placement. The aim leaves 59 um2 for all that comes
after, while the repair in timing-driven placement adds 70 um2 (most of it
on the fanout of scan enable and of the register file's write data), the
clock tree 38.0 um2 and the hold cells 32.7 um2, and the later repairs take
back some by sizing down. The three attempts were a longer synthesis period
(A3 and A5, 2,695.3 and 2,734.1 um2), synthesis for area, for power or at
high effort (at most 0.2% less at synthesis), and layout that spends slack
on area (A7 and A8, 0.5% less).

Setup margin
------------

Sign-off reads +109.1 ps of setup at SS and +13.1 ps of hold at FF, and the
flow's final report +106.3 and +12.4 ps, so the flow reads 2.8 ps of setup
under sign-off on this layout (7 ps on release 1.0, in
``flow-vs-signoff-timing.rst``). The slowest stage keeps 108.4 ps and the
tile's worst path 106.3 ps, which covers that and the 4 to 6 ps by which flat
timing of the top reads a tile's own paths worse.

Top on the new tile
-------------------

The top's floorplan, pins, spines and clock taps find the tile by query, so
the top was built again on the new tile with no change to its scripts. Its
die is 420.768 x 221.4 um (93,158 um2, against 95,033 um2 and the goal of at
most 95,100 um2). The widest plain channel, between rows 1 and 2, stays at
5.4 um, and the column gaps at 1.728 um (``make check-floorplan-top``).

The clock reaches the sixteen tiles' ``clk`` pins at 269.5 to 282.7 ps at SS
(midway between early and late arrival), where the top's mean arrival at its
own registers, 466.6 ps, less the tile's own mean insertion of 194.4 ps, asks
for 272.2 ps. Flat timing across both levels, on both sign-off extractions,
reads setup +24.0 ps at SS and hold +6.0 ps at FF, and shift mode passes.

======================  ==============  ===============
Figure                  Release 1.0.1   Release 1.1
======================  ==============  ===============
setup at SS (ps)        +22.2           +32.5
hold at FF (ps)         +7.0            +6.0
cell area (um2)         5,817.7         5,952.6
placed cells            37,486          37,382
hold cells              2,715           2,672
power at TT (mW)        70.9            65.7
of it in the tiles      48.5            42.5
static drop, VDD        0.67%           0.85%
======================  ==============  ===============

The top's own cells take 23.2 mW, against 22.4 mW before. Its cell area grew
by 135 um2 while its hold cells fell by 43, so the top's repairs came out
differently on the new tile's views, as small changes of its inputs have done
before (``handoff-views.rst``).

Not checked
-----------

The trials other than the release were not signed off beyond power. The
power and stage figures of each trial come from one layout each; the trees
of two trials show that single layouts differ by up to 0.1 mW at the same
settings. ``power_groups.py`` was seen to fail on a power table with a line
that it cannot read and on one cut short.
