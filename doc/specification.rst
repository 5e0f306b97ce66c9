=========================
Qena-MXU specification
=========================

Qena-MXU is the BF16 matrix-multiply unit of one core of the server processor.
It is built in ASAP7, runs at 1.0 GHz on one clock and is signed off at the SS
corner (0.63 V, 100 C) with 5% on-chip variation, with hold also checked at FF.
The unit consists of a control top (``mxu``) and LANES identical lane tiles
(``mxu_tile``), where LANES is 16, or 12 if the trial synthesis shows the tile
too large. Each tile is hardened once and placed LANES times. The unit contains
no macros.

Every lane owns one row of the result. It holds a 32-register by 32-bit slice of
the matrix register file and two four-term dot-product units (DPU0 and DPU1),
and does eight multiply-accumulates a cycle. A 16 x 16 x 16 tile product
(C += A x B) is 4,096 multiply-accumulates, so 16 lanes issue it in 32 cycles.
The peak rate is 128 GMAC/s (256 GFLOP/s) with 16 lanes and 96 GMAC/s with 12.
Loads and stores move one 32-bit word a lane a cycle, 64 GB/s each way with 16
lanes.

You find the ports, the packet encodings and the rules that the core must
follow in the interface document (doc/interface.rst). This document describes
how the unit works, why it is built this way and how it is laid out.

Operation
=========

The core sends decoded operations over a 64-bit valid/ready link. A 2-bit
opcode selects one of four operations, and every operation carries an 8-bit
tag that returns on the completion port when the operation has finished.

================  =============================================================
Operation         Effect
================  =============================================================
MMA               Tile product: C group += A group x B group, in every enabled
                  lane.
LOAD              One beat from the load link is written into one register of
                  every lane (32 bits a lane).
STORE             One register of every lane is read into one beat on the store
                  link.
CONFIG            Sets the k-quads (1 to LANES/4), the C pairs (1 to 8) and the
                  lane enable mask for later tile products. A mask that
                  enables none of the lanes present leaves the lane enable
                  as it was.
================  =============================================================

Operations take effect exactly as if they ran one at a time in the order in
which the unit accepted them. The unit overlaps them wherever the registers
allow, and the scoreboard keeps that overlap invisible. Completions, however,
come back in the order in which operations finish.

Register groups and the tile product
====================================

Each lane's 32 registers are grouped as follows. Group numbers come from the
MMA packet.

=====  ===================  ===================================================
Group  Registers            Content in lane i
=====  ===================  ===================================================
A      8v to 8v+7 (v 0-3)   Row i of A, two BF16 values a register. Register
                            8v+2q holds A[i][4q] (low half) and A[i][4q+1]
                            (high half), register 8v+2q+1 holds A[i][4q+2] and
                            A[i][4q+3].
B      8v to 8v+7 (v 0-3)   Row i of B, two BF16 values a register. Register
                            8v+p holds B[i][2p] (low half) and B[i][2p+1]
                            (high half).
C      16v to 16v+15 (v     Row i of C, one FP32 value a register. Register
       0-1)                 16v+j holds C[i][j].
=====  ===================  ===================================================

A product whose C group overlaps its A group or its B group has an undefined
result. The compiler never issues one.

A tile product with K k-quads and P C pairs runs as K x P steps, k-quad outer
and C pair inner. In step (q, p), with A group base a, B group base b and C
group base c:

#. The top reads register b+p in lanes 4q to 4q+3 and gathers the four words
   into a 128-bit block of eight BF16 values. The low halves (column 2p) go to
   DPU0 of every lane and the high halves (column 2p+1) to DPU1.
#. Every lane reads its A pair (registers a+2q and a+2q+1) and its C pair
   (registers c+2p and c+2p+1).
#. DPU0 computes C[c+2p] = dot4(A[i][4q..4q+3], B[4q..4q+3][2p], C[c+2p]) and
   DPU1 does the same for column 2p+1 into C[c+2p+1].
#. An enabled lane writes both results back into its C pair.

With the reset configuration (K = LANES/4, P = 8) a product is 32 steps with
16 lanes and 24 with 12. A disabled lane writes no C register and keeps its DPU
clocks off, but it still supplies its B rows to the gather and still takes
loads and stores. Register contents are not reset.

Reset enables every lane. A CONFIG whose mask bits 0 to LANES-1 are all zero
still replaces the k-quads and the C pairs and completes as any other CONFIG,
but keeps the lane enable that it finds. So from reset on at least one lane is
enabled, and no product runs with every lane idle. This rule holds from
release 1.4; in earlier releases such a CONFIG disabled every lane.

Arithmetic
==========

Each DPU computes dot4(a[0..3], b[0..3], c), four BF16 products and an FP32
addend, into one FP32 result. The result must match the reference model
(model/mxu_arith.py) bit for bit. The rules below define it completely.

#. An input whose exponent field is 0 is a zero with its sign kept, so
   denormal inputs are flushed.
#. Special cases come first, in this priority. Any NaN input, any product of
   an infinity and a zero, or both +inf and -inf among the infinite terms
   (products and addend) give the canonical NaN 0x7FC00000. Otherwise any
   infinite term gives the infinity of that term's sign.
