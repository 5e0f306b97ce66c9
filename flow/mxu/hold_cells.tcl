# Delay cells for hold repair

# Let hold repair pick the kit's delay cells, which the platform's ban on
# weak cells (*xp*) also catches. A register behind an input port needs 25 to
# 40 ps of data delay at the fast corner, since sign-off counts the port's
# budget from the early arrival at a register near the mean and its own
# capture from the late arrival, with no common path between them; one delay
# cell gives that where buffers took three or four.
unset_dont_use [get_lib_cells */HB*xp67_*]
