=====================
Qena-MXU interface
=====================

The unit connects to the core's vector issue through the operation link and
the completion port, to the core's load-store unit through the load and store
links, and to the cluster's L2 fill bus through the fabric stage. This document
gives what you see at those ports, fully enough to verify the unit from them.
The arithmetic of a tile product and the pipeline behind the ports are in the
specification (doc/specification.rst).

Parameters
==========

=========  ======================  =============================================
Name       Value                   Meaning
=========  ======================  =============================================
LANES      16 (default) or 12      lane tiles, and 32-bit words in a load or
                                   store beat
TAG_BITS   8 (constant)            width of an operation's tag
=========  ======================  =============================================

The lane tile ``mxu_tile`` has no parameters.

Top ports
=========

Every port belongs to the one clock domain of ``clk``. Budgets are the
external input or output delay, in functional mode unless marked, with a
minimum of 0. Every
port is driven by BUFx2_ASAP7_75t_R and loaded with 5 fF.

==========  =====  ============  ===========  =================================
Port        Dir    Width         Reset value  Budget
==========  =====  ============  ===========  =================================
clk         in     1                          1.0 ns period (func), 10 ns
                                              (shift)
rst_n       in     1                          500 ps input
op_valid    in     1                          450 ps input
op_data     in     64                         450 ps input
op_ready    out    1             0            500 ps output
ld_valid    in     1                          500 ps input
ld_data     in     32 x LANES                 500 ps input
ld_ready    out    1             0            500 ps output
st_valid    out    1             0            500 ps output
st_data     out    32 x LANES    undefined    500 ps output
st_ready    in     1                          500 ps input
cpl_valid   out    1             0            400 ps output
cpl_tag     out    8             undefined    400 ps output
fab_in      in     288                        550 ps input
fab_out     out    288           not reset    550 ps output
scan_en     in     1                          held by mode (0 in func, 1 in
                                              shift)
scan_in     in     4 + 2 x                    4 ns input in shift, 200 ps
                   LANES                      in func
scan_out    out    4 + 2 x       undefined    4 ns output in shift, 250 ps
                   LANES                      in func
==========  =====  ============  ===========  =================================

In shift mode every port other than the scan ports has a budget of 5 ns, half
the period. All outputs except fab_out and scan_out come straight from
registers. rst_n is active low and synchronous to clk.

Transfers
=========

The operation, load and store links use one rule. A transfer happens on a
rising edge of clk at which valid and ready are both high. The unit does not
require a sender to hold valid, so a packet or beat offered while ready is low
is simply not taken. The unit itself holds st_valid and st_data steady from the
cycle in which it offers a beat until the beat is taken, except across a reset.
The unit's ready outputs are registered, and none of them depends on the
valid input of the same link in the same cycle.

The completion port has no ready. The core takes every cycle in which
cpl_valid is high.

Operation packet
================

======  ===========================================================
Bits    Field
======  ===========================================================
63:62   opcode: 0 MMA, 1 LOAD, 2 STORE, 3 CONFIG
61:54   tag, returned on cpl_tag when the operation finishes
53:32   reserved, ignored
31:0    operands, by opcode (below). Bits not listed are ignored.
======  ===========================================================

=======  ======  ============================================================
Opcode   Bits    Operand
=======  ======  ============================================================
MMA      1:0     A group v (registers 8v to 8v+7)
MMA      3:2     B group v (registers 8v to 8v+7)
MMA      4       C group v (registers 16v to 16v+15)
LOAD     4:0     destination register r
STORE    4:0     source register r
CONFIG   1:0     k-quads minus 1. A value above LANES/4-1 is taken as
                 LANES/4-1.
CONFIG   4:2     C pairs minus 1
CONFIG   31:16   lane enable mask, bit i for lane i. Bits at LANES and above
                 are ignored. A mask with bits 0 to LANES-1 all zero leaves
                 the lane enable as it was.
=======  ======  ============================================================