#. In the finite case, let s, e and m with a suffix name the sign, biased
   exponent and fraction of a[k], b[k] and c. Product k has the sign
   sa XOR sb and the exact 16-bit significand sig16 = (1.ma) x (1.mb), an
   8-bit by 8-bit integer product, with the value sig16 x 2^(ea+eb-254-14).
   Its top-bit weight is ea+eb-254+1, the weight of bit 15 even when that bit
   is clear. The addend has the 24-bit significand sig24 = 1.mc with the value
   sig24 x 2^(ec-127-23) and the top-bit weight ec-127.
#. Emax is the largest top-bit weight among the nonzero terms. Zero terms
   take no part in it. The window is 48 bits wide, from weight 2^(Emax+3) at
   its most significant bit down to 2^(Emax-44). Each nonzero term's magnitude
   is placed at its weight, and its bits below 2^(Emax-44) are truncated
   (toward zero, before the sign is applied).
#. S is the exact signed sum of the five truncated terms, a 49-bit two's
   complement number.
#. If S is zero, the result is -0 when every term (the four products and the
   addend) is zero and every one of them is negative, and +0 otherwise.
#. Otherwise the magnitude of S is normalized to a 24-bit significand and
   rounded once to nearest even, with the guard and sticky bits taken from the
   rest of the window. Bits truncated in step 4 take no part. Rounding may carry into the
   next binade. The result has the sign of S.
#. A rounded biased exponent of 255 or more gives the infinity of that sign.
   A rounded biased exponent of 0 or less gives the zero of that sign, so
   tiny results are flushed after rounding.

The three headroom bits hold any sum. Every term is below 2^(Emax+1), so five
of them stay below 5 x 2^(Emax+1), which is less than 2^(Emax+4). The window
keeps all 16 bits of any product whose top-bit weight is within 29 of Emax and
all 24 bits of an addend within 21 of it.

The DPU multiplies with radix-4 Booth recoding of one operand, as described in
*Implementation of FPGA Based Architecture Test Bed for Multi Processor
System*, section 4.2.2 (b). The four-term inner product with one shared
alignment follows the floating-point inner-product unit of *Entertainment
Systems and High-Performance Processor SH-4*, figure 5.

Pipeline
========

All lanes run in lockstep. The table counts cycles from t, the cycle in which
one step's A pair and C pair are read (RD). A register listed in a cycle holds
its value in that cycle.

==========  ===========================  ===========================  ===========
Cycle       B block and read-out         Step controls, A and C       Place
==========  ===========================  ===========================  ===========
t-7         sequencer read-out issue                                  top
            register
t-6         spine control register                                    spine
            (drives ctl_rdo pins)
t-5         tile control input register                               tile
t-4         tile leaf copies, register                                tile
            file read
t-3         tile read-out register       sequencer step issue         tile, top
            (rdo_data pins)              register
t-2         staging register (4:1        spine control register       top west,
            gather of lanes 4q to 4q+3)  (drives ctl_step pins)       spine
t-1         spine broadcast register     tile control input register  spine, tile
            (drives bcst_data pins)
t           tile B input register        leaf copies, RD (A and C     tile
                                         read, operands unpacked,
                                         Booth recoding)
t+1 to t+5                               D1 to D5                     tile
t+6                                      WB (round, pack, C pair      tile
                                         written at the end of t+6)
==========  ===========================  ===========================  ===========

The operand and multiplier input registers capture at the end of t. The C pair
is written at the end of t+6 (DPU0 into the even register, DPU1 into the odd
one) and a read in t+7 or later sees it, because the register file has no
bypass.

Two budgets of the requirements fix this pipeline, and the table meets both.

* The path from the register-file read to the C write-back may take at most 8
  cycles, the compiler's accumulate-chaining distance over eight accumulator
  pairs. The read in t and the write at the end of t+6 use 7, so one cycle is
  spare. It becomes a stage D6 if placed timing needs it.
* The B block must reach every lane's multiplier inputs at most 3 cycles after
  the staging register, equally in all lanes. It passes exactly three
  registers after the staging register (spine broadcast, tile B input,
  multiplier input), and every lane's path has the same registers, so the
  delay is 3 cycles in every lane.

The read-out that feeds the gather leaves the sequencer 4 cycles ahead of the
step's A and C controls, which follow it through a 4-cycle delay line. The
worst setup slacks of RD, D1 to D5 and WB must lie within 60 ps of one another
after routing, so RD also unpacks the operands, adds the product exponents and
recodes the Booth multipliers, and WB also rounds and packs. The D stages carry
equal shares of the multiplication, alignment, addition and normalization, as
the table shows. The stage slack report after placement and routing decides
any change to this split, and the run records keep it.

=====  =======================================================================
Stage  Work in each DPU
=====  =======================================================================
RD     A and C pairs read, operands unpacked and classified, product exponents
       added, special results found, A significands Booth-recoded
D1     partial products formed, largest exponent of the nonzero terms picked
D2     partial-product rows added, each term's distance below the largest
       exponent found
D3     terms placed in the window and shifted right with truncation, negative
       terms complemented
D4     six rows compressed to two and added
D5     magnitude of the sum taken, leading zeros counted
WB     sum normalized, rounded to nearest even, exponent computed, result
       packed and written into the C register
