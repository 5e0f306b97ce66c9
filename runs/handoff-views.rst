Cross-check of the hand-off views
=================================

``make check-handoff`` reads the views that ``make handoff`` copied into
``build/handoff`` and checks three things:

- the pins of each level's LEF (name, layer and rectangle) against the pin
  shapes and labels of the top cell of its GDS, both ways, and the LEF's size
  against the GDS outline;
- every setup, hold and clock-to-output arc of the tile's timing views against
  the routed tile's own timing of the same port, at the slow, typical and fast
  corners, in one timing session a corner on the tile's netlist and the
  flow's extraction, from which the views were written;
- the top's netlist linked with the kit's cells and the tile's LEF and slow
  timing view, counting instances without a timing view, tile instances, and
  the tile pins that the netlist connects against those the linked design
  holds.

The arcs are compared at zero clock and data slew and at the constraints'
5 fF output load, where the layout session drives every port ideally. A
difference above 2 ps, an arc on one side only, a missing file, a failed
session or an unparsed line fails the check.

The collection before it (``make handoff-collect``) copies nothing when a
file is missing, and fails when a GDS, DEF, LEF, Liberty or SDC file that a
level's sign-off report lists differs from the copy handed off.

Release layouts
---------------

``make handoff`` ran on the release layouts (tile as at 6a8e964, top built by
commit 2ce07ab) after their whole sign-off runs with ``--record``. It built
nothing new, copied 68 files with their manifest and passed its check in 3.5
minutes, the fanout check included::

   Pins, LEF against GDS
     mxu_tile    224 pins   258 rectangles    0 faults
     mxu        1756 pins  4081 rectangles    0 faults

   Top netlist with the tile's LEF and Liberty
     instances 37502, tiles 16, tile pins connected 3552, unresolved cells 0, unknown tile pins 0

   handoff views: PASS

The tile's arcs agree within 0.91 ps at every corner (largest: the earliest
clock-to-output of ``scan_out[1]`` at SS). The sections below give the first
run, on the views of 6a8e964, with the bad inputs that the check failed on.

First run
---------

The views came from a build of both levels from a fresh clone of commit
6a8e964 by ``make signoff``, in which both whole sign-off runs passed. They
were collected with ``make handoff-collect HANDOFF_BUILD=FOLDER`` (66 files)
and checked with ``make check-handoff``, whose four sessions ran side by side
in about 80 s. The check passed::

   Pins, LEF against GDS
     mxu_tile    224 pins   258 rectangles    0 faults
     mxu        1756 pins  4081 rectangles    0 faults

   Top netlist with the tile's LEF and Liberty
     instances 46039, tiles 16, tile pins connected 3552, unresolved cells 0, unknown tile pins 0

   handoff views: PASS

=========  ==================  =====  ====================  ==========================
Corner     Arc                 Arcs   Largest difference    Where
=========  ==================  =====  ====================  ==========================
slow       setup               372    +0.10 ps              ctl_lane_en rise
slow       hold                372    +0.09 ps              ctl_rdo_addr[0] fall
slow       clock to output     68     -0.63 ps (latest),    scan_out[1] rise
                                      -0.99 ps (earliest)
typical    setup               372    +0.07 ps              ctl_c_pair[1] rise
typical    hold                372    -0.13 ps              bcst_data[12] fall
typical    clock to output     68     -0.29 ps (latest),    scan_out[0], scan_out[1]
                                      -0.54 ps (earliest)   rise
fast       setup               372    +0.05 ps              ctl_c_pair[2] fall
fast       hold                372    +0.09 ps              ldw_data[7] fall
fast       clock to output     68     +0.17 ps (latest),    rdo_data[7], rdo_data[15]
                                      -0.36 ps (earliest)   rise
=========  ==================  =====  ====================  ==========================

A difference is the view's value less the layout's. The 3,552 connected tile
pins are the 222 signal pins of each of the 16 tiles.

Findings
--------

