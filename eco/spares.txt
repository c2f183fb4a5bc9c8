# Spares used by release 1.2's metal-only change, and their groups, as
# make metal-eco writes them (flow/metal_eco.tcl, spares.txt of its stage).
spare_1_1_nand2x1_0    outside
spare_2_2_nor2x1_0     join
spare_2_2_nor2x1_1     join
spare_2_2_nand2x1_0    join
spare_2_2_nand2x1_1    join
spare_2_2_invx2_0      join
spare_2_2_invx2_1      join
spare_2_2_aoi21x1_0    join
spare_2_2_ao22x1_0     join
spare_2_2_sdfhx1_0     join
spare_1_1_nand2x1_1    west
spare_1_1_aoi21x1_0    west
spare_1_1_nor2x1_0     west
spare_1_1_ao22x1_0     west
spare_1_1_oai21x1_0    west
spare_1_1_bufx2_0      west
spare_2_1_nand2x1_0    centre
spare_2_1_nand2x1_1    centre
spare_2_1_nor2x1_0     centre
spare_2_1_ao22x1_0     centre
spare_2_1_aoi21x1_0    centre
spare_5_1_nand2x1_0    east
spare_5_1_nand2x1_1    east
spare_5_1_nor2x1_0     east
spare_5_1_bufx2_0      east
spare_4_1_bufx2_0      east