=====  =======================================================================

Sequencer and scoreboard
========================

Operation queue
---------------

The operation queue holds eight packets and is never stalled. op_ready is
registered and is high while an entry is free, fewer than 16 operations are
outstanding (accepted and not yet returned on the completion port) and the
unit is out of reset.
Operations leave the head in order.

* A LOAD leaves when the load unit has a free entry. The load unit keeps up to
  eight load operations in order and pairs each with the next beat on the load
  link.
* A STORE leaves when a read-out slot is free and its register has no
  conflicting older access. It is then issued.
* An MMA leaves when the sequencer's product context can take it. The context
  takes the next MMA while the current product is still issuing, so that
  products issue back to back.
* A CONFIG waits at the head until no product is in the sequencer and every C
  write-back has landed. It then applies its settings and completes. A mask
  that enables no lane present leaves the lane enable unchanged.

Scoreboard
----------

The scoreboard tracks every access to each register until it has happened: a
store's read and a load's write from their issue, and every access of a
product from the time its MMA leaves the operation queue. For a product this
covers the A, B and C reads and the C write-backs of the steps not yet issued,
and those of each issued step until they have happened. A step's C write-back
counts from the step's issue, not from its C read. A younger access is held
while an older one to the same register conflicts with it (read after write,
write after read, write after write).

A younger store or load of a C register therefore comes after the product's
last write-back to it. For example, a store of C+14 right behind a full
product is issued only once its read falls after the fourth k-quad's
write-back of C pair 7. The third k-quad's write of that pair lands before the
fourth k-quad's step reads it, so a write-back counted only from the C read
would leave the store free in between.

The sequencer makes one issue decision a cycle, in the read-out issue cycle
s = t-7, and steps issue in order. A load beat accepted in cycle a is written
at the end of a+3, so it is in time for a read in a+4 or later. Step (q, p)
reads its B register in s+3 and its A and C pairs in s+7, and it needs the
following.

================  ============================================================
Register          Needed for step (q, p) issued in cycle s
================  ============================================================
B register b+p    written, or its load beat accepted in s-1 or earlier
A pair q          written, or both load beats accepted in s+3 = t-4 or earlier
C pair p          no C write-back pending, or the pending one lands at the end
                  of s+6 = t-1 or earlier
================  ============================================================

Whether the B register and the C pair are ready is known at issue, so a step
whose B register still waits for a beat, or whose C pair's write-back lands too late, is not
issued and an idle slot goes out instead. An A or C beat may still come after
s. A step may therefore issue while an older load of its A pair or C pair
waits for one of the next three beats of the load unit. Such a step is checked
again two cycles after issue. If the beat has not come, the step and every
younger step are dropped before their A and C reads, they become idle slots,
and issue starts again from that step. A C pair is read again at least 7
cycles after its previous read. With seven or eight C pairs the steps run
without gaps, and with fewer the sequencer inserts idle steps, so a k-quad
round takes max(P, 7) cycles. A product that reads an earlier product's C
registers as A or B starts once their write-backs have landed; its spacing has
no fixed figure.

Read-out slots are shared by product steps and stores, and a product step
goes first. A store therefore takes a slot that no product step needs. Because
the scoreboard lets through only a store whose register does not conflict, the
order between a store and the steps around it changes no result.

A step never waits for a load by freezing the pipeline, because a frozen older
step could hold the very read that a waiting load beat needs, and the unit
would hang. Idle slots take the place of such freezes.

Loads
-----

A beat accepted on the load link in cycle a passes the load input register
(a+1) and the spine load register (a+2, on the ldw pins), reaches the tile's
edge register in a+3 and is written at the end of a+3. Reads from a+4 on see
it. The load write path is never frozen.

ld_ready is registered and is high when the oldest load operation in the load
unit names a register with none of the following:

* an older read that would happen after the beat's write at the end of a+3,
* an older read by a product step that is still to be issued,
* a C write-back that lands at the end of a+3 or later,
* while a stall is decided or in effect, an issued access to the register that
  has not yet happened, because the freeze would move it past the beat's write.

The last two conditions keep a load write and a C write-back from meeting on
one register in one cycle, which the register file asserts against.

Load unit depth
---------------

The load unit keeps eight load operations. With four, the sustained workload
reaches only about 86% of the peak, below the 90% goal.

In the workload each product's B rows and then its A rows are loaded while the
previous product runs. With 16 lanes and the reset configuration, let product n
read its first A and C pair in cycle T, so step i reads in T+i and its B
register is read in T+i-4.

* B register b+p is read last by product n in step 24+p, in cycle T+20+p. The
  first beat that may overwrite it is accepted in T+17+p. Product n+1 reads it
  in step 32+p, whose read-out issues in T+25+p, so the beat must be accepted
  by T+24+p. The window is eight cycles, and B0 to B7 are accepted one a cycle
  in T+17 to T+24.
* A pair q is free from cycle T+8q+4 and is needed by T+28+8q, so A0 to A7
  follow in T+25 to T+32 without delaying anything.
* The MMA of product n+1 stands behind all 16 loads in the operation stream,
  and it must reach the sequencer by T+24 to issue its first read-out in T+25.

