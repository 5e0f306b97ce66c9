==========================
Qena-MXU integration notes
==========================

The unit is delivered as one hardened block, ``mxu``, which contains sixteen
placed copies of the hardened lane tile ``mxu_tile``. You place it beside the
core's vector issue with its west edge toward the core, and you run the
cluster's L2 fill bus through it from south to north. This note lists what
the block expects from the chip around it. The ports and their rules are in
the interface document, and the design itself is in the specification.

Views
=====

``make`` writes every view from the committed sources. None of them is
committed.

=================  ==================================  ============================================
View               Top (``mxu``)                       Tile (``mxu_tile``)
=================  ==================================  ============================================
GDS                ``build/mxu/final/mxu.gds``         ``build/mxu_tile/final/mxu_tile.gds``
LEF                ``build/mxu/views/mxu.lef``         ``build/mxu_tile/views/mxu_tile.lef``
Liberty            ``build/mxu/views/mxu_CORNER.lib``  ``build/mxu_tile/views/mxu_tile_CORNER.lib``
Netlist            ``build/mxu/final/mxu.v``           ``build/mxu_tile/final/mxu_tile.v``
Parasitics (SPEF)  ``build/mxu/views/mxu.spef``        ``build/mxu_tile/final/mxu_tile.spef``
Constraints        ``constraints/mxu.*.sdc``           ``constraints/mxu_tile.*.sdc``
=================  ==================================  ============================================

CORNER is slow, typical or fast. The top's GDS holds the sixteen tiles
merged in their places.

Each Liberty file is written in a session that loads only its own corner,
from constraints without the port driving cells, so that the fast view
carries the fast clock-to-output delays. Use the slow view for setup at SS
and the fast view for hold at FF. The tile views are only needed if you time
the block flat.

Placement
=========

The block is about twice as wide as tall (see the README for the current
outline) and routes its signals on M1 to M7. M8 and M9 carry its supply mesh,
which expects one VDD and one VSS bump every 50 um in each direction, the two
nets offset by 25 um, each fed over the M9 straps under its 16 um pad. The
feed points that the sign-off run uses are in ``signoff/mxu_power.toml``. The
block's share of the static drop is 2% of the supply, and each tile keeps 1%.

The operation, load, store and completion ports, the reset, the scan ports
and the clock are on the west edge on M4. The load and store data of lanes 0
to 7 lie on the southern half and those of lanes 8 to 15 on the northern
half, with the shared ports and ``clk`` in the middle. ``fab_in`` enters on
the south edge and ``fab_out`` leaves on the north edge on M7, above the east
column of tiles, bit i of ``fab_out`` straight above bit i of ``fab_in``. Keep
the chip's own wires off M7 over that column.

Clock and reset
===============

``clk`` is the only clock, at 1.0 GHz in functional mode and 100 MHz while
shifting. It enters at the middle of the west edge, and the block's tree
balances its own registers against the tiles' insertion delay. ``rst_n`` is
active low and synchronous to ``clk``. The block registers it and pipelines it
to every tile, and its ready and valid outputs stay low until every tile is
out of reset. The fabric stage ignores ``rst_n``, so fill traffic can cross
the block while the unit is held in reset.

Test
====

Every flop is a scan flop. ``scan_en`` held at 1 shifts all chains and opens
every clock gate. The block has 36 chains: ``scan_in[3:0]`` and
``scan_out[3:0]`` are the top's own four, and ``scan_in[4+2i+k]`` and
``scan_out[4+2i+k]`` are chain k of lane i. Each scan flop has only an
inverting output, so every stage inverts the shifted bit, and a chain returns
the pattern inverted when its length is odd.

Timing budgets
==============

The port budgets of the functional mode are in the interface document. They
count from the mean clock arrival at the block's registers, so the chip's
timing must use the same reference. In shift mode the scan ports have 4 ns
each way and every other port 5 ns.
