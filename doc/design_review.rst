=========================
Qena-MXU design review
=========================

Before design work began, the plan of the unit was read against the
requirements alone, in independent readings kept apart from its writing. Each
reading worked concrete cases through the plan step by step: area and pin
counts against the floorplan, timing budgets across the level boundary and the
corners, the clock and power plans, and the design's own hazards. The
readings recomputed the plan's budgets and recorded only faults that a failing
case could show. The plan was then fixed, and the specification carries every
fix. Findings S1 to S3 come from a second reading
of the plan, in which cases were worked on paper and nothing was run. Each was
then run against the design as built with a directed test, and the design
needed no change for any of them. Finding C1 is a change of function made
after release 1.3. The table lists each finding with the test
or run that covers it. Bench runs are named as the testbench names them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Product n reads A pair 3 up to T+31 while product n+1 needs B+0 at
       T+28. With the next product's loads in A-then-B order, A6 cannot land
       before T+31 and B+0 waits behind it on the load link. A stall that
       froze the pipeline for the missing B+0 also froze product n's last read
       of A6, so A6 never landed and the unit hung. With one k-quad, a load of
       r0 between two products hangs the same way.
     - high
     - Steps never wait for loads by freezing. A step is issued only when
       every register it reads has landed or has a beat accepted in time,
       otherwise an idle slot goes out. The stall serves store-queue room
       alone.
     - review_r1 (A-then-B loads during a product, and the one-k-quad case,
       both checked against the model)
   * - R2
     - The scoreboard ignored C write-backs and store reads. The final stores
       of the workload read C+0 to C+4 at T+28 to T+32, before the last
       k-quad writes them at the end of T+30 to T+32. A load into a C register
       could land before that register's write-back and be overwritten, and a
       load accepted just after a store's issue could land before the store's
       read.
     - high
     - The scoreboard tracks every issued access until it happens, including
       each C write-back from its step's issue to its write and each store
       read, and holds a conflicting younger access at issue.
     - review_r2 (store of C right after a product, load into a C group right
       after a product, store then load of one register)
   * - R3
     - Each B register is free for only eight cycles between its last read by
       one product and its first read by the next. Loading A first puts B+0
       behind A6 and A7, about 32/39 (82%). Loads that held queue entries
       until they landed made the next product reach the head late, about
       84%.
     - high
     - The interface asks for B before A. A load leaves the queue when the
       load unit takes it.
     - workload (B then A, at least 0.90), workload_ab (A then B, figure
       recorded)
   * - R4
     - At the end of the workload the last product finishes while store beats
       leave one a cycle, and in steady running a load lands as a product
       finishes. Two tags in one cycle on a port without ready lose one, and a
       core waiting for every tag stops.
     - medium
     - A 16-entry completion queue takes up to four tags a cycle and returns
       one a cycle, and op_ready is low while 16 operations are outstanding.
     - review_r4 (a load, a store and a product finish in one cycle), and the
       bench's check that every tag returns exactly once in every run
   * - R5
     - From the all-ones start of gate-level simulation the RD valid is 0
       after reset, so the RD clock gate stays closed and its stale valid and
       tag stay at 1. Later stages carry that step on and write power-up data
       into r30 and r31 every cycle.
     - medium
     - Valid bits, tags and stall copies are clocked every cycle outside the
       stage gates, and every clock gate is open while rst_n is low.
     - gate-level runs of the sign-off command from all ones and from random
       starts, the four-state reset simulation, reset_mid
   * - R6
     - A D stage with the Booth multiplier or normalize-and-round has about
       zero slack at SS, while RD (select and read) has about 550 ps and WB
       (write select) about 700 ps, a spread of 500 ps or more against the
       60 ps limit.
     - high
     - RD also unpacks the operands, adds the product exponents and recodes
       the multipliers, WB also rounds and packs, and the D stages carry equal
       logic. One spare cycle (D6) remains within the 8-cycle limit.
     - stage slack report (scripts/checks/stage_slack.tcl, make
       stage-slack-tile) after placement and after routing at SS
   * - R7
     - Sign-off takes the locked cell count as the planned size and allows 1.5
       times it, so the locked 52,000 and 28,000 pass synthesized counts up to
       78,000 and 42,000, and a 45,000-cell tile would not fit the first die.
     - medium
     - None to the lock, because synthesis settings alone move the count by
       half. LANES follows the count nearest 430,000 placed cells, tile and
       die are sized from the synthesized count, and the outline becomes a
       locked goal at RTL freeze.
     - first synthesis record in runs/, with the counts and the LANES choice
       in the specification
   * - R8
     - With a load unit of four load operations, the next product's MMA waits
       in the queue behind A4 to A7 until the beats of A0 to A3 are taken. The
       product starts about five cycles late, takes about 37 cycles and
       reaches about 86% on the sustained workload.
     - high
     - The load unit keeps eight load operations, so all eight A loads leave
       the queue and the MMA reaches the sequencer in time.
     - workload

   * - S1
     - A store of C+14 right behind a full product. The third k-quad's
       write-back of C pair 7 lands two cycles before the fourth k-quad reads
       the pair again, and in between the plan counted no write-back to it as
       pending, because it counted one only from its C read. The store could
       issue there and return the sum without k = 12 to 15. A store of C+0
       first hides the case, since it waits until every pair's last write is
       in flight.
     - high
     - The specification counts every access of a product from the time its
       MMA leaves the queue, and a step's C write-back from the step's issue.
       The scoreboard already did so. Here the fourth k-quad's step of pair 7
       has issued, so its write-back holds the store; the C pairs of steps not
       yet issued hold it where a product waits in idle slots. No RTL change.
     - review_r2 (a store of C+14 and of each other C register right behind
       a full product, a load and store of C+14 there, and stores behind a
       product that waits in idle slots for the one before it)
   * - S2
     - A reset while the load-store unit holds ld_valid with a beat that the
       unit has not taken. The plan did not say what becomes of the beat. A
       load-store unit that keeps it valid after the reset has it written
       into the first new LOAD's register, and every later load lands one
       beat late.
     - medium
     - The interface document now requires the core and the load-store unit
       to withdraw the beats of discarded LOADs by the cycle in which the
       first LOAD after the reset is accepted, and states that ld_ready stays
       low until then. The reference model's reset discards register
       contents and configuration. No RTL change.
     - reset_mid (a stale beat held through a reset until the first new LOAD
       is accepted, with an error if the unit takes it)
   * - S3
     - With a load unit of four and B before A, the next product's MMA waits
       in the queue until A+3's beat is taken and starts about four cycles
       late, so each product takes at least 36 cycles, 89% of the peak.
     - high
     - The same fault as R8, fixed there by the load unit of eight. The
       required order stays B before A.
     - workload (0.9429 with B before A)
   * - C1
     - A CONFIG whose mask is zero in every lane present, after a CONFIG with
       a partial mask. Up to release 1.3 it disabled every lane, so each later
       product ran its full length, wrote no register and completed as if it
       had worked. A core that builds the mask from a lane count of zero, or
       for the other lane count, gets no result and no error.
     - medium
     - From release 1.4 such a CONFIG keeps the lane enable that it finds and
       still replaces the k-quads and the C pairs, so no product runs with
       every lane disabled. The specification and the interface document
       state the rule. The configuration decoder's RTL changes, and release
       1.3's routed top takes the change in its metal layers alone, with its
       spare cells.
     - config_keep (a zero mask after a partial mask, then products that show
       which lanes run and the k-quads and C pairs of that CONFIG)

The readings also worked through the register mapping and gather, the equal
3-cycle B path, the 8-step chaining distance with idle steps for fewer C pairs,
the port counts, the register-to-register hops of the floorplan at 1.0 GHz
(the longest, read-out to staging, is about 620 ps), the pins on the west edge
and the tile edges, the spine wiring, the fabric bus on M7 over the east
column, the 1% and 2% drop shares at the 50 um bump pitch, the 32-sink register
trees and the locked port budgets, and found no fault in them.
