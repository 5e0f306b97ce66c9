First mutant runs
=================

The sign-off command's mutant check ran on both levels as soon as both benches
passed (``signoff run ... --only mutants``). Both levels passed their bars,
and each survivor was answered with a better test.

=========  =========  ==========  =========
Level      Time       Survivors   Verdict
=========  =========  ==========  =========
mxu_tile   129 s      2           PASS
mxu        892 s      6           PASS
=========  =========  ==========  =========

Survivors and the tests that followed::

   mxu_tile 20: rtl/mxu_dpu.sv:506: bit 0 of a constant inverted in 'd4_exponent_base < 10'sd0'
   mxu_tile 27: rtl/mxu_dpu.sv:590: u_dpu0.wb_exponent_low stuck at 0
   mxu 1:  rtl/mxu_tile_ctrl.sv:182: the value after 'else if (!stall_valid_q)' stuck at 1 (read_out_leaf_valid_q)
   mxu 18: bit 7 of a constant inverted in 'or' (u_scoreboard.future_pairs)
   mxu 28: rtl/mxu_dpu.sv:131: bit 4 of a constant inverted in 'c_exponent == 8'hFF'
   mxu 93: rtl/mxu_scoreboard.sv:145: step_b_hazard stuck at 0
   mxu 94: rtl/mxu_tile_ctrl.sv:36: reset_n_q stuck at 1
   mxu 97: rtl/mxu_tile_ctrl.sv:232: '~reset_n_q' stuck at 0 in d1_enable

============================  =====================================================
Survivor                      Answer
============================  =====================================================
``wb_exponent_low``           tile vectors with results at the smallest normal and
                              the largest finite value
``c_exponent == 8'hFF``       addends at every power of two, in the tile vectors
                              and in the ``arith`` case
``step_b_hazard``             ``review_r1`` groups whose A, B or C beats arrive 2 to
                              35 cycles after the product is accepted
``future_pairs``              ``review_r2`` loads into registers that a running
                              product has yet to read or write
``read_out_leaf_valid_q``     caught by the tile bench, which sees the read-out
                              register; from the top it cannot be seen
``d4_exponent_base < 0``      not killed: about 4,000 vectors near the smallest
                              normal never told it apart, and it may be equivalent
``reset_n_q``, ``d1_enable``  not killed: both only change what a reset does from a
                              start that is not all zeros, and the bench starts
                              from zeros
============================  =====================================================

Each answer was checked by rebuilding the RTL with that mutant alone and
running the new case. The three survivors that remain are listed here as
known weaknesses of the benches.
