Cross-check of the hand-off views
=================================

``make check-handoff`` reads the views that ``make handoff`` copied into
``build/handoff`` and checks three things:

- the pins of each level's LEF (name, layer and rectangle) against the pin
  shapes and labels of the top cell of its GDS, both ways, and the LEF's size
  against the GDS outline;
- every port of both levels' timing views against the routed level's own
  timing, in the functional and the shift mode, at the slow, typical and fast
  corners (described below);
- the top's netlist linked with the kit's cells and the tile's LEF and slow
  timing view, counting instances without a timing view, tile instances, and
  the tile pins that the netlist connects against those the linked design
  holds.

The timing part runs the timer (OpenSTA, as sign-off does) twice for each
level, mode, corner and point. Once it reads the routed level: the kit's
cells of the corner (and, for the top, the tile's view of the same corner and
mode), the routed netlist and the flow's extraction. Once it reads the
level's timing view as the level above reads it: a wrapper module with the
level's own ports around one instance of the view. Both sessions take the
mode's constraints without their port driving cells, time every port from
the clock pin's own edge with no uncertainty and no port delay, and write for
each port and edge the worst late and early slack over every path through the
port. That is the setup and hold of an input, and the latest and earliest
clock-to-output time of an output. The comparison is made at two points: the
ideal one, with zero slew at every input and the constraints' 5 fF at every
output, and one off it, with 40 ps at every data input and 20 fF at every
output. A slack that differs by more than 2 ps, a path found on one side only,
a missing file, a failed session, a cell that a session could not link or an
unparsed line fails the check. The 48 sessions run eight at a time and take
about two minutes.

The collection before it (``make handoff-collect``) copies nothing when a
file is missing, and fails when a GDS, DEF, LEF, Liberty or SDC file that a
level's sign-off report lists differs from the copy handed off.

Views of release 1.0.1
----------------------

Each level has a timing view for each corner and mode (``views-tile``,
``views-top``):

1. The layout tool writes a timing model of the routed level in a session
   that loads one corner, from the mode's constraints without the port
   driving cells (``flow/common/write_views.tcl``).
2. The sign-off timer times every port of the routed level at the ideal point
   (``flow/common/port_timing.tcl``).
3. ``flow/common/view_anchor.py`` writes the view from both. It indexes each
   output's delay and slew tables by the load outside the level and sets the
   output pin's capacitance to zero, and it moves each setup, hold and
   clock-to-output table by one offset, so that at the ideal point the table
   gives the sign-off timer's figure for that port and edge. An arc that the
   sign-off timer does not time in the mode is left out, and counted: in the
   shift views these are the checks of the data inputs, which no flop takes
   while shifting (704 arcs of the tile, 4,240 of the top).

At the ideal point the comparison is therefore exact by construction (within
the 0.001 ps of the reports). What it shows there is that the views hold an
arc for every port that has a path and none for a port that has none. The
off-point comparison is the test of the views' slopes: the offsets are taken
at one point and hold at the other.

``make handoff`` on the layouts of release 1.0.1 (the same tile and top
layouts as release 1.0, byte for byte) passed its check::

   Pins, LEF against GDS
     mxu_tile    224 pins   258 rectangles    0 faults
     mxu        1756 pins  4081 rectangles    0 faults

   Top netlist with the tile's LEF and Liberty
     instances 37502, tiles 16, tile pins connected 3552, unresolved cells 0, unknown tile pins 0

   handoff views: PASS

=========  ======  ==========  =====  ===========================  ==========================
Level      Mode    Corners     Paths  Largest difference, ideal    Largest difference, off
                               point  point (ps)                   point (ps)
=========  ======  ==========  =====  ===========================  ==========================
mxu_tile   func    SS TT FF    880    0.00                         0.62 (``rdo_data[7]``)
mxu_tile   shift   SS TT FF    176    0.00                         0.17 (``scan_out[1]``)
mxu        func    SS TT FF    6,876  0.00                         0.90 (``scan_out[18]``)
mxu        shift   SS TT FF    2,444  0.00                         0.88 (``scan_out[17]``)
=========  ======  ==========  =====  ===========================  ==========================

The offsets that the views took from the sign-off timer are at most 0.40 ps
at the tile (``scan_out[1]``) and 4.35 ps at the top (the hold of
``ld_valid`` at SS; 3.10 ps at TT, 2.69 ps at FF).

