Release 1.4: the lane enable rule as a metal-only ECO
=====================================================

From release 1.4 a CONFIG whose mask enables none of the lanes present keeps
the lane enable, and still replaces the k-quads and the C pairs
(specification, section Register groups and the tile product; interface
document, section Operation packet; design review, finding C1). The RTL
change is one condition in the configuration decoder
(``rtl/mxu_config.sv``). The routed top of release 1.3 takes it in its metal
layers alone, with the spare cells that release 1.3 placed, and the tile is
release 1.3's byte for byte.

Bench
-----

The top's bench gained the ``config_keep`` test. It runs two generated cases
against the model: a zero mask right after reset, a partial mask (0x5A3C)
followed by a zero mask with other k-quads and C pairs, further zero masks
after one-lane and full masks (one with its reserved bits set), a zero mask
behind a running product, and a reset inside a product under a kept mask
followed by a zero mask as the first operation. Every product takes fresh C
registers and all of them are stored, so the stores show which lanes ran and
with how many k-quads and C pairs. The bench's own lane mask, which its
multiply-accumulate count uses, follows the new rule. The random cases were
generated again from the new model: ``random_1`` has 2 zero-mask CONFIGs
and 2 store beats changed, ``random_2`` 4 and 16. No other test changed.

On release 1.3's RTL the new test fails, with 78 errors, first at the first
product after the zero mask that follows reset::

   cycle 15: CONFIG 2 k-quads, 5 C pairs, mask 0000, lanes enabled ffff
   ERROR: tb/mxu_tb.sv:261: cycle 74: store beat 0 of case config_keep differs from the model
   cycle 146: CONFIG 1 k-quads, 3 C pairs, mask 0000, lanes enabled 5a3c
     store beat 32 lane 2: got c0f438b6, expected 460e237a
   test config_keep: 797 cycles, longest store wait 0 cycles, 78 errors
   BENCH FAIL

With the RTL change, sign-off's ``bench``, ``coverage`` and ``mutants``
passed (``signoff run signoff/mxu.toml --only lock,design,bench,coverage,mutants``):
100% of lines, 99.62% of branches (263 of 264), 29 of 30 mutants caught and
20 of 20 control mutants. The one survivor is the read-out leaf valid stuck
at 1 of release 1.3's records, which no port of the top can show. The new
test catches two of the drawn mutants. The workload figures did not move
(0.9429, and 0.8031 with A before B), since the workload has no CONFIG.

The bench is built for 16 lanes, and sign-off runs it unchanged, so a mask
with bits only at 12 to 15 is an ordinary partial mask there. It was run
once by hand with 12 lanes, outside the repository, where release 1.4's RTL
passed and release 1.3's failed. That run is not part of any check.

Finding the change in the routed top
------------------------------------

In the routed top each lane enable register ``u_config.lane_enable_q[i]``
takes ``OAI21(QN, load, X)``. ``load`` is ``_13878_``, a CONFIG applied or
reset, and reaches lanes 0 to 7 through ``rebuffer12716`` (an inverter) and
``rebuffer12717`` and lanes 8 to 15 through ``rebuffer12719``. ``X`` is the
lane's AO21 of its queue-selected mask bit, inverted, and the inverted load,
so X is high in every cycle without a load. The new load is the old one
while any X is low::

   load_n = !load | (X0 & ... & X15)
          = (!load | X0 & ... & X7) & (!load | X8 & ... & X15)

The X gates keep the old load, so the new term adds no loop. Four tries were
run with ``make metal-eco-top ECO=lane_enable_keep``, each in about three
minutes on 4 threads:

=====  ==================================================  ===============  =============  ==================
Try    Structure                                           Slack through    Top setup WNS  Paired equivalence
                                                           the change (ps)  at SS (ps)     with the new RTL
=====  ==================================================  ===============  =============  ==================
1      X taken after the lanes' X buffers, near cluster    -28.2            -28.2          not run
       04; an OAI21 in cluster 06 drives both inverters
