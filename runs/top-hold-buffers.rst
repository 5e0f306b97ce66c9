Hold cells of the top
=====================

The top signed off at commit ``6a8e964`` with 11,591 hold cells among its
46,023 placed cells. The expected cause was the clock structure at the tiles:
every spine tap is padded to the tiles' insertion delay, so on a path from a
spine register into a tile some 300 ps of launch clock and the whole tile tree
lie outside the common path. The numbers below show that this is not where
the hold cells were.

Where the hold cells were
-------------------------

``scripts/analysis/hold_paths.tcl`` writes the 20 worst hold paths of each
kind at the fast corner with their clock paths, and ``hold_table.py`` reads
from each path its common clock pin, the launch and capture latency beyond
it, the share of the 5% derates on those, and the data delay from the launch
clock pin. Both ran on the top of ``6a8e964`` after the clock tree and before
any hold repair, on placement wires. Times in ps, ranges over the 20 paths:

=================  ===============  =======  =======  =====  =======  =====  ==========
Kind               Common point     Launch   Capture  OCV    Data     Hold   Slack
=================  ===============  =======  =======  =====  =======  =====  ==========
spine to tile      spine pair       121-131  22-23    7-8    45-54    57-67  +74 to +82
                   repeater
fab_in to stage    root buffer      226      275-283  25     52-53    0-5    -21 to -13
stage to fab_out   root buffer      240-248  261      25-26  85-111   0      +60 to +83
=================  ===============  =======  =======  =====  =======  =====  ==========

For a tile input the capture column stops at the tile's clock pin, and the
tile's own tree is in its timing view's hold value (57 to 67 ps). The spine
register is clocked that much later, so the worst spine-to-tile path meets
hold by 74 ps without a single hold cell. For a port the launch column is the
register at the mean clock arrival that the port budgets count from. The
timer takes that register's early arrival and the capturing register's late
arrival with no common path between them, so 10% of the whole latency, 25 ps
at the fast corner, falls on every input.

``scripts/analysis/hold_cells.tcl`` follows each hold cell of a layout to the
register pins and ports that it delays:

=================================  =========  ========
Hold cells serving                 6a8e964    final
=================================  =========  ========
store queue scan inputs (SI)       5,822      147
other scan inputs                  1,328      119
load unit inputs (``ld_data``)     1,313      1,188
fabric stage inputs (``fab_in``)   918        700
store outputs (``st_data``)        884        0
store queue data inputs            641        351
spine registers' data inputs       1,278      236
gather, operation queue, other     176        66
all hold cells                     11,591     2,715
=================================  =========  ========

A cell that delays several ends counts for each of them, so the rows add up
to more than the total.

Half of them sat on scan links. Chains were cut by x and wound north and
south, so a link often joined flops of two clock gates whose trees had
different depths, up to 72 ps apart at the fast corner. The others followed
the fast corner: the trees were balanced at the slow corner, where the
control region's registers (behind five to nine pad buffers) and the spines'
(behind long trunk wires) met, but pads speed up more than wire, and at the
fast corner the control region's registers ran 20 to 40 ps early.

Changes
-------

Each change was judged at the clock tree and at global route, where the
flow's hold repair adds most of the cells. Counts are hold cells at the end
of each stage; setup is at the slow corner, hold at the fast corner, on the
flow's own timing.

=====================================================  ======  ============  ===========
Run                                                    Tree    Global route  Final
=====================================================  ======  ============  ===========
``6a8e964``                                            5,292   10,851        11,591
A: chains stitched by clock gate and place             2,306   4,676         -
B: trunk from the die center to every tap, gate        2,876   -             -
copies by region, hold with delay cells (rejected)
C: root at the west, gate copies, chains by region,    1,899   4,635         -
delay cells
D: C with the control branch led out and back          1,127   2,879         2,886
E: D with hold repaired to 5 ps, routed repair         1,089   2,753         2,815
F: E on the tile's views of its layout by place        1,211   2,559         2,715
=====================================================  ======  ============  ===========