After reset the configuration is LANES/4 k-quads, 8 C pairs and every lane
enabled. A CONFIG replaces the k-quads and the C pairs. It replaces the lane
enable too, unless its mask enables none of the lanes present: such a CONFIG
keeps the lane enable that it finds, and completes as any other. So at least
one lane is always enabled. A CONFIG affects only tile products accepted
after it, and it never affects loads or stores, which always move every lane.
From release 1.4 on; in earlier releases a CONFIG replaced all three settings,
and a zero mask disabled every lane.

The unit passes the tag back unchanged and does not interpret it. It works
with repeated tags, but the core must keep the tags of outstanding operations
distinct to tell their completions apart.

Load and store beats
====================

=========  ======================  ============================================
Link       Bits                    Content
=========  ======================  ============================================
ld_data    32i+31:32i              the word written into register r of lane i
st_data    32i+31:32i              register r of lane i
=========  ======================  ============================================

Load beats pair with LOAD operations in the order in which the operations were
accepted, and store beats leave in the order in which the STORE operations were
accepted. ld_ready is high only while a LOAD is waiting for its beat and that
register may be written, so a beat offered with no LOAD waiting is not taken.
ld_ready always refers to the oldest LOAD whose beat has not been taken. Its
register may be written once no operation accepted before that LOAD still has
to read or write it. A register that has not been written since reset holds an
undefined value.

The cycle of ld_ready is fixed for a LOAD whose older operations are all
LOADs, or had returned their tags before the cycle in which the LOAD was
accepted. If such a LOAD is accepted in cycle a, then in every cycle in which
it is the oldest waiting LOAD, ld_ready is low before a+3 and high from a+3 on,
up to the cycle in which its beat is taken. The beats of such LOADs are
therefore taken in consecutive cycles when they are offered so, even while
st_ready is low and the unit is frozen. For any other LOAD accepted in cycle
a, ld_ready rises once the older accesses to its register have happened, in a
cycle that depends on the pipeline, but no later than a+3 or the second cycle
after every older operation has returned its tag, whichever is later.

Semantics and completion
========================

Operations take effect exactly as if they ran one at a time in the order in
which the unit accepted them. What a tile product computes is defined in the
specification, sections "Register groups and the tile product" and
"Arithmetic". A product whose C group overlaps its A group or its B group has
an undefined result. No product runs with every lane disabled, since reset
enables every lane and a CONFIG that enables none keeps the lane enable.

=========  ====================================================
Operation  Finishes when
=========  ====================================================
LOAD       its beat has been written into the register file
STORE      its beat is taken on the store link
MMA        its last C write-back has landed
CONFIG     it has been applied
=========  ====================================================

Every accepted operation returns its tag exactly once on cpl_tag, one tag a
cycle, with cpl_valid high. A tag returns at the earliest in the cycle after
its operation finishes, so a STORE's tag never appears before its beat has
been taken. When no other tag waits, a tag returns in the cycle after its
operation finishes, and a STORE's in the second cycle after its beat is taken.
With no older operation outstanding, a STORE accepted in cycle a offers its
beat in a+8, and a CONFIG returns its tag in a+2. Tags pass through a queue
and come back in about the order in which their operations finish, but the
order is free. Up to four operations (one of each kind) can finish in one
cycle, and the core must not rely on any order among the tags.

op_ready is high while a queue entry is free, fewer than 16 operations are
outstanding (accepted and not yet returned on cpl_tag) and the unit is out of
reset. The unit therefore never holds more than eight queued packets or more
than 16 outstanding operations.

What the core must obey
=======================

* Never issue a tile product whose C group overlaps its A group or its B
  group.
* Give every accepted LOAD its beat. A LOAD without its beat holds back every
  later LOAD, and every later access to its register. A reset is the one
  exception: the beats of the LOADs that it discards are withdrawn (see
  "Reset").
* Keep the store link moving without waiting for the load link. st_ready must
  not depend on load beats being taken. The unit may freeze its pipeline while
  the store queue is full, and a load can wait on a read that only a moving
  pipeline performs, so a store link that waits for loads can hang both.
