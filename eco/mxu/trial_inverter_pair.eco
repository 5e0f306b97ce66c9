# Inverter pair trial on the top

# Put two spare inverters of cluster 08, 3 um from the register, into the
# branch of lane_enable_q[9]'s net that feeds rebuffer3723. A trial of the
# flow on the routed base with spares, not a change of the release.
net eco_trial_lane9_a
net eco_trial_lane9_b
use spare_c08_inv_0 A=_03184_ Y=eco_trial_lane9_a
use spare_c08_inv_1 A=eco_trial_lane9_a Y=eco_trial_lane9_b
move rebuffer3723 A _03184_ eco_trial_lane9_b