2      X taken at the AO21s; the halves combined by        -29.9            -29.9          not run
       NAND2s in clusters 07 and 09 and an OAI21 and a
       buffer in cluster 06
3      each half's load_n by an OA22 from its own copy of  +60.0            +32.5          fails: 16 points
       the inverted load, and an AND (AO22) beside each                                    differ
       inverter; lanes 6, 7 and 14, 15 by an AOI21
4      as 3, with lanes 6, 7 and 14, 15 by an OAI21 whose  +63.5            +32.5          equal
       A2 stays tied low (a NAND2)
=====  ==================================================  ===============  =============  ==================

The X nets are late because they carry the load term: it leaves its OR2 at
906 ps and the AO21s at about 1,055 ps, and the buffers after them add
60 ps, so the first try started its four gates late and its OAI21 drove
11 fF over 55 um at a slew of 172 ps. In the second, lanes 8 to 15 took the
load through one more buffer (``rebuffer12718``, 53 ps) and the NAND2 of
cluster 09 drove 34 um at a slew of 136 ps. The third try splits the OR of
the two halves by the distributive law, so each half's term needs only its
own copy of the inverted load (``net21334`` and ``net12718``), and puts an
AND next to each inverter. The paired equivalence check failed it on the 16
lane enable registers and named the new load term as the suspect. The AOI21
gives ``X4 & X5 & !(X6 & X7)`` where ``X4 & X5 & X6 & X7`` was meant, which
a gate-level evaluation of the cone confirmed. The fourth try passed the
check, and the same evaluation then found no difference in 4,000 random
cases.

The release's ECO
-----------------

``eco/mxu/lane_enable_keep.eco`` uses 16 spares and moves 2 pins::

   metal eco: 34 lines accepted, 16 spares, 2 moved pins, 16 new nets
   metal eco: 38 nets to route: _13883_, _13884_, ... net12718, net21334, spare_c04_lo, spare_c06_lo, spare_c08_lo
   metal eco: 0 routing violations left
   metal eco: 0 antenna violations

=======  ====================================================  =========================
Cluster  Spares used                                           Left of the same types
=======  ====================================================  =========================
04       AO22                                                  none of AO22
06       NAND2 x 3, OAI21, NOR2 x 2, OA22                      NOR2 x 1
08       NAND2 x 3, OAI21, NOR2 x 2, OA22, AO22                NOR2 x 1
=======  ====================================================  =========================

The flow's timing of the released top equals the base's: setup WNS +32.5 ps
and TNS 0 at SS, hold WNS +11.4 ps at FF. The slack through the changed
nets, from ``build/mxu/release/reports/slack.txt``, in ps:

==============================  ============  ===========  ===========  ==========
Net                             Setup before  Setup after  Hold before  Hold after
==============================  ============  ===========  ===========  ==========
``_13883_`` (load)              300.7         63.5         113.4        135.7
``_13932_`` (X of lane 8)       329.5         63.5         29.4         35.2
``_13926_`` (X of lane 7)       309.7         127.7        51.9         53.1
``eco_lane_load_n_low``         new           63.5         new          135.8
``eco_lane_load_n_high``        new           64.4         new          124.9
==============================  ============  ===========  ===========  ==========

The paired equivalence check of the released netlist against the current RTL
(``make check-equivalence-top``, stages from ``make synth-top-rtl``)::

   equivalence mxu: spares left out as unused: 1177 cells, 104 of them flops and 52 clock gates
   equivalence mxu: registers paired one to one: 7536 of 7536 and 7573 (7479 flops, 57 clock gates), copies 37, unpaired 0 and 0, 7479 holding the complement
   equivalence mxu: verdict: equal, exit 0

The 16 used spares and the 3 tie cells that still hold an input of a used
spare are compared as ordinary cells, in the lane enable's cone.

The base
--------

