Flop fanout check on a stale top netlist
========================================

``make check-fanout`` counts the load pins of every flop on the broadcast,
stall and select paths, through buffers and inverters, on the synthesized
netlist and on the newest layout of each level, and compares the number of
flops in each group with the elaborated RTL.

Failing run
-----------

The top's synthesized netlist of 22:42 was built from the sequencer before
its per-stage freeze copies were written. The check read it against the
current RTL and failed on both counts::

   flop fanout mxu: stall: 30 flops in the netlist, 43 in the RTL, worst fanout 390 load pins (0 of them scan inputs) at u_sequencer.freeze_stage_q
   flop fanout mxu: select: 120 flops in the netlist, 136 in the RTL, worst fanout 3 load pins (0 of them scan inputs) at gen_spine[7].u_spine.step_valid_q
   flop fanout mxu: stall: 1 flops over 32 sinks: u_sequencer.freeze_stage_q (390)
   flop fanout mxu: FAIL (build/synth/mxu/mxu.v)

The single freeze register drove 390 pins, and the netlist lacked 13 stall
copies and 16 issue registers that the RTL now holds. The same figures came
from the placed top (``build/mxu/place.def``), with one more pin on each flop
for its scan link.

Current figures
---------------

The tile fails on the select leaf registers. Each one-hot select drives its
32 read gates, and synthesis takes a few of them on two pins of one complex
gate (``OA332x1`` pins A2 and A3), which gives 33 or 34 pins. Scan stitching
adds one more pin on every flop.

==========  ==========  =========  ======  =====================================
Level       Netlist     Group      Worst   Flop
==========  ==========  =========  ======  =====================================
mxu_tile    synthesis   broadcast  4       ``u_dpu1.b_q[7]``
mxu_tile    synthesis   stall      24      ``u_ctrl.stall_early_tag_q``
mxu_tile    synthesis   select     34      ``u_ctrl.c_select_high_q[0]``
mxu_tile    routed      select     35      ``u_ctrl.c_select_high_q[0]`` (1 scan)
mxu         placed      broadcast  20      ``u_gather.gen_copy[7].quad_select_q[1]``
mxu         placed      stall      391     ``u_sequencer.freeze_stage_q`` (stale)
==========  ==========  =========  ======  =====================================

Every duplicated register of the tile is in both tile netlists (160, 6 and
126 flops). In the routed tile 96 select flops are over the limit, every one
of them by the scan link alone or by a gate taken on two pins. The top's counts wait for a synthesis of the current RTL.

Open
----

The check counts the scan input as a load, because it is one. A select flop
that feeds exactly 32 read gates therefore fails once stitched, and the RTL
needs its selects split so that no flop feeds more than 31 gates, or the
stitch must start chains elsewhere.