The routed layouts, by the flow's final report (cells without fill and
taps; ``6a8e964``'s slacks are sign-off's, since its flow read the router's
own extraction):

============================  ==========  ========  =========  ============
Layout                        Hold cells  Setup SS  Hold FF    Cells
============================  ==========  ========  =========  ============
``6a8e964``                   11,591      +20.8     +10.7      46,019
D, before the routed repair   2,886       +22.4     +7.4       37,452
E                             2,815       +18.0     +7.2       37,469
F, final                      2,715       +22.0     +7.4       37,460
============================  ==========  ========  =========  ============

On run E's placement before repair, the worst hold paths of the three kinds
read +68 to +74 ps (spine to tile), -11 to -8 ps (``fab_in`` to the stage) and
+50 to +64 ps (the stage to ``fab_out``).

A. ``flow/common/scan_stitch.tcl`` orders the flops by the clock net that
reaches them before the tree is built, then by columns within each group,
and cuts that order into the chains. Only the links between groups cross
branches.

B. With the trunk run first to the center of the tile array and every tap
branched from there, every branch was made of the same wire and repeaters,
and the fast-corner means of the register groups came within 20 ps of each
other, against 40 ps before. But every tap got later by the center trunk:
the latency at the fast corner rose from 291 to 320 ps, the port inputs
needed 8 ps more each, and setup after the tree's repair fell to +3.9 ps.

C. ``flow/mxu/clock_trunk.tcl`` copies each clock gate whose flops stand in
several clock regions into each region (48 copies). The store queue's entry
and capture gates had driven trees across half the die from the control tap.
Hold repair may now use the kit's delay cells (``flow/mxu/hold_cells.tcl``),
so one cell does the work of three buffers at an input port. The store
outputs then took 2,000 cells, since the control branch was now nothing but
nine pad buffers.

D. The control region's tap is led out east along the middle channel and
back, as far as a spine tap lies from the root, so its branch is built like
the spines'. The store outputs need no hold cell.

E. The 10 ps hold margin covered the 5 ps by which flat timing reads a tile
input worse than the tile's view; those inputs keep 68 ps of slack from the
clock alone, and the routed repair reads parasitics equal to sign-off's, so
the margin is 5 ps.

F. Runs A to E used a tile whose chains were also ordered by clock gate. That
tile's dot-product stages came out 65 ps apart, over the limit of 60, so the
tile keeps its chains by place and its layout of ``6a8e964``, and the top was
built again on its views. This is the final layout.

What limits it
--------------

Of the 2,715 hold cells left, 1,888 delay the inputs of the load unit and
the fabric stage. With the input delay of 0 that the port budgets allow, a
register behind an input port needs the latency times the two 5% derates
(28 ps at a fast-corner latency of 285 ps) plus the 8 ps uncertainty and its
own hold time, less the input buffer's 15 to 20 ps, so 25 to 40 ps of data
delay on each bit of ``ld_data`` and ``fab_in``. One path of run E's
placement, before repair::

   input external delay    255.9   (reference register, early)
   ld_data[100] -> input302 -> u_load_unit.input_data_q[100]/D   274.6
   capture clock           297.1   (same clock gate, late)
   uncertainty 8.0, hold 7.3       slack -35.2

The count can fall further only with a shorter latency, which needs a
shorter tile tree (210 ps at the slow corner, six cell levels for 3,242 flops
behind 50 clock gates) and a shorter trunk to the tile pins (295 ps), or with
the input registers clocked early against the mean, which the 50 ps limit on
port register skew leaves little room for. Neither was tried. The target of a
few hundred hold cells is not met: the best figure is 2,715 (run F, the final
layout), and the limit is the port inputs.

What was not checked: the hold tables come from placement wires, not from
the routed extraction, and the cell counts of runs A and B are from the
stages named, not from routed layouts.
