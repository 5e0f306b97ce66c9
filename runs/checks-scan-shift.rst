Scan shift check on a broken chain
==================================

``make check-scan`` turns each level's newest layout into a structural model
with the kit's cell models, holds ``scan_en`` high, shifts a pseudo-random
pattern through every chain at 100 MHz for twice the longest chain, and finds
the delay and polarity at which each ``scan_out`` repeats its ``scan_in``.
Every stage inverts, so a chain of an even length must give the true pattern.
The top is shifted with each tile simulated from its own layout, so its 32
tile chains are checked from the top's ports beside its own four.

Failing runs
------------

Two bad inputs were made from the routed tile:

========================================================  ============================================
Bad input                                                 Result
========================================================  ============================================
the SI pin of ``u_dpu0.d3_term_inverted[168]`` tied low   ``chain 0 does not shift``, FAIL 1 of 2 chains
the stitch report with one flop of chain 0 left out       ``chain 0: 1560 stages ... (stitch report:
                                                          1559 flops)``, FAIL 1 of 2 chains
========================================================  ============================================

Current results
---------------

=========================  ==============================  =========================
Layout                     Chains                          Result
=========================  ==============================  =========================
tile, routed               1560, 1560                      PASS
top, placed, with tiles    1692, 1692, 1692, 1689, 32 of   PASS
                           1560 through the tiles
=========================  ==============================  =========================

The kit has Verilog models of its regular threshold cells only, so the model
names each low and super-low threshold cell in that flavour, which has the
same function.
