# Tile taps

# Place a tap every 25 um in each row and cap both row ends, so that every
# cell lies well within the kit's 30 um of a tap.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)
