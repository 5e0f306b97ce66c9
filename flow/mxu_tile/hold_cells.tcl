# Delay cells for hold repair

# Let hold repair pick the kit's delay cells, which the platform's ban on weak
# cells (*xp*) also catches. The B operand and load inputs need 25 to 45 ps of
# delay at the fast corner, since their registers sit behind a clock gate and
# a buffer that arrive later than the register that the port budgets count
# from. Buffers took three a bit there; one delay cell gives the same delay.
unset_dont_use [get_lib_cells */HB*xp67_*]
