Top power and hold cells
========================

Release 1.1 recovered the tile; the top's own cells then took 23.2 mW of the
unit's 65.7 mW at TT on the workload, and the top kept 2,672 hold cells.
Release 1.2 takes the top's own power to 22.36 mW and its hold cells to
2,520, lays the top out on the same tile views that sign-off and the
hand-off read, and finds why the top's hold repair swung with
sub-picosecond changes of its inputs. The tile is release 1.1's, byte for
byte.

Figures come from these runs:

- release 1.1: the whole sign-off run of the top at ``b0ff49b`` (the
  release 1.1.1 layouts, which are release 1.1's byte for byte), and the
  flow's databases of the same layout;
- release 1.2: the whole sign-off runs of the tile and the top with
  ``--record`` on the layouts that ``10212f1``'s flow builds (the release
  commit changes no file that the flow reads), and the flow's databases of
  that layout;
- the attempts: the flow's databases after the clock tree and after global
  route, each built on this machine from the commit named or from the
  working tree described.

``make analysis-top`` writes the readings of a routed top
(``build/mxu/analysis``): power by group from a sign-off run's power table
(``scripts/analysis/top_power_groups.py``), hold cells by the source of the
data they delay (``hold_sources.tcl``) and by the registers and ports they
delay (``hold_cells.tcl``), and the clock's late arrival by tap at the slow
and fast corners, each read in a run of its own with the extracted
parasitics (``clock_plan.tcl``). The attempts were judged at the clock tree
and at global route: hold cells by the flow's instance names, setup and hold
by the flow's own timing, and power by ``scripts/analysis/stage_power.tcl``,
which times a database at TT with the switching activity of release 1.1's
sign-off power run mapped onto it by instance and net names; on release
1.1's layout it gave 23.04 mW at global route against sign-off's 23.16 mW.
Nets of another synthesis that it cannot map keep the timer's default
activity; the attempts on the tile views' synthesis had 228 such nets of
about 75,000.

Power by group
--------------

``top_power_groups.py`` sorts each of the top's own cells into one group. A
register goes to its module's group. A buffer or logic cell goes to the
group of the source that drives its first input, found through buffers,
inverters and logic: a register, a tile's output or an input port. So the
repeaters of a bus count with the registers that launch it. Power at TT on
the workload, sign-off's figures:

======================  ======  ========  ========  ======  ======  ========  ========
Group                   Cells   Area um2  Power mW  Share   Cells   Area um2  Power mW
                        1.1     1.1       1.1       1.1     1.2     1.2       1.2
======================  ======  ========  ========  ======  ======  ========  ========
Clock tree and gates    922     225.5     3.886     16.8%   796     186.4     3.530
Spine and staging       7,280   1,252.6   8.293     35.8%   6,851   1,264.4   8.288
Read-out from tiles     1,736   221.5     2.248     9.7%    1,347   204.6     2.008
Fabric stage            2,299   318.6     3.368     14.5%   1,478   304.2     3.134
Queues and sequencer    5,979   854.4     1.421     6.1%    5,881   862.8     1.413
Load and store units    15,357  2,818.8   3.494     15.1%   15,086  2,892.0   3.501
Hold cells              2,672   180.1     0.288     1.2%    2,520   150.8     0.307
Port buffers            1,137   81.3      0.160     0.7%    1,207   99.5      0.179
Total                   37,382  5,952.6   23.158            35,166  5,964.7   22.360
======================  ======  ========  ========  ======  ======  ========  ========

