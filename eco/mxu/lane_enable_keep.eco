# Lane enable kept by a CONFIG without a lane

# Each lane's enable register takes OAI21(QN, load, X). X is the lane's
# selected mask bit inverted while a load is due (a CONFIG applied, or
# reset), and 1 otherwise. The new load is the old one and any X low:
#   load_n = !load | (X0 & ... & X15)
#          = (!load | X0 & ... & X7) & (!load | X8 & ... & X15)
# The old load is _13878_, and net21334 and net12718 carry it inverted. The
# X gates keep the old load, so the new term makes no loop. Lanes 0 to 7
# take the load from rebuffer12717 through rebuffer12716, and lanes 8 to 15
# from rebuffer12719, so both inverters move to the new load_n. Inputs of a
# spare that are not named stay on its cluster's tie-low net: an OAI21 with
# A2 low is a NAND2, and an AO22 with both B inputs low is an AND2.

# Lanes 0 to 7 in cluster 06, next to their X gates: load_n of the half
net eco_mask_any_0_1
net eco_mask_any_2_3
net eco_mask_any_4_5
net eco_mask_any_6_7
net eco_mask_none_0_3
net eco_mask_none_4_7
net eco_lane_load_n_0_7
use spare_c06_nand2_0 A=_13884_ B=_13890_ Y=eco_mask_any_0_1
use spare_c06_nand2_1 A=_13896_ B=_13902_ Y=eco_mask_any_2_3
use spare_c06_nand2_2 A=_13908_ B=_13914_ Y=eco_mask_any_4_5
use spare_c06_oai21_0 A1=_13920_ B=_13926_ Y=eco_mask_any_6_7
use spare_c06_nor2_0 A=eco_mask_any_0_1 B=eco_mask_any_2_3 Y=eco_mask_none_0_3
use spare_c06_nor2_1 A=eco_mask_any_4_5 B=eco_mask_any_6_7 Y=eco_mask_none_4_7
use spare_c06_oa22_0 A1=net21334 A2=eco_mask_none_0_3 B1=net21334 B2=eco_mask_none_4_7 Y=eco_lane_load_n_0_7

# Lanes 8 to 15 in cluster 08
net eco_mask_any_8_9
net eco_mask_any_10_11
net eco_mask_any_12_13
net eco_mask_any_14_15
net eco_mask_none_8_11
net eco_mask_none_12_15
net eco_lane_load_n_8_15
use spare_c08_nand2_0 A=_13932_ B=_13938_ Y=eco_mask_any_8_9
use spare_c08_nand2_1 A=_13944_ B=_13950_ Y=eco_mask_any_10_11
use spare_c08_nand2_2 A=_13956_ B=_13962_ Y=eco_mask_any_12_13
use spare_c08_oai21_0 A1=_13968_ B=_13974_ Y=eco_mask_any_14_15
use spare_c08_nor2_0 A=eco_mask_any_8_9 B=eco_mask_any_10_11 Y=eco_mask_none_8_11
use spare_c08_nor2_1 A=eco_mask_any_12_13 B=eco_mask_any_14_15 Y=eco_mask_none_12_15
use spare_c08_oa22_0 A1=net12718 A2=eco_mask_none_8_11 B1=net12718 B2=eco_mask_none_12_15 Y=eco_lane_load_n_8_15

# New load_n of both halves, next to each load inverter: cluster 04 for
# rebuffer12716, cluster 08 for rebuffer12719
net eco_lane_load_n_low
net eco_lane_load_n_high
use spare_c04_ao22_0 A1=eco_lane_load_n_0_7 A2=eco_lane_load_n_8_15 Y=eco_lane_load_n_low
use spare_c08_ao22_0 A1=eco_lane_load_n_0_7 A2=eco_lane_load_n_8_15 Y=eco_lane_load_n_high
move rebuffer12716 A _13883_ eco_lane_load_n_low
move rebuffer12719 A net12718 eco_lane_load_n_high
