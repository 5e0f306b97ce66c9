Flat timing check on a halved clock period
==========================================

``make check-flat-timing`` links the top's netlist with the tile's netlist in
all sixteen places, reads the top's parasitics and the tile's with
``read_spef -path`` for each instance, and reports the worst setup and hold
slack in each mode at the slow and fast corners. Each level comes from the
sign-off run's extraction when there is one, else from the flow's final
netlist and extraction, else from its placed layout with wires estimated from
placement. Clocks are ideal while a level has no clock tree.

Failing run
-----------

The functional constraints with the clock period set to 500 ps::

   flat timing: func slow worst setup slack -495.8 ps, worst hold slack 10.7 ps
   FIGURE flat_setup_slack_func_slow_ps -495.8
   flat timing: FAIL func slow

Earlier results
---------------

The tile came from its routed layout and the flow's extraction, and the top
from its placed layout with estimated wires, with ideal clocks. These figures
are estimates, and the check says so in its last line.

=====  ======  ===========  ==========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ==========
func   slow    4.2          10.7
func   fast    235.7        1.7
shift  slow    4565.9       10.7
shift  fast    4759.3       1.7
=====  ======  ===========  ==========

The worst setup path runs from a tile's read-out register through the top's
repeaters to the gather's staging register.

Signed-off layouts
------------------

Both levels from their whole sign-off runs, netlists and extractions, with
propagated clocks (``make check-flat-timing
FLAT_RUN_mxu_tile=build/signoff/tile-full6``, the tile's run having its own
folder). On the top's first signed-off layout::

   flat timing: func slow worst setup slack 2.9 ps, worst hold slack -39.6 ps
   flat timing: func fast worst setup slack 192.3 ps, worst hold slack -19.0 ps
   flat timing: shift slow worst setup slack 4549.7 ps, worst hold slack -39.6 ps
   flat timing: shift fast worst setup slack 4742.3 ps, worst hold slack -19.0 ps
   flat timing: FAIL (tile signoff, top signoff, propagated clocks)

Every failing hold path starts at an input port (st_ready at SS, fab_in at
FF). The constraints place port delays at the mean clock arrival of the
registers. Read flat, that mean takes in the tiles' 16 x 13,000 registers,
which the top's tree clocks about 57 ps at SS before the top's own (the tap
balance pads every tap to its slowest, see ``runs/top-floorplan.rst``), so
the inputs' minimum delays start that much earlier than in sign-off, which
times the tiles by their views and reads hold at +5.8 ps.

The top's second layout fences the two configuration registers that had
slowed those taps (``runs/top-floorplan.rst``), so the top's registers and
the tiles' are clocked alike, and the check passes::

   flat timing: func slow worst setup slack 14.1 ps, worst hold slack 26.1 ps
   flat timing: func fast worst setup slack 211.7 ps, worst hold slack 10.7 ps
   flat timing: shift slow worst setup slack 4513.3 ps, worst hold slack 26.1 ps
   flat timing: shift fast worst setup slack 4711.7 ps, worst hold slack 10.7 ps
   flat timing: PASS (tile signoff, top signoff, propagated clocks)
