Four-state reset runs on broken resets
======================================

``make check-reset-sim`` runs the top and the tile from an unknown state in
the simulator, applies the reset for 16 cycles, sends traffic, resets again in
mid-traffic and sends it again. From the eighth cycle of the first reset on,
the top's ``op_ready``, ``ld_ready``, ``st_valid`` and ``cpl_valid`` must be
known in every cycle. The tile has no control output, so its bench watches the
control outputs of ``u_ctrl`` and the register file's load valid, and every
read-out of a loaded register must be known and, for registers 0 to 15, equal
to the loaded value. The gate-level run takes the synthesized tile with the
kit's cell models and can only watch the read-outs.

Failing runs
------------

Three copies, each with one fault, were run against the benches.

=================================================  ======================================================
Bad input                                          Result
=================================================  ======================================================
``mxu_op_queue.sv`` without the reset of           ``FIGURE reset_unknown_cycles 665``, op_ready unknown
``count_q``                                        after the release, no transfer
``mxu_tile_ctrl.sv`` with ``lane_enable_q``        ``unknown tile control`` in 137 cycles, from the
holding its value and no reset                     first step on
synthesized tile with ``u_ctrl.wb_valid_q`` fed    ``unknown read-out`` in all 96 reads
from its own output
=================================================  ======================================================

The top's run ended::

   reset x top: 0 ops and 0 load beats accepted, 0 store beats, 0 completions
   FIGURE reset_unknown_cycles 665
   ERROR: reset_x_top_tb.sv:171: reset x top: FAIL control outputs unknown in 665 cycles after reset

Current results
---------------

All three runs pass on the current RTL and the synthesized tile. The top run
moved 102 operations, 64 load beats and 32 store beats with 102 completions.

Open
----

An unknown clock-gate enable still clocks its flops in four states, so the
runs cannot show a gate that stays shut through reset. Removing the reset
term from the tile's step leaf gate was not caught. Sign-off's gate-level runs
from all ones and from random starts cover that case.