The first comparison read the latest clock-to-output of ``rdo_data[5]`` at
322.5 ps in the slow view and 338.9 ps in the layout, 5% apart, while setup
and hold agreed within 0.1 ps. The views keep the on-chip variation derate in
their setup and hold values and leave it out of their delays, which the level
above derates again. The check therefore compares the view's delays after the
constraints' derate, and the integration notes say how to apply it.

The reader of the link session drops a netlist connection to a pin that the
tile's LEF lacks, with no message: with ``rst_n`` taken out of the LEF, the
linked design held 3,536 tile pins and reported nothing. The check therefore
counts the tile connections in the netlist itself and fails when the two
counts differ.

The VDD and VSS straps on M9 of the top's LEF and GDS end 9 nm outside the
outline at the north and south edges, so the GDS outline is taken from its
outline layer and not from the extent of its shapes.

The top's views were compared once by hand in the same way, at SS only,
with the port timing script run on the top's netlist, its flow extraction and
the tile's slow view (6.5 minutes). Setup and hold agree within 0.2 ps at
every port but two (``ld_valid`` setup 7.2 ps lower in the view, ``op_valid``
hold 6.2 ps higher). Every clock-to-output arc of the view is earlier than the
layout's, after the derate by a median of 5.8 ps on ``st_data``, 12.9 ps on
``fab_out`` and up to 62 ps on ``scan_out[0]``::

   scan_out_buffer_0/Y (BUFx2_ASAP7_75t_R)   19.27 fF  157.86 ps slew   637.66
   scan_out[0] (out)                                    168.74 ps slew   660.85 ps arrival

With the derate, the view's table gives 660.7 ps at 19.27 fF, the whole load
of the driver with the block's own 14 fF of wire to the pin, and 598.9 ps at
the 5 fF that the level above applies. The top's views thus index their
output delays by the load of the whole net, inside and outside the block,
while a timer gives them only the load outside. The tile's outputs are driven next to their pins,
so the same fault stays below 1 ps there. The top's views are not written
anew here, and the top's arcs are not part of the check.

Seen to fail
------------

Each bad input below was a copy of the passing views with one file changed.

.. list-table::
   :header-rows: 1
   :widths: 32 56 12

   * - Bad input
     - Check output
     - Verdict
   * - tile LEF with ``ldw_valid`` moved 0.072 um east
     - ``pin ldw_valid M3 (54.612 0.000 54.630 0.144) has no pin shape in the GDS``,
       and the GDS shape "is no LEF pin" and its label "lies on no pin shape"
     - FAIL, 3 faults
   * - fast tile view with the hold of ``ctl_stall`` raised from 57.7 to 67.7 ps
     - ``fast: ctl_stall hold rise Liberty 67.70 ps, layout 57.69 ps``
     - FAIL, 1 fault
   * - tile LEF without the pin ``rst_n``
     - ``tile port rst_n is connected in the netlist but missing from the LEF``,
       ``the netlist connects 3552 tile pins of 16 instances, the linked design
       3536 of 16``, and the GDS shape and label without a LEF pin
     - FAIL, 4 faults
   * - slow tile view with its cell renamed
     - ``cell mxu_tile has no Liberty``, ``16 instances without a timing view``
     - FAIL, 2 faults
   * - top GDS missing
     - ``could not run: missing build/.../mxu/gds/mxu.gds``
     - FAIL, 1 fault
   * - collection from the tile's build alone, before the top was built
     - ``handoff: FAIL 21 of 58 files missing, nothing copied``
     - collection fails
   * - collection with a top sign-off report whose GDS digest was changed
     - ``handoff: FAIL build/mxu/final/mxu.gds, which the sign-off run of mxu
       judged, differs from its copy``
     - collection fails

Not checked
-----------

- The top's own timing views against the top's layout, beyond the one
  comparison at SS above, which they would fail.
- The arcs at other slews and loads than zero slew and 5 fF, and the shift
  mode's constraints.
- The views against sign-off's extraction. They are written from the flow's
  own, which reads slews on some of the top's nets lower than sign-off's.
- The pins of the tiles inside the top's GDS, and the database and DEF.
