Register pairing in the equivalence check
=========================================

The specification asks that every duplicated register on the broadcast, stall
and operand-select paths maps under equivalence checking. The tile's check in
CI proved its netlist equal to the RTL with registers free, which lets the
equivalence checker merge, copy and move registers, so it could not show that
each copy kept a flop of its own.

Fix
---

The check now pairs registers one to one, in CI and on the routed netlists of
both levels. Every register and clock gate of the reference must have exactly
one partner in the netlist, and the proof compares them register by register. Two properties of the netlists
had to be handled first.

* The kit's flops hold the complement of their data input, so the first
  paired run could not pair the registers. The job now lets a register pair
  with a flop that holds its complement.
* After stitching, the scan input of every flop carries the output of the flop
  before it on the chain. With ``scan_en`` held at 0 that input selects
  nothing, but the checker's glitch guard took it for a possible pulse on the
  data pin. The copy of the netlist that the check reads has these inputs
  tied low, as its ``scan_out`` ports are already taken off.

``tools/equivalence_pairs.py`` then reads the checker's report and writes an
excerpt (``pairs.txt``) with the registers paired, the fanout registers of
the broadcast, stall and select groups among them (every copy, as
``scripts/checks/flop_fanout.py`` names them), the registers left unmapped
and the verdict. It fails when the proof fails, when the report or one of its
sections is missing, when a register is left unpaired or copied, and when a
fanout register of the reference has no flop of its name in the netlist.

Results
-------

The netlists come from a build of commit ``6a8e964`` in a fresh clone.

==========  ===========================  =========  ====================  ========  ==========
Level       Netlist                      Paired     Fanout registers      Unmapped  Verdict
                                                    (broadcast, stall,
                                                    select)
==========  ===========================  =========  ====================  ========  ==========
mxu_tile    after global placement (CI)  3,292      160, 6, 248           0         equal
mxu_tile    routed                       3,292      160, 6, 248           0         equal
mxu         routed                       not shown  1,184, 77, 136 by     0         not proved
                                                    name only
==========  ===========================  =========  ====================  ========  ==========

The tile's 3,292 pairs are its 3,242 flops and 50 clock gates. The excerpt of
the routed tile reads::

   equivalence mxu_tile: register bits of the reference with a flop of their name: 3242 of 3242
   equivalence mxu_tile: registers paired one to one: 3292 of 3292 and 3292 (3242 flops, 50 clock gates), copies 0, unpaired 0 and 0, 3242 holding the complement
   equivalence mxu_tile: fanout registers, every copy, among the pairs: broadcast 160, stall 6, select 248
   equivalence mxu_tile: unmapped registers: 0
   equivalence mxu_tile: verdict: equal, exit 0
   equivalence mxu_tile: PASS

=================================  =================  ======================  =============
Tile check after global placement  Registers          Result                  Checker time
=================================  =================  ======================  =============
before                             free               equal                   6 s
after                              paired one to one  equal, 3,292 pairs      39 s
=================================  =================  ======================  =============

Failing runs
------------

Two bad copies of the routed tile were checked with ``make
check-equivalence-tile CHECK_TILE_NETLIST=<copy>``. In the first,
``u_ctrl.stall_middle_tag_q`` was deleted and its loads moved to
``u_ctrl.stall_early_tag_q``, a copy with the same data input, which is how
synthesis merges duplicates. In the second, ``u_ctrl.stall_late_tag_q`` was
deleted and its loads tied to the value of an idle stall. Both runs failed
and named the register::

   equivalence mxu_tile: registers paired one to one: none shown (3292 and 3291 registers)
   equivalence mxu_tile: unmapped registers: 1
   equivalence mxu_tile:   u_ctrl.stall_middle_tag_q of the reference (merged with u_ctrl.stall_early_tag_q)
   equivalence mxu_tile: verdict: not proved, exit 2
   equivalence mxu_tile: FAIL

   equivalence mxu_tile:   u_ctrl.stall_late_tag_q of the reference (no partner)
   equivalence mxu_tile: FAIL

A missing netlist stops the target with ``FAIL no netlist``, and a missing
report of the checker gives ``FAIL cannot read the run``.

The top
-------

The top is not proved with registers paired. Its RTL reads past the end of
two queues, where the language leaves the value open: the nine-entry load
queue (``near_address_q``, ``near_older_q``, ``input_address_q``,
``input_tag_q``) and the five-entry store queue (``out_data_q``,
``out_tag_q``). The reference keeps these bits unknown, and the equivalence
checker accepts unknown reference bits only with registers free. With
registers paired the netlist must match every value of them::

   equivalence mxu: register bits of the reference with a flop of their name: 7479 of 7479
   equivalence mxu: registers paired one to one: none shown (7536 and 7536 registers)
   equivalence mxu: fanout registers, every copy, not shown paired: broadcast 1184, stall 77, select 136
   equivalence mxu: unmapped registers: 0
   equivalence mxu: points that differ: 578, undecided 18371; of the 578 listed, 554 rest on an unknown bit of the reference
   equivalence mxu: verdict: not proved, exit 2
   equivalence mxu: FAIL

No register of either side is left unmapped, and every register bit of the
reference has a flop of its name in the netlist. With registers free the same
routed netlist is proved equal to the RTL. Checked with registers paired
against the top's synthesized netlist in place of the RTL, the routed top
paired all 7,536 registers and clock gates under their own names and was
proved equal, so layout kept every register that synthesis wrote. What stays
unproved is the pairing of the RTL's registers with those of synthesis.

To confirm the cause, a scratch copy of the RTL, kept outside the repository,
bounded those six reads to entry 0 and was synthesized with
``tools/synth.tcl``. Against its own reference, that netlist paired all 7,536
registers and clock gates, the 1,397 fanout registers among them, and was
proved equal. The 24 points of the routed top that differ outside the
unknown bits (tags of the completion queue) did not recur in that run.

Until the top passes, the fanout check's count stands in for its pairing.
The fanout check (``make check-fanout``) finds the 1,184, 77 and 136 fanout
registers of the RTL as flops of the routed top, none over 25 load pins. The item closes with the
reads bounded in the RTL, which changes the frozen RTL and the top's layout,
or with an equivalence checker that accepts unknown reference bits with
registers paired.

Commands
--------

``make ci-tile`` writes the CI check to ``build/mxu_tile/ci/equivalence.txt``,
and ``make check-equivalence-tile check-equivalence-top`` check the routed
levels into ``build/checks/equivalence/``. The runs above read copies of the
fresh clone's netlists, with ``CHECK_TILE_NETLIST``, ``CHECK_TOP_NETLIST``,
``TILE_SYNTH``, ``TOP_SYNTH`` and ``CHECKS_BUILD`` pointing at them.

Not run: the top's netlist after global placement, and a whole ``make ci``
with the paired check in it.