The top's layout reads the tile's models as the layout tool wrote them, not
the anchored views. A first build of the top on the anchored tile views,
which differ from the models by at most 0.40 ps, went through the whole flow
and passed a whole sign-off run (29 checks with ``--record``), but came out a
different layout: setup +27.4 ps SS, hold +5.1 ps FF, 38,732 placed cells,
6,002 um2 of cells, port registers within 26.1 ps of the mean, and 4,686
hold cells against release 1.0's 2,715. Synthesis had taken the changed view
(18,504 cells instead of 18,588), and the stages after it moved with it. The
layout flow was set back to the models, and the top then rebuilt release
1.0's layout byte for byte; sign-off, the top's views and the hand-off use
the anchored tile views.

Release 1.0: the check fails
----------------------------

Release 1.0's top views were found early on their outputs by reading each
output table at the 5 fF outside the block, while the table is indexed by the
whole load of the output's driver (section Findings below). Read by a timer,
that is not so. The timer adds an output pin's capacitance to the load it
drives, and release 1.0's views gave each output pin the block's own load as
its capacitance (11.1 fF on ``scan_out[0]``), so the timer read each table at
the whole load. Timed so, the release 1.0 views of the top agree with the
layout within 1.64 ps on every output at every corner.

The one port beyond the bar was an input. The extended check, run on the
hand-off of release 1.0 from the fresh clone of ``79f9e65`` (its functional
views, and shift-mode models written from its layouts in the same way, since
release 1.0 had no shift views), failed with 29,680 faults, counted over the
three corners and both points:

=========  ======  ======  ============================================================
Level      Mode    Faults  Cause
=========  ======  ======  ============================================================
mxu        func    8       the hold of ``ld_valid`` rise, 4.35 ps at SS, 3.10 ps at TT
                           and 2.69 ps at FF, and its setup fall, 2.47 ps at TT; every
                           other arc within 1.64 ps
mxu        shift   25,448  the same ``ld_valid`` arcs, and arcs that the models hold
                           and the sign-off timer does not time while shifting
mxu_tile   shift   4,224   arcs of the data inputs that the models hold and the
                           sign-off timer does not time while shifting
mxu_tile   func    0       every arc within 0.62 ps
=========  ======  ======  ============================================================

The view's hold of ``ld_valid`` was 4.35 ps higher than the layout's at SS
because the layout tool's timer, which wrote the model, computes some early
delays lower than the sign-off timer does. On the worst path the difference
was one cell, an ``AO32x1`` from ``B2`` to ``Y``: 27.6 ps early in the layout
tool against 33.6 ps in the sign-off timer, with the same slew and load. Its
late delay agreed within 0.4 ps. The view was therefore pessimistic, and by
more than the bar.

Findings of release 1.0
-----------------------

The findings below are those of release 1.0's check, which compared the
tile's Liberty tables, read by the check's own lookup, with the routed tile.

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

That reading was wrong for a timer. The lookup gave the table the 5 fF
outside the block, but a timer also adds the output pin's capacitance, which
the views set to the block's own load (14.3 fF on ``scan_out[0]``), and so
reads the table at the whole load: timed through a wrapper, release 1.0's top
views agree with its layout within 1.64 ps on every output (section Release
1.0 above). Timed so at SS, the setup of ``ld_valid`` differs by 0.04 ps
and the hold of ``op_valid`` by 0.06 ps, while the hold of ``ld_valid``, which
the comparison by hand did not flag, differs by 4.35 ps: that was the real
fault.

Seen to fail
------------

The run on release 1.0's views above failed. Each bad input below was a copy
of the passing views with one file changed. The first six rows were run on
release 1.0's check, before its timing part compared both levels' views in a
wrapper; the link and pin parts are unchanged since.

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
   * - fast top view of 1.0.1 with the hold of ``ld_data[0]`` rise raised by
       10 ps in every entry of its table
     - ``mxu func fast ideal: ld_data[0] rise hold: view slack -222.38 ps,
       layout -212.38 ps``, and the same at the off point
     - FAIL, 2 faults
   * - collection from the tile's build alone, before the top was built
     - ``handoff: FAIL 21 of 58 files missing, nothing copied``
     - collection fails
   * - collection with a top sign-off report whose GDS digest was changed
     - ``handoff: FAIL build/mxu/final/mxu.gds, which the sign-off run of mxu
       judged, differs from its copy``
     - collection fails

Not checked
-----------

- The views at other points than the two above, and with a clock slew other
  than zero.
- The views against sign-off's extraction. They are written and compared on
  the flow's own, which gives the same RC per net
  (``runs/flow-vs-signoff-timing.rst``).
- The output slew that a view gives to the level above; only the arcs are
  compared.
- ``scan_en``, which each mode holds constant, so that no view has an arc for
  it.
- The pins of the tiles inside the top's GDS, and the database and DEF.