In release 1.1, 13,623 of the top's 37,382 cells were buffers that the
placement's and repairs' own names mark as timing buffers, taking 10.13 mW. By the source that drives them (``scripts/analysis/buffer_sources.tcl``):
the staging registers of the gather,
whose 128 bits run to the eight spine groups (2,220 buffers, 3.7 mW), the
load unit's 512 input registers, whose bits run to one spine column each
(2,848 buffers, 2.0 mW), the tiles' read-out outputs back to the control
region (1,606 buffers, 2.2 mW) and the fabric bus (887, 0.9 mW). Most of
them came from the timing-driven global placement, which buffered and sized
the netlist while the cells were still spread (1,146 um2, 46% of the cells'
area then, by the global placement's log), and every repair kept buffering long nets and nets over the
tiles for the crosstalk that the layout tool foretells by default. Sign-off
times by the kit's tables alone and counts no crosstalk.

Release 1.2 has the tool time as sign-off does (tables alone, no coupling
factor, port delays fixed; its key is in ``tools/README.rst``), so that its
repairs buffer only what the limits and the clock ask for; the estimate at
global route fell from 21.87 to 20.30 mW with it (attempts I and J below).
At sign-off the gain is smaller: the timing buffers and inverters (by the
repairs' own names, ``buffer_sources.tcl``) take 8.84 mW against 10.13 mW in
release 1.1, in 11,956 cells against 13,623, but the flops take 6.27 against
5.95 mW (the sum of sign-off's power table over them), sized up to drive the
longer stretches between repeaters, and the rest of the logic grew too. The estimate read the new netlist 1.6 mW low
(see the attempts). The clock tree's leaves aim at 60 ps of slew at the
slow corner, as the tile's do (about 48 ps at TT against sign-off's limit
of 60): the tree and gates take 3.53 mW against 3.89 mW. Setup repair gives
the slack beyond its target to area and power, but only on global routes
(attempt N). The fabric stage and the read-out buses each lost about
0.24 mW.

What did not help: keeping none of the timing-driven placement's buffers
(attempt B) moved the same buffering into the later repairs (8,676 buffers
in the placement's repair instead) and sized registers up, for the same
estimate; having the repairs price the power of a random test of the ports
(attempt H2) gave 22.25 against 21.87 mW and more hold cells; a recovery of
power on global routes after the repairs resized no cell.

The clock plan
--------------

Late clock arrival in ps at the slow (SS) and fast (FF) corners, by tap:
the top's registers behind each tap, the tiles' clock pins, and the tiles'
registers (a pin's arrival plus the tile view's insertion delay, 200.5 ps at
SS and 112.3 ps at FF). Sign-off's mean is the mean of all registers'
arrival midway between early and late.

======================================  ===============  ===============  ===============  ===============
Sinks                                   1.1 SS           1.1 FF           1.2 SS           1.2 FF
======================================  ===============  ===============  ===============  ===============
Control region registers                504.3            301.3            492.4            298.5
Load and queue input registers          (in control)     (in control)     452.3            272.8
Store and completion output registers   (in control)     (in control)     506.6            308.3
Fabric stage                            503.0            309.0            456.7            281.9
Middle channel registers                510.7            296.5            496.9            289.1
Spine registers, 8 taps                 483.9 to 517.1   292.9 to 313.1   481.7 to 498.3   291.6 to 302.1
Tile clock pins                         288.5 to 301.2   183.9 to 193.7   288.4 to 303.8   183.1 to 195.6
Tile registers (pin + insertion)        489.0 to 501.7   296.2 to 306.0   488.9 to 504.3   295.4 to 307.9
Sign-off's mean                         466.6            280.8            452.9            275.0
======================================  ===============  ===============  ===============  ===============

Tap means (late arrival); the spine rows give the range of the eight taps'
means, the tile rows the range over the sixteen tiles. The release 1.1
layout clocked its load and queue inputs and its outputs from the control
region's tap. The latency is unchanged: the tiles' pins still sit at 183 to
196 ps at FF and the top's registers with the tiles' own.

The clock enters at the middle of the west edge. Its root stands at the east
edge of the control region. A trunk runs north and south to both spines and
east along each spine to its middle, where it splits west and east to a pair
of taps on either side; the control region's branch is led out east along
the middle channel and back, so that it is built of the same trunk wire and
repeaters as a spine's. Each spine tap clocks its two tiles' pins through a
buffer of their own and its spine registers through pads and a tree, later
by the tiles' insertion delay. The trunk to the farthest column is some
380 um long, so the tile pins sit at about 190 ps at FF, and with the
tile's own tree the registers at about 300 ps.

The latency's share of the hold budget at a port: an input's minimum delay
of 0 counts from the early arrival of a register at the mean, and the
capturing register's late arrival is 10% later (the two 5% derates, with no
common clock path between them), so every input register at the mean needs
about a tenth of the latency, 28 ps at FF in release 1.1 and 27.5 ps
in release 1.2 (a tenth of sign-off's mean), plus the 8 ps uncertainty and its own hold time. The
attempts below did not shorten the latency: the registers must stay with
the tiles' registers, and the trunk's length is set by the floorplan. The
input registers now take an earlier tap instead, and the output registers a
later one:

- the registers that an input port drives through buffers alone (the load
  unit's 512 input registers, the operation queue's and the fabric stage's)
  stand 36 ps before the mean of all registers at SS, which leaves them
  up to 29.5 ps before sign-off's mean at FF;
- the registers that drive an output port through buffers alone (the store
  link's output register, the completion flags and the readies) stand 20 ps
  after it;
- both within sign-off's bar of 50 ps: the farthest port register stands
  44.8 ps from the mean at SS, 34.0 at TT and 29.5 at FF (14.7, 13.7 and
  14.7 ps in release 1.1).

The cost to the paths that the early registers launch: the load unit's
input registers feed the spine registers of the load path, and the fabric
stage feeds ``fab_out``. Setup from the input registers kept 151 ps at SS at
global route; hold on those paths took 263 hold cells in release
1.2 (hold cells whose source is one of these registers).

Hold cells by cause
-------------------

By the source of the data that they delay (``hold_sources.tcl``):

================================================  ===========  ===========
Source of the delayed data                        1.1          1.2
================================================  ===========  ===========
ld_data inputs                                    1,550        895
fab_in inputs                                     169          198
op_data and other inputs                          70           57
Tile outputs (read-out)                           530          365
Logic (mostly read-out selects, store queue)      42           477
Load unit registers (input registers, early)      24           190
Store queue registers                             181          187
Fabric stage registers                            22           73
Gather, sequencer, spine, other registers         84           78
All                                               2,672        2,520
================================================  ===========  ===========

By the end of the paths (``hold_cells.tcl``), release 1.2's cells serve the
load unit's inputs (913), the store queue's data inputs (776), the fabric
stage's inputs (212), the spine registers of the load path (146 in spine
B's column 0, 70 in spine A's), the store queue's scan links (123), the
gather (116) and ``fab_out`` (70). A cell that serves several ends counts for
each of them. In release 1.2, 471 of the data inputs' port buffers are delay
cells (HB1 to HB4) where their registers needed it; these are port buffers,
one a port as before, and not counted as hold cells.

Why the hold repair swung
-------------------------

Release 1.1's record notes that the top rebuilt on the tile's anchored
views, which differ from the raw models by 0.4 ps at most, came out with
4,686 hold cells against 2,715. That rebuild is not on record. Attempt A
rebuilt release 1.1's top on the views (the only change): 2,890 hold cells
at global route against 2,595, and by source 712 against 142 on ``fab_in``,
1,338 against 1,550 on ``ld_data`` and 435 against 529 on the tiles'
outputs. The fabric stage's tap had ended 15 ps later at SS (507.6 against
492.2 ps): it started 10 ps earlier and took one pad more.

The cause is in the clock balance, which had three faults:

1. It balanced the taps on the placement's estimates. On global routes the
   clock wires came out about 30% heavier (read by the timer on attempt C's
   database: per net, 18.3 against 23.5 fF and 36.7 against 48.5 fF on the
   spine trunk, 28 against 35.5 fF below a tap), so a tap whose branch is mostly trunk wire came out much later than
   one that is mostly pads: on attempt C's global routes spine A's column 0
   was 66 ps later than the control region at SS (582.5 against 516.5 ps).
   The hold repair at global route then filled whatever imbalance the
   routes gave.
2. It padded in whole pads of about 25 ps at SS, so a tap stood up to 12 ps
   from its goal, and a change far below a picosecond could add or drop a
   pad and move a whole tap by 25 ps. That is what happened to the fabric
   stage in attempt A: its 288 ``fab_in`` inputs took 570 more hold cells.
3. It aimed every tap at the latest tile pin. On the global routes of
   attempts L and M the tile pins spread over 203 to 247 ps at FF where the
   clock tree stage had estimated 181 to 185 ps, and one late tile pin then
   padded every tap.

And the port budgets in the flow counted from the register that was at the
mean on the placement's estimates, a reference that sign-off picks again on
the extracted layout.

Release 1.2's flow (``flow/mxu/clock_balance.tcl``) balances the taps again
on the global routes' parasitics before the hold repair there, taking pads
off a tap as well as adding them; the last pad of each tap takes the buffer
size that brings the tap closest to its goal; each spine tap aims at its own
tiles and the other regions at the tiles' mean; the taps are balanced at
FF, where hold is checked; and the constraints are read again on the global
routes and on the routed repair's extraction, so that the port budgets
count from the register at the mean there.

Two layouts whose inputs differ that little
-------------------------------------------

Release 1.2's flow was run twice to the routed top from the same
synthesized netlist, once on the tile's anchored views and once on the
models that the layout tool writes, which differ from them by 0.4 ps at most
(``runs/handoff-views.rst``):

==================================  =============  =============
Figure                              Views          Models
==================================  =============  =============
Hold cells after the clock tree     165            296
Hold cells after global route       1,884          2,787
Hold cells, routed and repaired     2,520          3,873
Cells (flow)                        35,162         38,605
Cell area um2 (flow)                5,964.5        5,705.0
Setup SS / hold FF, flow (ps)       +39.2 / +8.4   +16.5 / +9.2
==================================  =============  =============

The counts lie 54% apart, not within 10%: this aim is not met. The two
layouts part at the timing-driven global placement, which weights nets by
slack and so takes a 0.4 ps change as a different placement; everything
after it differs. A second pair with the placement not driven by
timing (attempts P and P2) gave 2,802 and 2,344 at global route, 19% apart.
What the flow fixed is the clock's own share of the swing: each layout's
taps now end within a few picoseconds of their goals on the global routes
(release 1.2's within 4 ps of them at FF, where the balance on estimates
had left them up to 66 ps apart at SS on attempt C's global routes), so
the hold repair there no longer fills tens of picoseconds of imbalance.
After detailed routing the spine taps' registers stand 2 to 10 ps before
their own tiles' registers at FF. What is left is that most of the hold
cells sit on paths that need a few picoseconds: with the clock's latency
about 300 ps at FF, the 5% derates on the two clock paths, which part at
the root, take some 30 ps from every path between the tiles and the control
region and from every port, against 20 to 40 ps of real data delay, so a
path needs a cell or not by a few picoseconds, and which ones do depends on
the placement.

Attempts
--------

Each attempt was built from placement to global route on this machine, four
threads a stage. Hold cells are counted after the clock tree (CTS) and after
global route (GRT); power is the estimate at global route; setup and hold
are the flow's worst slacks at global route; area is the design area with
the tiles.

Hold cells at the clock tree and at global route (CTS / GRT), the estimate
of the top's own power at global route (mW), the flow's setup and hold
slack at global route (ps), and the design area with the tiles (um2).

===  ==================================================================  ==============  =======  =============  ======
Run  What changed, and why                                               Hold CTS / GRT  Power    Setup / hold   Area
===  ==================================================================  ==============  =======  =============  ======
1.1  release 1.1's layout                                                1,047 / 2,595   23.04    +27.6 / +8.3   78,790
A    1.1 on the tile's anchored views, nothing else                      1,169 / 2,890   22.24    +20.1 / +7.7   78,662
B    A on the views' synthesis; port input registers on taps 35 ps       781 / 1,877     23.26    -0.3 / +2.4    78,610
     early at SS; placement keeps none of its timing-driven buffers
C    B with port output registers 30 ps late, inputs 30 ps early,        932 / 1,888     22.75    +8.7 / +3.8    78,615
     clock trees at 60 ps of slew
D    C keeping the placement's buffers (setup)                           871 / 3,040     23.01    +28.9 / +7.9   78,737
E    D with the taps balanced again on global routes, and pads sized     871 / 2,922     22.99    +29.1 / +8.2   78,737
     to their goals
E2   E without the ports' taps apart                                     1,218 / 3,692   22.78    +18.9 / +7.4   78,768
F    E balanced at FF, where hold is checked; ports 25 ps early, 10      698 / 2,795     22.58    +22.6 / +7.8   78,663
     ps late, at FF
G    F with setup repair giving its spare slack to area and power        639 / 2,667     22.13    +26.1 / +9.2   78,641
H    G with the ports' goals taken from the mean of all registers        659 / 2,670     21.87    +25.7 / +6.7   78,612
H2   H with the repairs pricing the power of a random test of the        801 / 3,348     22.25    +29.4 / +10.2  78,626
     ports
I    H with the constraints read again on global routes                  659 / 3,061     21.87    +9.5 / +9.2    78,612
J    I timed by the tables alone, as sign-off times                      875 / 2,824     20.30    +22.2 / +11.0  78,585
K    J with the top's registers 10 ps ahead of the tiles' at FF          729 / 3,056     20.23    +26.2 / +8.3   78,591
K2   K with a hold margin of 2 ps in place of 5                          729 / 2,438     20.28    +23.1 / +3.8   78,591
L    J with the ports' taps balanced at SS (36 early, 20 late), and      282 / 3,519     21.19    -3.7 / +7.4    78,345
     delay cells as the data inputs' buffers
M    L with each spine tap aimed at its own tiles and the other          360 / 2,866     20.97    -5.8 / +9.2    78,342
     regions at the tiles' mean
N    M spending slack on global routes only: release 1.2                 165 / 1,884     20.72    +31.6 / +8.7   78,748
N2   N with a hold margin of 3 ps                                        127 / 2,412     20.76    +10.6 / +7.2   78,320
P    N with the placement not driven by timing, on the views             483 / 2,802     24.70    +21.2 / +7.3   78,499
P2   P on the tile's raw models                                          494 / 2,344     20.29    +19.3 / +6.3   78,224
===  ==================================================================  ==============  =======  =============  ======

Runs A to K2 were built from the working trees between ``579bbe3`` and
``e8eb2cb``, L to N from those between ``e8eb2cb`` and ``0916d4e``, and N
is ``0916d4e``'s flow (its layout is release 1.2's, rebuilt from the commit
with the same figures). The power estimates read low on every run but A,
which kept release 1.1's synthesis: on a netlist of the views' synthesis
the estimate cannot map 228 to 423 nets to the sign-off run's activity.
On release 1.2's routed top it read 20.76 mW against sign-off's 22.36 mW,
so the estimates rank runs of one synthesis and do not give their power.
The attempts' own setup and hold figures are the flow's at global route,
before its repairs on the routed top; L and M started global route's setup
repair at -1,290 and -1,455 ps on one load bus net that the clock tree
stage had sized down on estimates (run N sizes down only on global routes).

The power aim was tried by three different means: fewer and smaller repeaters
(B, J), a cheaper clock tree (C), and slack given to area and power (G, N),
besides H2's pricing of a test. The hold aim by three: port registers
clocked apart (B to F), the taps balanced on global routes and at FF (E,
F, M), and delay cells as the data inputs' buffers (L), besides a smaller
margin (K2, N2). Steady counts by two: the clock's balance on global routes
(E to N) and a placement not driven by timing (P, P2).

What limits it
--------------

Aims of release 1.2 against release 1.1 (sign-off's figures for the release
layouts):

- **Top power, at most 20.9 mW: not met, 22.36 mW** (23.16 in release 1.1,
  3.4% less). The clock tree gave 0.36 mW, the read-out and fabric buses
  0.47 mW together. What limits it: 16.9 mW of the 22.4 are the buses that
  cross the die at the workload's activity (the broadcast from the staging
  registers to the eight spine groups, 8.3 mW; the load and store units
  with the load bus, 3.5 mW; the fabric stage and its bus, 3.1 mW; the
  read-out, 2.0 mW), and most of that is the switching of their wires,
  which the floorplan sets: the B block runs from the control region to
  every tile column, 850 um of wire a bit. The repeaters that remain are
  what those wires need for the slew limits. Timing by the tables alone
  took the timing buffers from 10.13 to 8.84 mW, but the flops and the rest
  of the logic grew, and the estimate that showed 20.3 mW could not see the
  new netlist's activity.
- **Hold cells, at most 800: not met, 2,520** (2,672). Best figure at
  global route 1,884 (run N). What limits it: the latency of about 300 ps
  at FF, set by the trunk to the far tile column and the tile's own tree,
  of which the derates take 10% on every path whose clocks part at the root
  (every port and every path between the tiles and the control region); the
  port registers may stand only 50 ps from the mean at any corner (release
  1.2's stand 44.8 ps from it at SS), which gives some 20 to 26 ps at FF;
  and the early input registers then need hold cells on the paths they
  launch (190 cells behind the load unit's input registers).
- **Cell area, no larger than 5,952.6 um2: not met, 5,964.7 um2** (12.1 um2,
  0.2% more). The clock tree (-39.1 um2) and the hold cells (-29.3 um2)
  shrank, and the delay cells at the data inputs cost 9.4 um2 more than the
  buffers they replace; the repairs that time by the tables chose fewer but
  larger repeaters (+28.7 um2) and sized registers up (+15.9 um2) and logic
  (+17.7 um2). Run P2 came out at 5,705.0 um2 in the flow, so the figure
  moves with the layout by more than the miss.
- **One set of tile models: met.** Synthesis, the top's layout, sign-off and
  the hand-off read the tile's anchored views.
- **Steady hold repair: the cause found and fixed in the clock, the aim of
  10% not met** (54%, see above).
- **Everything that release 1.1 meets still holds**, by the runs on the
  release layouts: SIGNOFF PASS at both levels (tile 27 checks, top 29, with
  ``--record``); setup +45.2 ps at SS and hold +7.6 ps at FF in the top, with
  the same uncertainty and OCV, and the tile's +109.1 and +13.1 ps; flat
  timing of both levels in both modes (functional: setup +34.9 ps at SS,
  hold +8.3 ps at FF); the DPU stage spread (36.6 ps, the tile unchanged);
  flop fanout (tile 25, top 18 after routing); every register paired under
  equivalence (tile 3,292 of 3,292; top 7,536 of 7,536 with 46 copies of
  clock gates, each mapped to its gate); SLVT 0%; static IR drop 0.70% in
  the top (2% allowed); plain channels 5.4 um; the outline (93,158 um2); port registers
  within 50 ps of the mean (44.8 ps at SS); scan shift through every chain
  (1,870, 1,870, 1,870 and 1,869 in the top, 2 x 1,621 a tile); throughput
  0.943.

What was not checked
--------------------

The attempts' power figures are estimates on placement wires with release
1.1's activity, not sign-off's; only the release layout has sign-off's
figure. The attempts were not routed, so their hold counts are those after
global route, before the routed repair. Attempt A reproduces the change of
views, not the rebuild of 4,686 hold cells, whose flow is not on record.