At T+24 the eight A loads are still waiting for their beats. With eight entries
all eight have entered the load unit by about T+25 and the MMA reaches the head
of the queue about when the sequencer needs it. With four entries, A4 to A7 sit
in the queue in front of the MMA until the beats of A0 to A3 free their entries
in T+25 to T+28, so product n+1 starts about five cycles late. A product then
takes about 37 cycles instead of 32, or 32/37 = 86% of the peak.

Loading A before B costs more for a different reason. B0 then waits behind A6
and A7, which can only be written after T+28, and a product takes about 39
cycles (82%). The interface document therefore asks the compiler for B before
A.

Stores
------

A store issued in s is read in the tiles in s+3, appears on the rdo_data pins
in s+4 and is captured by the top's store capture register in s+5, beside the
staging register. From there it enters the store queue, which drives st_data
and st_valid from registers. Beats leave in STORE order.

Completion
----------

An operation finishes at the point that the interface document gives for its
kind, and its tag then enters the 16-entry completion queue. The queue takes up
to four tags a cycle and returns one a cycle, in the order in which they
entered. It never
overflows, because op_ready is low while 16 operations are accepted and not yet
returned.

Stall
=====

The stall protects the store queue alone. The store queue holds five beats and
its output register a sixth. The sequencer counts the store beats that it has
issued and the store link has not yet taken, and asserts the stall while that
count exceeds six, because only then could a beat find the queue full when it
arrives. While the pipeline is frozen nothing issues and the count falls as
beats leave, so the freeze always lifts. The stall takes effect 3 cycles after
the sequencer decides it, through the same registers in every place.

=====  =====================================================================
Cycle  Stall register
=====  =====================================================================
c      sequencer stall register
c+1    spine copy (drives the ctl_stall pins)
c+2    tile stall input register
c+3    leaf copies, which drive the clock-gate enables. c+3 is the freeze
       cycle F.
=====  =====================================================================

At the end of F no lockstep register captures, in the tiles or in the top.

* In each tile, the control input and leaf registers, the B input register,
  the read-out register, the operand registers, D1 to D5 and WB hold. The C
  write port does not write in F and writes in the next unfrozen cycle
  instead.
* In the top, the staging register, the spine broadcast and control
  registers, the sequencer's issue registers and delay line, and the store
  capture register hold. They use stall copies delayed to the same cycle F.

The load write path, the stall pipeline, the reset pipeline, the operation
queue's input, the completion queue and the fabric stage are never frozen.
Valid bits and write-back tags are clocked every cycle and hold by logic,
never behind a stage clock gate. A freeze changes only when things happen,
never what they compute.

Reset
=====

``clk`` is the only clock and ``rst_n`` its only reset, active low and
synchronous to ``clk``. The top registers rst_n in its input register and
passes it through a spine register to each tile's reset register, so every
tile follows the pin 3 cycles later. A reset in mid-traffic discards every
queued and in-flight operation, whose tags never return, and every store beat
not yet taken.

The reset does not clear the register file. Every clock gate is open while a
tile is in reset, so each register is written in every such cycle, the even
ones with DPU0's result and the odd ones with DPU1's, and the DPUs go on
computing from whatever their open stage registers capture. The contents are
undefined afterwards. Each lane computes them from its own registers and
pipeline and the common B block, though, so lanes in the same state before a
reset are in the same state after it. The interface document states when two
lanes count as alike, and the ``reset_mid`` run checks it after a reset of 12
cycles.

op_ready, ld_ready, st_valid and cpl_valid are low from the cycle after rst_n
is first low. After rst_n rises they stay low until the top has counted the 3
cycles of the reset pipeline and every tile is out of reset, so that no port
accepts a transfer while logic behind it is in reset. op_ready rises first,
and ld_ready, st_valid and cpl_valid follow once there is a LOAD, a beat or a
tag. The interface document gives the exact cycles.

Load beats carry no tag, so the unit cannot tell a beat of a discarded LOAD
from a new one. ld_ready stays low until a LOAD accepted after the reset waits
for its beat, and the core and its load-store unit must withdraw the old beats
by then, as the interface document requires. The reference model's reset
discards the register contents and the configuration in the same way.

Every clock gate is open while its local reset is asserted, and valid bits,
write-back tags and stall copies are outside the stage clock gates, so the
reset reaches every control flop from any start state. The fabric stage ignores
rst_n, because L2 fill traffic crosses the unit while it is in reset.

Units
=====

========  ======================  =============================================
Level     Unit                    Function
========  ======================  =============================================
mxu       operation queue         eight packets (opcode, tag and the operand
                                  bits in use), never stalled
mxu       configuration decoder   applies a CONFIG once every earlier product
                                  has drained, and keeps the lane enable when
                                  the mask enables no lane present
mxu       sequencer and           issues steps, stores and load acceptance,
          scoreboard              tracks every pending access to each register,
                                  and decides the stall
mxu       load unit               eight load operations in order, paired with
                                  the beats of the load link
mxu       gather and staging      4:1 select of 32-bit lane read-outs into the
                                  128-bit staging register
mxu       store path              store capture register, five-beat store
                                  queue and the st_data output register
mxu       broadcast and control   one register stage per spine column, no flop
          stages                  driving more than 32 sinks
