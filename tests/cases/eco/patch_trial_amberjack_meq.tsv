# trial table on the release 1.2 layout of amberjack_meq, gating the three valids
instance	pin	net_before	net_after
spare_x04y04_inv_small	A	spare_x04y04_low	_010447_
spare_x04y04_inv_small	Y	-	eco_core_reset
spare_x04y04_nor2	A	spare_x04y04_low	_010432_
spare_x04y04_nor2	B	spare_x04y04_low	eco_core_reset
spare_x04y04_nor2	Y	-	eco_core_out_of_reset
spare_x07y02_nand2	A	spare_x07y02_high	net10344
spare_x07y02_nand2	B	spare_x07y02_high	eco_core_out_of_reset
spare_x07y02_nand2	Y	-	eco_sym_valid_n
spare_x07y02_inv_small	A	spare_x07y02_low	eco_sym_valid_n
spare_x07y02_inv_small	Y	-	eco_sym_valid
sym_valid_output12302	A	net10344	eco_sym_valid
spare_x06y00_inv_small	A	spare_x06y00_low	_010644_
spare_x06y00_inv_small	Y	-	eco_axi_reset
spare_x06y00_nor2	A	spare_x06y00_low	_010430_
spare_x06y00_nor2	B	spare_x06y00_low	eco_axi_reset
spare_x06y00_nor2	Y	-	eco_axi_out_of_reset
spare_x06y00_nand2	A	spare_x06y00_high	net2143
spare_x06y00_nand2	B	spare_x06y00_high	eco_axi_out_of_reset
spare_x06y00_nand2	Y	-	eco_s_axi_bvalid_n
spare_x06y00_inv_large	A	spare_x06y00_low	eco_s_axi_bvalid_n
spare_x06y00_inv_large	Y	-	eco_s_axi_bvalid
rebuffer2143	A	net2143	eco_s_axi_bvalid
spare_x07y00_nand2	A	spare_x07y00_high	net10199
spare_x07y00_nand2	B	spare_x07y00_high	eco_axi_out_of_reset
spare_x07y00_nand2	Y	-	eco_s_axi_rvalid_n
spare_x07y00_inv_small	A	spare_x07y00_low	eco_s_axi_rvalid_n
spare_x07y00_inv_small	Y	-	eco_s_axi_rvalid
s_axi_rvalid_output12157	A	net10199	eco_s_axi_rvalid
