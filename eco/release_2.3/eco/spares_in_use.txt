# Spares that release 2.3 takes into use (flow/eco_unlock.tcl)
spare_01_aoi22_0
spare_01_inv_0
spare_01_inv_1
spare_01_nand2_0
spare_02_aoi22_0
spare_02_flop_0
spare_02_flop_1
spare_02_gate
spare_02_inv_0
spare_02_inv_1
spare_02_inv_2
spare_02_inv_3
spare_02_nand2_0
spare_02_nor2_0
spare_02_nor2_1