mxu       load distribution       load input register, one spine stage, then
                                  each tile
mxu       completion queue        16 tags, up to four in and one out a cycle
mxu       reset pipeline          input register, spine stage, depth counter
mxu       fabric stage            288 flops between fab_in and fab_out, no
                                  reset, never stalled or gated
mxu_tile  register-file slice     32 x 32 flops, read ports A pair (64 bits), C
                                  pair (64 bits) and read-out (32 bits), write
                                  ports C pair (2 x 32 bits) and load (32
                                  bits), a clock gate a register
mxu_tile  DPU0, DPU1              four-term BF16 dot product with FP32 addend,
                                  radix-4 Booth multipliers, RD to WB
mxu_tile  control                 edge registers, duplicated select and stall
                                  copies, write-back tags
========  ======================  =============================================

Register pairs are aligned (an even register and the next), so each pair read
port is one 16:1 select of 64 bits. A C write and a load write to the same
register in one cycle is illegal, and the register file asserts against it in
simulation.

Every input of the tile, rst_n included, is captured in a register at the tile
edge, and every output comes straight from a register. No flop on the
broadcast, stall or operand-select paths drives more than 32 sinks in either
level. Where a signal needs more, the RTL writes out duplicate registers under
their own names, and synthesis keeps them so that equivalence checking maps
each one.

Clocking and test
=================

=====  ===========  =========================================================
Mode   Period       Settings
=====  ===========  =========================================================
func   1.0 ns       scan_en = 0, every clock gate follows its enable
shift  10 ns        scan_en = 1, every scan flop takes its scan input, every
                    clock gate is open
=====  ===========  =========================================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes.

Clock gates are instantiated in the RTL only through the wrapper
``mxu_clock_gate`` (ports clk, enable, test_enable, gated_clk) around
ICGx1_ASAP7_75t_R, with scan_en on test_enable. Gates serve three purposes:
each lockstep stage group (valid and not frozen), each register-file register
(its write enable), and the DPUs of a disabled lane.

Every flop of the design is a scan flop, and the spare flops are on no
chain. Each tile has two chains and the top has four, all
on top-level ports. scan_in and scan_out are 4 + 2 x LANES bits wide. Bits 3:0
are the top's chains and bit 4+2i+k is chain k of tile i. The flow replaces the
flops with scan flops after the floorplan and stitches the chains after
global placement, one clock gate's flops after another and each gate's flops
by location, so the RTL ties the scan outputs to 0. Chains are
balanced within 10%. A tile's roughly 3,300 flops give two chains of about
1,650, and the top's roughly 6,200 give four of about 1,550, 6% apart. A full
shift takes about 1,650 cycles, or 16.5 us at 10 ns.

The clock enters at the middle of the west edge. A trunk runs north and south
in the control region to both spines, and along each spine to a tap at every
column. Each tap feeds the clk pins of the two tiles beside it and the spine
registers of that column. The top's tree reaches each tile's clk pin earlier by
that tile's own insertion delay, so the tile's registers and the top's
registers see the same edge.

Floorplan
=========

The floorplan scripts size every region from the synthesized netlist by the
rules below, so the sizes given here are the first estimate. The first
synthesis replaces them.

Tile
----

The tile's core is sized for 60% utilization at an aspect of 2:1, counting the
scan flops and the tap cells. From the estimate the tile is about 105.8 x 54.5
um.

* A tile holds about 26,000 cells, of which about 3,300 are flops (1,024 in
  the register file, about 185 edge registers, about 80 leaf copies, 32 in the
  read-out register and about 2,000 in the two DPU pipelines).
* A scan flop (SDFHx1_ASAP7_75t_R) takes 0.3645 um2, so the flops take about
  1,200 um2.
* The other 22,700 cells are assumed to average 0.09 um2. That is between a
  NAND2xp5 (0.058 um2) and a full adder (0.204 um2), for logic made mostly of
  AOI and OAI gates, XORs, full adders and buffers. They take about 2,040 um2.
* The cells then take about 3,250 um2, or 0.125 um2 a cell on average. At 60%
  utilization the core needs about 5,450 um2, taps included.
* At 2:1, a core of width W and height W/2 gives W = 104.1 um and a height of
  52.4 um (194 rows). The width snaps to 0.432 um, a whole number of sites and
  of M3, M4 and M5 tracks, and the height to two rows, so that a mirrored tile
  keeps its rail order.
* A margin of 0.864 um on the east and west and four rows (1.08 um) on the
  north and south gives the outline of 105.8 x 54.5 um.

The tile routes on M1 to M5. Its 222 pins (188 inputs, 34 outputs) stand on M3
along its south edge, in groups from west to east: the B block for DPU0, the
read-out, scan, clock, reset, step controls, load write and the B block for
DPU1. Each half of the B block thus sits over its own DPU. With a gap of four
slots between groups the pins are 0.396 um (11 M3 tracks) apart.

Die
---

The tiles stand in four rows of four east of a control region along the west
edge, and row r holds lanes 4r to 4r+3 from west to east. Spine A runs between
rows 0 and 1 and spine B between rows 2 and 3. Every tile faces its spine with
its pin edge, so rows 0 and 2 are mirrored about the x axis and rows 1 and 3
are placed as drawn. Tile origins are chosen so that every tile pin lies on a
routing track.