* Load the next product's B rows before its A rows. The order does not change
  any result, but each B register is free for only eight cycles between its
  last read by the running product and its first read by the next one. With A
  first, B waits behind the last A pair and a product takes 39 cycles instead
  of 33 with 16 lanes (31 instead of 24 with 12).
* Expect at most 16 outstanding operations. The unit keeps op_ready low at 16,
  so a core that follows op_ready needs no count of its own.

Where requests meet
===================

Wherever two requests can meet on one register or one resource, the outcome is
the same as running the operations one at a time in acceptance order, unless
the table says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Load write and C write-back to one register
     - In acceptance order. A younger load's beat is not taken until the older
       product's write-back to that register has landed, and a younger product
       does not read the register before the older load has written it. The two
       writes never fall in one cycle.
   * - Store read and load write to one register
     - In acceptance order. An older store reads the old value, because the
       younger load's beat is not taken until the read has happened. A younger
       store waits until the load has written.
   * - Two loads to one register
     - In acceptance order, so the later beat wins.
   * - Load into an A or B register of a running product
     - In acceptance order. A younger load's beat is not taken until the
       product's last read of that register has happened. An older load is read
       by the product. Its steps wait for the beat, and a step that went out
       ahead of a late A or C beat is dropped before its reads and issued
       again, so the product always reads the loaded value.
   * - Store and product on a C register
     - In acceptance order. An older store reads C before the product writes
       it, and a younger store waits for the product's last write-back to that
       register.
   * - Store of a product's A or B register
     - Free. Both only read, so the store returns the same value in either
       order.
   * - Two products into one C group
     - In acceptance order. The second reads each C pair only after the first's
       write-back to it has landed, so the results chain as in sequential
       execution.
   * - CONFIG and operations in flight
     - A CONFIG takes effect after every earlier product has issued all its
       steps and its write-backs have landed, and before any later product
       starts. Loads and stores still in flight are unaffected. Operations
       behind the CONFIG wait until it has been applied.
   * - Completions in one cycle
     - Order free. Each tag returns exactly once.
   * - STORE beat and its completion
     - The beat is taken first. The tag follows in a later cycle.
   * - Reset and traffic in flight
     - See "Reset" below.

Reset
=====

A reset of the unit (rst_n low on one or more rising edges) discards every
queued and in-flight operation, whose tags never return, and every store beat
that has not been taken. It also rewrites the register file, so every register
holds an undefined value afterwards, including one written before the reset.

Every lane goes through a reset in the same way, however, and lanes that were
alike before it are alike after it. They hold equal values in each register,
so a STORE returns equal words for them. Two lanes are alike when, since the
previous reset, every load beat carried the same word for both, all 32
registers were loaded by LOADs that were accepted before the first tile
product and returned their tags before the reset, every tile product had both
lanes enabled or both disabled, and at least one that had them enabled
returned its tag before the reset. A reset of any length keeps alike lanes
alike.

If rst_n is first low in cycle x, op_ready, ld_ready, st_valid and cpl_valid
are low from cycle x+1 on. A transfer at the end of cycle x is discarded with
everything else. A store beat taken at the end of cycle x carries its
register's value, but its STORE is discarded and its tag does not return. If
rst_n is high again from cycle y on, the four stay low until every tile is out
of reset. The reset reaches the tiles through three registers, so op_ready
rises in cycle y+4, and an operation offered in the first cycle in which
op_ready is high is accepted. ld_ready rises only when a LOAD accepted after
the reset is waiting for its beat, so no beat is taken from x+1 until then.
st_valid and cpl_valid rise when a beat or a tag is ready. A core or testbench
must wait for op_ready rather than count cycles.

The unit cannot tell which LOAD a beat belongs to, because beats carry no tag.
The core and the load-store unit must therefore drop the tags of the
discarded operations and withdraw every beat of a LOAD accepted before the
reset. Such a beat may still be offered up to the cycle in which the first
LOAD after the reset is accepted, and is not taken. From the next cycle on,
only beats of LOADs accepted after the reset may be offered. A load-store unit
that keeps an old beat valid longer has it written into the new LOAD's
register, and every later load then lands one beat late.

