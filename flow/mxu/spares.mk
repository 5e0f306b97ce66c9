# Spare cells of the top

# Each cluster holds these spares (type, cell, count) and a tie cell that
# holds their inputs low. Clusters stand on a grid of at most 35 um over the
# registers of each clock region, and every register lies within 20 um of a
# cluster's center.
TOP_SPARE_MIX := inv INVx2_ASAP7_75t_R 3 buf BUFx2_ASAP7_75t_R 2 buf4 BUFx4f_ASAP7_75t_R 1 \
	nand2 NAND2x1_ASAP7_75t_R 3 nor2 NOR2x1_ASAP7_75t_R 3 aoi21 AOI21x1_ASAP7_75t_R 1 \
	oai21 OAI21x1_ASAP7_75t_R 1 ao22 AO22x1_ASAP7_75t_R 1 oa22 OA22x2_ASAP7_75t_R 1 \
	xor2 XOR2x1_ASAP7_75t_R 1 xnor2 XNOR2x1_ASAP7_75t_R 1 sdf SDFHx1_ASAP7_75t_R 2 \
	icg ICGx1_ASAP7_75t_R 1 tiehi TIEHIx1_ASAP7_75t_R 1
TOP_SPARE_PITCH := 35
TOP_SPARE_COVER := 20