===========================  ========  =======================================
Region                       Size      Rule
===========================  ========  =======================================
column gaps (3)              1.728 um  1.5 um rounded up to eight sites, no
                                       cell rows, well within the 12 um limit
spine A, spine B             13.2 um   the larger of 40 rows (10.8 um) for
                                       the pin escape and the registers of the
                                       spine at 35% density
channel between rows 1, 2    6.8 um    the fabric stage at 50% density under
                                       the bus corridor, at least 16 rows and
                                       at most 12 um
control region (west)        49.2 um   its cells at 50% density (19 um), then
                                       widened until the die is 1.9 times as
                                       wide as tall
===========================  ========  =======================================

Cell areas in these rules grow the synthesized area by 40% for the scan flops,
the clock tree and repair buffers. The height is
4 x 54.5 + 2 x 13.2 + 6.8 = 251 um and the tile array is
4 x 105.8 + 3 x 1.728 = 428.5 um wide, so the die is about 478 x 251 um
(1.90:1, 0.120 mm2).

Each spine holds, for each column, the broadcast register (128 bits), the
control register (about 20 bits) and the load register (70 bits) that feed the
two tiles beside it, fenced to the middle 80% of the column. These are about
870 flops a spine. Near the west end a spine also carries about 670 long wires
(128 broadcast, about 20 control, 262 load and 256 read-out). The spine's own
M4 and M6 take about 240 of them at half use, and the rest run on M6 over the
neighbouring tile rows, which use only M1 to M5.

The control region holds the operation queue, sequencer and scoreboard, load
unit and load input register, store path, completion queue, reset pipeline and
the gather and staging register. Of the top's 14,000 estimated cells about
6,200 are flops. The control region keeps about 1,700 um2 of synthesized
cells, about 25% of its area. Its width also carries the gather's 512 read-out
wires, which need about 16 um of vertical tracks on M3, M5 and M7 at half use.

As built
--------

The same rules applied to the synthesized netlists of the current RTL give
the outline below. The floorplan scripts print it on every run
(``build/mxu/floorplan/summary.txt``).

==========================  ======================================
Item                        Size
==========================  ======================================
tile outline                94.176 x 49.14 um (core 92.448 x 46.98)
tile utilization            60% at the floorplan with the spares, 63% routed
die                         425.088 x 223.56 um (1.90:1)
control region              43.2 um wide
spines A and B              10.8 um each
channel between rows 1, 2   5.4 um
column gaps                 1.728 um
fabric bus corridor         x from 355.536 to 400.032 um
west register strip         10.8 um wide, full height
bumps                       77 (VDD and VSS)
==========================  ======================================

The registers at the west ports and those of the operation queue, load unit,
completion queue and configuration unit are fenced to a strip along the west
edge, sized for them at a third of its area. The paths to op_ready, ld_ready
and the queue counts are the top's tightest, so they are kept short. The
configuration registers are fenced because each spine column's clock tap
clocks every register that stands in that column: two of them, placed in
spine B, once made their taps' trees 160 ps slower than the rest. The store queue is not
fenced. In a fence that also held its 3,600 registers, the nets between those
registers and their own logic crossed the fence's east edge and left shorts
there after detailed routing (``runs/top-floorplan.rst``).

Pins
----

=============  =====  ============================================  =========
Edge           Pins   Placement                                     Layer
=============  =====  ============================================  =========
west           1,178  from the south corner, lanes 0 to 7 (ld_data  M4
                      and st_data bit by bit, then the lane's two
                      tile scan ports). In 40 um around the
                      middle, the shared ports, with clk at the
                      middle. Then lanes 8 to 15 up to the north
                      corner.
south          288    fab_in, across the bus corridor               M7
north          288    fab_out, across the bus corridor, bit i over  M7
                      fab_in bit i
=============  =====  ============================================  =========

On the west edge each half keeps about 104 um, or 2,160 M4 tracks, for the 544
pins of its eight lanes, so the pins stand three tracks (0.144 um) apart.
Lanes 0 to 7 sit in rows 0 and 1 next to spine A, so their load and store data
run straight east and west between the southern pins and spine A, and likewise
for lanes 8 to 15, the northern pins and spine B.

Fabric bus
----------

The cluster's 288-bit L2 fill bus crosses the unit from south to north over
the east column on M7, in a corridor of 44.5 um centred on the column (two M7
tracks a bit plus 20%). It has one register stage of its own on clk, fenced in
the channel between rows 1 and 2 under the corridor, so each half of the path
is about 122 um of M7 (54.5 + 13.2 + 54.5 um), with a repeater site in the
spine it crosses. With 550 ps of input or output delay at the pins, each half
keeps 420 ps of the cycle after uncertainty. The stage has no reset, no clock
gate and no stall. Broadcast and control wires stay on M4 and M6 and never use
M7 in the corridor.

Each port has one buffer in the spine next to its edge, in line with its pin
and placed in that spine's register fence. Over the tile rows every M7 track
of the corridor that is not a bit's own is blocked. The spines, the middle
channel and the last 5 um before the north and south edges stay open, so that
a bit that leaves its buffer or register on a neighbour's track can step back
to its own track before its pin.