The fabric stage keeps running through reset.

Fabric bus
==========

In functional mode fab_out is fab_in delayed by exactly one clk cycle, on
every edge, with no reset, no clock gate and no stall. In shift mode the
stage's flops are on the scan chains, and fab_out shows chain data. Its value
after power-up is undefined until the first edge. The unit does not use the
bus.

Scan
====

=======  ========================================================
Bits     Chain
=======  ========================================================
3:0      the top's four chains
4+2i+k   chain k (0 or 1) of tile i
=======  ========================================================

scan_en is 0 in functional mode. In shift mode it is held at 1, every scan
flop takes its scan input and every clock gate is open. Chains are stitched in
layout, and the RTL ties scan_out to 0.

Tile ports
==========

The lane tile ``mxu_tile`` is instantiated LANES times by the top. Its ports
are grouped by prefix: ``ctl_`` for step controls and the stall, ``bcst_`` for
the B block, ``ldw_`` for load writes, ``rdo_`` for the read-out and ``scan_``
beside clk and rst_n.

===============  ====  =====  ================================================
Port             Dir   Width  Meaning
===============  ====  =====  ================================================
clk              in    1      clock
rst_n            in    1      from the top's reset pipeline, registered in the
                              tile
scan_en          in    1      clock-gate test enable
scan_in          in    2      chain inputs
scan_out         out   2      chain outputs, tied to 0 in the RTL
ctl_step_valid   in    1      product step: A pair and C pair read
ctl_a_pair       in    4      pair index n of the A pair (registers 2n, 2n+1)
ctl_c_pair       in    4      pair index n of the C pair, read and written
ctl_rdo_valid    in    1      read-out (B gather or store) read
ctl_rdo_addr     in    5      read-out register
ctl_stall        in    1      freeze
ctl_lane_en      in    1      lane enable, static between products
bcst_data        in    128    B block, eight BF16 values. Bits 16j+15:16j with
                              j = 2m are the low half (column 2p) of lane
                              4q+m's word, and j = 2m+1 its high half (column
                              2p+1).
ldw_valid        in    1      load write
ldw_addr         in    5      load register
ldw_data         in    32     load word
rdo_data         out   32     read-out register
===============  ====  =====  ================================================

Every tile input, rst_n included, is captured in a register at the tile edge,
and every output comes straight from a register. The table gives the timing at
the tile's pins, where x is the cycle in which a value is on the pin.

================  ============================================================
Pins              Timing
================  ============================================================
ldw_*             Edge register in x+1, register written at the end of x+1, seen
                  by reads in x+2 and later.
ctl_rdo_*         Edge register in x+1, leaf copies in x+2, register file read
                  in x+2, rdo_data valid in x+3 and held until the next
                  read-out.
ctl_step_valid    With ctl_a_pair and ctl_c_pair, edge register in x+1, leaf
                  copies in x+2, which is the RD cycle t. The step's bcst_data
                  is on the pins in t-1 = x+1 and in the B input register in
                  t. The operand and multiplier input registers capture at the
                  end of t, D1 to D5 follow in t+1 to t+5 and WB in t+6. The C pair is written at the end of t+6
                  (DPU0 into register 2n, DPU1 into 2n+1) and seen by reads in
                  t+7 and later. A disabled lane does not write.
ctl_stall         Edge register in x+1, leaf copies in x+2, which is the freeze
                  cycle F. At the end of F no lockstep register captures (edge
                  and leaf control registers, B input, read-out, operand, D1 to
                  D5 and WB registers), and the C write port does not write in F
                  but in the next cycle that is not frozen.
ctl_lane_en       Changes only while no product step is between the spine and
                  WB.
rst_n             Edge register in x+1, which drives every reset in the tile.
================  ============================================================

The load write path, the stall pipeline and the reset pipeline are never
frozen. The register file has no bypass, so a read in the cycle of a write
returns the old value. A C write and a load write to one register in one cycle
is illegal, and the register file asserts against it in simulation.
