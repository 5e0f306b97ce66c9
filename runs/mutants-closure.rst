Mutant survivors of the top
===========================

The sign-off command's mutant check of the top
(``signoff run signoff/mxu.toml --only mutants``) passed both bars on the
current RTL and benches, with three survivors::

   PASS  mutants      2 of 2 items passed, 705 s
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   survivor 1 (all): rtl/mxu_tile_ctrl.sv:182: the value after 'end else if (!stall_valid_q) begin' stuck at 1, in the logic of gen_spine[0].gen_tile[0].u_tile.u_ctrl.read_out_leaf_valid_q
   survivor 99 (control): rtl/mxu_tile_ctrl.sv:232: '~reset_n_q' stuck at 0 in '(rd_valid_q & run) | ~reset_n_q', in the logic of gen_spine[5].gen_tile[0].u_tile.u_ctrl.d1_enable
   survivor 101 (control): rtl/mxu_scoreboard.sv:367: 'exact_pair_touch_q[address[4:1]] | exact_read_out_touch_q[address] | first_read_out_hit' stuck at 1, in the logic of u_sequencer.u_scoreboard.gen_load[1].exact_hit

Survivor 101 holds back the second-oldest LOAD in every cycle of a stall
window, so after each beat taken while the store queue is full, ld_ready
drops for one cycle. Every beat still lands in order and no result changes.
The interface document said only when ld_ready may be high, and the bench
checked no cycle of it. The interface now fixes the cycle for a LOAD whose
older operations are all LOADs or have returned their tags: ld_ready is high
from the third cycle after the LOAD's acceptance while it is the oldest
waiting LOAD. The bench checks that rule in every cycle in which it applies,
in every run, and the ``stall`` run gained the ``load_ready`` case. In each of
its four rounds, six LOADs wait with their beats held back while ten younger
STOREs of other registers fill the store queue behind a low st_ready, and the
beats then come back to back in the frozen unit. The specification's list of
the conditions for ld_ready also said that any decided stall holds a load,
which the RTL does only for a register with an issued access still to happen.
The list now says so.

Survivor 99 leaves the D1 registers of lane 9 closed during a reset. Because
every register-file register is rewritten from the DPUs in each cycle of a
reset, that lane ends the reset with other values than its neighbours. The
interface document called the register file undefined after a reset, which
this mutant does not violate. The design keeps its lanes in lockstep through a
reset, so the interface now states that lanes that were alike before a reset
are alike after it, and says when two lanes count as alike. The ``reset_mid``
run gained two rounds in which every lane takes the same word in all 32
registers and runs a product, a reset then falls in the middle of the next
product, and every register is stored and its 16 words compared. The first
reset lasts 12 cycles. A reset of 6 cycles does not show the mutant, because
its last write into the register file still comes from the pipeline contents
from before the reset. The second round uses a reset of one cycle.

Survivor 1 makes the read-out register of lane 0 capture in every cycle that
is not frozen, instead of only after a read-out. The top samples a lane's
read-out only in the cycle after the read, in the gather's staging register
and in the store capture register, and both follow the sequencer's stage of
that read, also across a freeze. No top port can show this mutant. It remains
a survivor of the top, and the tile bench's ``regfile`` run, which watches
rdo_data between read-outs, catches it.

Each new test was checked against the mutant alone, applied by hand to a copy
of the RTL in a build folder and only in the named instance, with all ten runs
of the top bench in the simulator. The unchanged RTL passed all ten.

=============================  ===========================  ================================================
Survivor                       Answer                       Run with the mutant alone
=============================  ===========================  ================================================
101, ``exact_hit`` of the      ld_ready cycle check in      ``stall`` fails with 21 errors, the first
second-oldest load             every run, ``load_ready``    ``ld_ready 0, expected 1: load 33 was accepted
                               case in ``stall``            in cycle 2556, the previous beat was taken in
                                                            cycle 2570``
99, ``d1_enable`` of lane 9    ``reset_alike`` rounds in    ``reset_mid`` fails with 32 errors, the first
                               ``reset_mid``                ``store beat 0 lane 9: got 42d75100, lane 0
                                                            holds c0db15d4``
