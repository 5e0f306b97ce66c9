# Clock trunk layers

# Route the trunk nets that the top's clock script collects in trunk_nets on
# M6 and M7 alone, with the router's own per-net layer range
set_net_routing -layers M6-M7 $trunk_nets