The top's layout is built from release 1.3's RTL. ``eco/mxu/base/rtl`` holds
release 1.3's ``mxu_config.sv`` (``make base-rtl`` takes it from commit
``cb03d98``; its blob is ``c3153d3``), and the top's synthesis reads it in
place of ``rtl/mxu_config.sv``. With it the synthesis gives release 1.3's
netlist byte for byte, and its stamp has release 1.3's content, so a kept
build of release 1.3 remakes nothing before the ECO. ``eco/mxu/base/layout.sha256``
holds the SHA-256 of both levels' routed DEF, netlist and GDS of release 1.3
(``make base-digests``), and ``make release-top`` checks them before it runs
the ECO. The current RTL is synthesized alone (``make synth-top-rtl``) for
sign-off's ``equiv`` and for the paired equivalence check.

A fresh clone of ``9c9ce99`` ran ``make signoff`` with an empty build
folder. Its base passed the check of all six files::

   build/mxu_tile/final/mxu_tile.def: OK
   build/mxu_tile/final/mxu_tile.v: OK
   build/mxu_tile/final/mxu_tile.gds: OK
   build/mxu/final/mxu.def: OK
   build/mxu/final/mxu.v: OK
   build/mxu/final/mxu.gds: OK

and its released top equals the one that sign-off judged (SHA-256, first 8
digits: DEF ``752ec288``, netlist ``717691bb``, GDS ``3fdd3612``), so the
ECO repeats exactly on 4 threads.

Sign-off
--------

The whole sign-off run of the released top (``signoff run signoff/mxu.toml``,
``build/signoff/mxu14-try``, on the files of ``9c9ce99``) passed 31 checks.
It ran 72 minutes beside a fresh-clone build and the tile's run, and its DRC
alone took 72 minutes of it at a load near 30. The checks that the ECO
concerns::

   PASS  equiv        6 of 6 items passed, 284 s
   PASS  rtl          6 of 6 items passed, 422 s
   PASS  frozen       7 of 7 items passed, 457 s
   PASS  gatesim      22 of 22 items passed, 498 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mxu: 31 passed; not applicable: antenna, rebuilt, faults

``equiv`` compares the released netlist with the current RTL synthesized
alone, ``rtl`` with the RTL, and ``gatesim`` runs every bench test, the new
one among them, on the released netlist. ``frozen`` holds the released top
to the routed base of release 1.3 with ``keep`` of ports, placement,
clock_tree, base_layers, pins, pin_order and outline:

==============  =======
Figure          Value
==============  =======
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   39
==============  =======

The run with ``--record`` (``build/signoff/mxu``, 61 minutes beside the
fresh-clone build) passed 30 checks, the record being written and not
compared, and changed three of the top's rows in ``runs/signoff.csv``:
``synth_cells`` 18,557 to 18,636 (the current RTL synthesized alone),
``wire_length_um`` 761,099 to 761,431 and ``setup_slack_ns`` 0.03301 to
0.033003. The top's figures are release 1.3's within the record's 2%: setup +33.0 ps
at SS, hold +11.4 ps at FF, 65.93 mW at TT on the workload (43.20 mW of it
in the tiles, so the top's own power is 22.73 mW as in release 1.3), cell
area 6,027.1 um2 and 0 DRC violations in the 198 windows drawn. The tile's
run (``signoff run signoff/mxu_tile.toml --record``) passed 27 checks with
every figure of release 1.3, and ``runs/signoff.csv`` did not change.

Not checked
-----------

``make check-spares`` counts a cluster as whole when every cell type is
placed in it, and does not ask whether a spare is used, so its reach figure
is the same before and after the ECO. After the ECO no spare NAND2, OAI21,
AO22 or OA22 is left in cluster 08, and no NAND2, OAI21 or OA22 in cluster
06. The 12-lane behaviour of the rule was run only by hand. The flat timing
check (``make check-flat-timing`` on both sign-off runs) passes with +11.6 ps
of setup at SS on ``fab_in[19]`` to ``u_fabric.fabric_q[19]``, a path outside
the change, where release 1.3's record reads +14.1 ps; the difference was
not looked into.