1, ``read_out_leaf_valid_q``   none at the top, tile bench  all ten runs pass
of lane 0                      ``regfile`` run
=============================  ===========================  ================================================

Afterwards both levels were run again with
``signoff run signoff/mxu.toml --only bench,coverage,mutants`` and
``signoff run signoff/mxu_tile.toml --only bench,coverage,mutants``. The top's
coverage before the change comes from the same command on the previous
bench, with ``--only coverage``.

========  =================  =========================  =========================
Level     Check              Before                     After
========  =================  =========================  =========================
mxu       mutants, all       29 of 30 (1 set aside)     29 of 30 (1 set aside)
mxu       mutants, control   18 of 20                   20 of 20
mxu       lines              100 % (741 of 741)         100 % (741 of 741)
mxu       branches           99.6 % (261 of 262)        99.6 % (261 of 262)
========  =================  =========================  =========================

The branch left open in both top runs is the ``else`` at
``rtl/mxu_sequencer.sv:313``. The tile's bench did not change, and its run
caught 30 of 30 and 20 of 20 mutants and covered 100 % of lines and branches.
The gate-level runs of the new cases were not run for this record.

The sign of the window's sum
----------------------------

A mutant outside the check's draw, at ``rtl/mxu_dpu.sv:496``, takes the sign
of the 49-bit sum S from bit 47 instead of bit 48::

   assign sum_sign = window_sum[47];

The two bits differ exactly when the magnitude of S reaches 2^(Emax+3), the
weight of bit 47 (positive S from 2^(Emax+3), negative S beyond it). The
specification's section Arithmetic bounds the sum below 2^(Emax+4), and five
terms each below 2^(Emax+1) reach 2^(Emax+3) when all five have one sign and
the top-bit weight Emax, with significands near 2. No case did so: of the
243,444 window sums that the model formed while the generator wrote every
case of both levels, none had bit 47 apart from bit 48, and the mutant passed
all eleven runs of the top bench and all four of the tile bench.

The case generator now writes such sums at both levels. Its values have
significands from 1.75 up to 2, and each addend the exponent that puts its
top bit level with the products'.

- ``arith`` (top) ends with one more product of 16 lanes by 16 columns:
  lane l's A row has the exponent l/2 - 4 and the sign of bit 0 of l, column
  j's B values the exponent j mod 8 - 3 and the sign of bit 3 of j, and the
  addend the sum of the two exponents plus one and the product's sign. All
  256 dot products fill the headroom, 128 of them negative.
- ``dpu`` (tile) ends with one more block of 32 vectors: eight pairs of such
  sums at random exponents from -20 to 20, and eight pairs chained on their
  results with products three binades up, level with the result. 25 of the
  32 fill the headroom, 12 of them negative.

The same count over the new cases finds 281 such sums, all in these two
additions. The earlier lines of both case files are unchanged, and the
generated cases equal the committed ones (``make test-cases``).

With the mutant alone, applied by hand to a copy of the RTL in a build folder,
``arith`` fails at the first store beat of the new product (``cycle 1649:
store beat 448 of case arith differs from the model``) and the tile's ``dpu``
run at its first vector that fills the headroom (``cycle 7771: rdo_data
c3ec65ec, expected 4409cd0a``). On the unchanged RTL all eleven top runs and
all four tile runs pass with the new cases. The gate-level runs of the new
cases were not run for this record.

Both levels were then run with ``signoff run signoff/mxu.toml --only
lock,design,bench,coverage,mutants`` and the same for
``signoff/mxu_tile.toml`` on commit ``beb27cb``: every run passed, the top
caught 29 of 30 (1 set aside) and 20 of 20 mutants with 100 % of lines (742
of 742) and 99.6 % of branches (263 of 264, the same ``else`` open), and the
tile caught 30 of 30 and 20 of 20 with 100 % of lines and branches. The
check's draw does not hold this mutant, so these figures do not show it.
