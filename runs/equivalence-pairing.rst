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

The tile's netlists come from a build of commit ``6a8e964`` in a fresh
clone; the top's row is release 1.1.1's check of the routed top, below.

==========  ===========================  =========  ====================  ========  ==========
Level       Netlist                      Paired     Fanout registers      Unmapped  Verdict
                                                    (broadcast, stall,
                                                    select)
==========  ===========================  =========  ====================  ========  ==========
mxu_tile    after global placement (CI)  3,292      160, 6, 248           0         equal
mxu_tile    routed                       3,292      160, 6, 248           0         equal
mxu         routed (release 1.1.1,       7,536 and  1,184, 77, 136        0         equal
            copies of clock gates        47 copies
            allowed)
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

The first paired runs of the top (commit ``6a8e964``) could not be proved:
its RTL read past the end of two queues, where the language leaves the value
open, and the reference kept 554 such bits unknown. Commit ``b8d57b7``
bounded those reads, and from then on the top's netlist at the end of
placement paired all 7,536 registers and clock gates (7,479 flops and 57
gates) and was proved equal, with the 1,184 broadcast, 77 stall and 136 select
copies among the pairs. The check read that netlist and not the routed one,
for the reason below.

The routed top, release 1.1.1
-----------------------------

The clock tree copies a clock gate into each clock region that it serves, so
the routed top holds 104 clock gates where the RTL has 57. A copy is a state
element of its own with no partner in the RTL. With copies refused, the
checker gives no answer (exit 2) and names a register pin that rests on a
copy.

The check now reads the routed netlist with the checker's setting that allows
copies of clock gates. Under it every register of the RTL still pairs with
exactly one flop, the registers behind a copy pair with their registers in
the RTL, and each copy is proved to act as its gate. A pass under the setting
says less than one with copies refused: it takes a copy to power up as its
gate does. The checker's pass names the setting, and so do the check's own
lines below and the README. ``tools/README.rst`` gives the setting's key in
the checker's job, and ``tools/logs/equivalence_pairing.txt`` its verdicts.
``tools/equivalence_pairs.py`` prints every setting that the pass assumes,
maps each copy to its gate by name (the gate's name, an underscore and the
region it serves) and fails when a copy maps to no gate of the RTL, when the
checker counts a different number of copies, when copies appear in a job
that does not allow them, or when the pass does not name the setting.

The routed top of release 1.1 (DEF ``2357370b``, which the flow of release
1.1.1 rebuilds byte for byte) gives, in 39 s of checker time on four
threads::

   equivalence mxu: reference 7479 register bits in 324 cells and 57 clock gates, netlist 7479 flops and 104 clock gates
   equivalence mxu: register bits of the reference with a flop of their name: 7479 of 7479
   equivalence mxu: registers paired one to one: 7536 of 7536 and 7583 (7479 flops, 57 clock gates), copies 47, unpaired 0 and 0, 7479 holding the complement
   equivalence mxu: copies of clock gates: 47, each named after its gate in the RTL (8 gates have copies):
   equivalence mxu:   u_gather.gate_select.gate: 1 (middle)
   equivalence mxu:   u_gather.gate_staging.gate: 4 (control, spine_b1, spine_b2, spine_b3)
   equivalence mxu:   u_store_queue.gate_capture.gate: 7 (middle, spine_a0, spine_a1, spine_a2, spine_b0, spine_b1, spine_b2)
   equivalence mxu:   u_store_queue.gen_entry[0].gate.gate: 7 (the same seven regions)
   ... and the same for gen_entry[1] to gen_entry[4]
   equivalence mxu: fanout registers, every copy, among the pairs: broadcast 1184, stall 77, select 136
   equivalence mxu: unmapped registers: 0
   equivalence mxu: verdict: equal, exit 0
   equivalence mxu: PASS

Between the verdict and PASS, the excerpt lists the settings that the pass
assumes, each as the checker states it: copies of clock gates allowed (each
taken to power up as its gate), and those of the tile's check (``scan_en``
held at 0, a register may hold its partner's complement, the reference's word
cells), with the sixteen tiles compared at their pins.

Two bad netlists
~~~~~~~~~~~~~~~~

Two scratch copies of the routed netlist, kept outside the repository, were
checked with ``make check-equivalence-top CHECK_TOP_NETLIST=<copy>``:

==========================================  =====================================  ==========
Change                                      What the check names                   Result
==========================================  =====================================  ==========
the copy                                    21 points differ; cause, proved: the   FAIL,
``u_store_queue.gen_entry[1].gate.gate_``   copy ``gen_entry[1].gate.gate_``       exit 2
``spine_b1`` takes the enable of            ``spine_b1``, whose output should be
``gen_entry[2]``'s copy                     ``gen_entry[1].entry_clk``
the flop ``u_store_queue.gen_entry[1].``    1 point differs; cause, proved: that   FAIL,
``data_q[326]`` moved onto                  flop, at its clock, which should be    exit 2
``gen_entry[2]``'s copy ``gate_spine_b1``   ``gen_entry[1].entry_clk``
==========================================  =====================================  ==========

Both runs end with no answer (exit 2) and name ``cpl_tag[0]`` as an output
that differs. The checker found the differences but does not call them a
proof of inequality while copies are in play; the check fails on any exit
but 0.

The netlist at the end of placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placed netlist is no longer checked. Its check paired the same 7,536
registers and gates with copies refused, which showed only that no step before
the clock tree copies a gate. The routed check covers every register that it
covered and, beyond it, the 47 copies and everything that the clock tree,
routing and the repairs after routing did to the netlist.

Commands
--------

``make ci-tile`` writes the CI check to ``build/mxu_tile/ci/equivalence.txt``,
and ``make check-equivalence-tile check-equivalence-top`` check the routed
levels into ``build/checks/equivalence/``; both depend on the stages that
make the routed netlists. ``make check-own`` and ``make signoff`` run them.

Not run: a whole ``make ci`` with the paired check in it.