Layers and power
----------------

========  ============  ======================================================
Level     Signals       Supply
========  ============  ======================================================
mxu_tile  M1 to M5      M1 and M2 rails, M3 straps every 10.8 um, M5 straps
                        every 5.4 um brought out as supply pins
mxu       M1 to M7      M8 and M9 mesh under the bumps, M7 and M6 straps down
                        to the tiles' M5 straps, M5 straps over the control
                        region and the channels, and a pair of M6 straps of
                        its own in each spine and in the middle channel
========  ============  ======================================================

Power enters through the package bumps, one VDD and one VSS bump every 50 um
in each direction, with the VSS lattice offset by 25 um in x and y from the
VDD lattice and the array centred on the die. Each bump is fed over the M9
straps under its 16 um pad. The M8 and M9 straps are 1.6 um wide, in VDD and
VSS pairs every 5.56 um (nine pairs a bump pitch), so that a strap of the
right net runs under the centre of every pad. Inside the bump
array no point is farther than 25 x sqrt(2) = 35 um from a bump of each kind.
The 3% static drop of each rail is split into 1% inside a tile and 2% in the
top, because the drops of the two levels add.

Spare cells
===========

Both levels carry spare cells, so that a change of function after tape-out
can be made in the metal layers alone. The spares stand in clusters, and
every cluster holds one cell of every spare type of its level. The mix serves
control logic in general and no change that is known in advance.

=======  ====================  ====  ===  ===========================================
Type     Cell                  Tile  Top  Use
=======  ====================  ====  ===  ===========================================
inv      INVx2_ASAP7_75t_R     6     3    inversion, or an inverter pair that splits
                                          or delays a net
buf      BUFx2_ASAP7_75t_R     3     2    a repeater on a rerouted net
buf4     BUFx4f_ASAP7_75t_R    2     1    a long or heavily loaded net
nand2    NAND2x1_ASAP7_75t_R   8     3    AND and OR terms with either polarity
nor2     NOR2x1_ASAP7_75t_R    8     3    AND and OR terms with either polarity
aoi21    AOI21x1_ASAP7_75t_R   2     1    an enable or clear term in one stage
oai21    OAI21x1_ASAP7_75t_R   2     1    an enable or clear term in one stage
ao22     AO22x1_ASAP7_75t_R    2     1    a 2:1 multiplexer or two AND terms
oa22     OA22x2_ASAP7_75t_R    2     1    two OR terms
xor2     XOR2x1_ASAP7_75t_R    2     1    a compare, toggle or parity bit
xnor2    XNOR2x1_ASAP7_75t_R   2     1    a compare, toggle or parity bit
sdf      SDFHx1_ASAP7_75t_R    5     2    a new state bit
icg      ICGx1_ASAP7_75t_R     2     1    a new gated clock branch
tiehi    TIEHIx1_ASAP7_75t_R   1     1    a constant 1 for a spare input
tielo    TIELOx1_ASAP7_75t_R   1     1    holds every spare input of the cluster low
=======  ====================  ====  ===  ===========================================

Every spare is of regular threshold, as most of the design's own cells are,
and leaks little while it waits. A threshold cannot be changed later without
new base layers. The sizes are x1 and larger, because the flow keeps the
kit's xp and x1p sizes out of the design for pin access. A tile cluster takes
6.36 um2 and a top cluster 2.90 um2.

The clusters are placed after global placement by a fixed rule. The
registers of each clock region are boxed, and the box is cut into equal
cells no wider or taller than the level's pitch, 24 um in the tile and 35 um
in the top (the tile is one region). A cluster is placed at the centroid of
the registers in each cell that holds any. A register that lies more than
20 um from every cluster's centre then gets a cluster of its own, at the
centroid of the uncovered registers within 20 um of it. The cells of a
cluster are put in a block about 3 um wide around its centre, and detailed
placement makes them legal. Every register must lie within 25 um of every
cell of some cluster, and the spares must take between 1.5% and 3% of the
level's cell area. ``make check-spares`` measures both on the routed levels.
The tile's floorplan counts the spares' area into its 60% utilization.

All inputs of a cluster's spares are tied to the net spare_cNN_lo of its
TIELO cell, the clock pins of the spare flip-flops and clock gates included,
and their outputs are left open. No spare loads the clock tree, so the tree
is built for the design's own registers alone and the idle spares take no
clock power.

An ECO clocks a spare flip-flop from a spare clock gate of its cluster. The
gate's clock pin moves to the nearest leaf net of its clock region's tree,
its enable to the cluster's TIEHI cell or to an enable term, and its gated
clock to the flip-flops' clock pins. Every clock region of the top holds
spare clock gates, so such a branch never leaves its region. The ECO times
the new branch as it times the new logic. With the spares on the running
clock instead, a tile's spare flip-flops would take 0.05 mW of clock-pin
power, 2% of the tile's power, which its power aim of 2.73 mW cannot carry.

The spare flip-flops are scan flops with D, SE and SI tied low, and they are
on no scan chain. The chains are stitched before the spares are added, so
their lengths and the scan test do not change. An ECO that uses a spare flop
can link it into a chain with the same metal change (SI from a chain's flop,
SE on scan_en) where the test needs it.

