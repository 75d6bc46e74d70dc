instance	pin	net_before	net_after
# core domain: out of reset = released[1] & ~reset, near the synchronizer, buffered towards the port;
# the synchronized reset is taken from the flop's inverted output through a spare inverter, since
# its true copy is a wide net with wiring above M4
spare_x04y04_inv_small	A	spare_x04y04_low	_010447_
spare_x04y04_inv_small	Y	-	reset_outputs_core_reset
spare_x04y04_nor2	A	spare_x04y04_low	_010432_
spare_x04y04_nor2	B	spare_x04y04_low	reset_outputs_core_reset
spare_x04y04_nor2	Y	-	reset_outputs_core_out_of_reset
spare_x04y04_buf_large	A	spare_x04y04_low	reset_outputs_core_out_of_reset
spare_x04y04_buf_large	Y	-	reset_outputs_core_out_of_reset_far
# sym_valid: the port buffer takes the gated copy, the internal reader buffer the ungated signal;
# its branch of the port net climbs to M6 and is cut below V4, the upper part left unconnected
spare_x07y02_nand2	A	spare_x07y02_high	net10344
spare_x07y02_nand2	B	spare_x07y02_high	reset_outputs_core_out_of_reset_far
spare_x07y02_nand2	Y	-	reset_outputs_sym_valid_n
spare_x07y02_inv_small	A	spare_x07y02_low	reset_outputs_sym_valid_n
spare_x07y02_inv_small	Y	-	reset_outputs_sym_valid
sym_valid_output12302	A	net10344	reset_outputs_sym_valid
sym_valid_core12338	A	sym_valid	net10344
# aclk domain: the same, with the synchronizer's inverted reset output through a spare inverter
spare_x06y00_inv_small	A	spare_x06y00_low	_010644_
spare_x06y00_inv_small	Y	-	reset_outputs_axi_reset
spare_x06y00_nor2	A	spare_x06y00_low	_010430_
spare_x06y00_nor2	B	spare_x06y00_low	reset_outputs_axi_reset
spare_x06y00_nor2	Y	-	reset_outputs_axi_out_of_reset
# s_axi_rvalid
spare_x06y00_nand2	A	spare_x06y00_high	net10199
spare_x06y00_nand2	B	spare_x06y00_high	reset_outputs_axi_out_of_reset
spare_x06y00_nand2	Y	-	reset_outputs_rvalid_n
spare_x06y00_inv_large	A	spare_x06y00_low	reset_outputs_rvalid_n
spare_x06y00_inv_large	Y	-	reset_outputs_rvalid
s_axi_rvalid_output12157	A	net10199	reset_outputs_rvalid
s_axi_rvalid_core12337	A	s_axi_rvalid	net10199
# s_axi_bvalid
spare_x07y00_nand2	A	spare_x07y00_high	net2143
spare_x07y00_nand2	B	spare_x07y00_high	reset_outputs_axi_out_of_reset
spare_x07y00_nand2	Y	-	reset_outputs_bvalid_n
spare_x07y00_inv_small	A	spare_x07y00_low	reset_outputs_bvalid_n
spare_x07y00_inv_small	Y	-	reset_outputs_bvalid
rebuffer2143	A	net2143	reset_outputs_bvalid
s_axi_bvalid_core12304	A	s_axi_bvalid	net2143
