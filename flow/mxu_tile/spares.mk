# Spare cells of the tile

# Each cluster holds these spares (type, cell, count) and a tie cell that
# holds their inputs low. Clusters stand on a grid of at most 24 um over the
# registers, and every register lies within 20 um of a cluster's center.
TILE_SPARE_MIX := inv INVx2_ASAP7_75t_R 6 buf BUFx2_ASAP7_75t_R 3 buf4 BUFx4f_ASAP7_75t_R 2 \
	nand2 NAND2x1_ASAP7_75t_R 8 nor2 NOR2x1_ASAP7_75t_R 8 aoi21 AOI21x1_ASAP7_75t_R 2 \
	oai21 OAI21x1_ASAP7_75t_R 2 ao22 AO22x1_ASAP7_75t_R 2 oa22 OA22x2_ASAP7_75t_R 2 \
	xor2 XOR2x1_ASAP7_75t_R 2 xnor2 XNOR2x1_ASAP7_75t_R 2 sdf SDFHx1_ASAP7_75t_R 5 \
	icg ICGx1_ASAP7_75t_R 2 tiehi TIEHIx1_ASAP7_75t_R 1
TILE_SPARE_PITCH := 24
TILE_SPARE_COVER := 20