Spares are named spare_cNN_TYPE_K, with NN the cluster and K the copy, and
each cluster's tie cell is spare_cNN_tielo. Unused spares drive no net.
Equivalence leaves out the spares that drive nothing and lists them, and a
spare that an ECO has put to use is paired like any other cell.

Once inserted, every spare and every tie net is set dont_touch, so no
repair sizes, buffers or removes them. Every spare is locked in place before
the clock tree, so no later legalization moves it.

The spares are not part of the design's size. The records give the placed
cells, cell area and power of each level with and without them.

Tile port budgets
=================

Every tile input comes from a spine register next to the tile and goes into a
register at the tile edge, and the tile's only functional output, rdo_data,
goes from the read-out register to the gather in the west of the top. The
budgets share the 970 ps left of each cycle after setup uncertainty between
the top and the tile. They count from the clock at the launching register and
are referenced in the tile's constraints to the mean clock arrival at the
tile's registers, which the top's tree aligns with its own.

Inputs need about 200 ps in the top: 90 ps clock to output of the spine
register, about 70 ps of buffer and wire over at most 60 um to the pin and
40 ps of residual clock skew. In the tile they need about 95 ps from the pin
to the edge register, including its setup. The read-out needs about 130 ps in
the tile (clock to output and a short wire to the pin). The top needs about
490 ps from the pin to the staging register across the die, because the whole
hop is about 620 ps. The spare time goes mainly to the top's side of each hop,
which has the longer wires and the harder placement.

==========================================  =====  ========  ========  =============
Tile ports                                  Mode   Input     Output    Tile keeps
==========================================  =====  ========  ========  =============
ctl_*, bcst_data, ldw_*, rst_n              func   0.60 ns             0.37 ns
rdo_data                                    func             0.70 ns   0.27 ns
scan_in, scan_out                           func   0.60 ns   0.70 ns   as above
scan_in, scan_out and all others            shift  5.0 ns    5.0 ns    4.97 ns
==========================================  =====  ========  ========  =============

Minimum input and output delays are 0 in both modes, so the tile keeps its own
hold margin at every port. Every tile port is driven by BUFx2_ASAP7_75t_R and
loaded with 5 fF, as the top's ports are. In shift mode the top's scan ports
have 4 ns each way and the die crossing takes less than 1 ns, so half of the
10 ns period on each side of the tile's pins covers them.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Target
   * - C read to C write-back
     - 8 cycles at most (7 used)
   * - staging register to multiplier inputs
     - 3 cycles, equal in every lane
   * - flop fanout on broadcast, stall and select paths
     - 32 sinks at most, at both levels, duplicates proved by equivalence
   * - stage slack spread (RD, each D stage, WB)
     - within 60 ps after routing at SS
   * - SLVT
     - 35% of cells at most, in each tile and in the top
   * - tile utilization
     - 60% at the start
   * - plain channels
     - 12 um at most
   * - static IR drop
     - 1% in a tile, 2% in the top
   * - cells
     - tile 26,000 and top 14,000 estimated, locked at twice that because
       synthesis settings alone move the count by half
   * - throughput
     - at least 90% of 8 multiply-accumulates a lane a cycle over the sustained
       workload

The sustained workload is a K-chained GEMM of at least 32 tile products into
one C group; the testbench's has 64. Each product's B rows and then its A rows
are loaded while the previous product runs, and C is stored at the end. The
testbench prints ``FIGURE lanes``, ``FIGURE workload_macs`` and ``FIGURE
workload_cycles`` (from the first operation accepted to the last completion),
and the efficiency is workload_macs / (8 x lanes x workload_cycles).

The sign-off command judges each level. The project's own scripts cover scan
shift through every chain, a four-state reset simulation, flat timing across
the hierarchy, the stage slack spread, flop fanout, the SLVT share,
utilization, channels and the floorplan settings.

Trial synthesis and lane count
==============================

LANES follows the first synthesis of the tile and the top. The unit should come
nearest 430,000 placed cells. With the top at 14,000 cells, 16 tiles of T cells
are nearer than 12 when 16T + 14,000 - 430,000 < 430,000 - 14,000 - 12T, that
is when T is below about 29,700 cells. Above that LANES is 12, the array
becomes four rows of three, and the tiles grow longer to keep the die at 2:1.

=====================  ==========  ===========  ===========  ==========
Level                  Estimate    First        Current      Placed
                                   synthesis    synthesis
=====================  ==========  ===========  ===========  ==========
mxu_tile               26,000      13,401       15,110       16,767
mxu (without tiles)    14,000      18,114       18,461       37,382
unit (16 tiles)        430,000     232,530      260,221      305,654
=====================  ==========  ===========  ===========  ==========

The first synthesis ran at 1.0 GHz. The current tile synthesizes toward
850 ps and has a second copy of every select for each 16-bit quarter, and the
placed count adds clock buffers, hold cells and port buffers. Taps and fill
cells are not counted. With 12 lanes the unit would come to about 179,000 cells at
the first synthesis, further from 430,000 than 16 lanes, so LANES is 16. The
unit stays well short of the estimate, because the tile came out at about
half of its estimated size with every unit at full size. No logic is added
to close the gap.
