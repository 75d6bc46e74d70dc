instance	pin	net_before	net_after
# core domain: out of reset = released[1] & ~reset, near the synchronizer, buffered towards the port;
# the synchronized reset is taken from the flop's inverted output through a spare inverter, since
# its true copy is a wide net with wiring above M4
spare_x04y03_inv_small	A	spare_x04y03_low	_011849_
spare_x04y03_inv_small	Y	-	reset_outputs_core_reset
spare_x04y03_nor2	A	spare_x04y03_low	_011844_
spare_x04y03_nor2	B	spare_x04y03_low	reset_outputs_core_reset
spare_x04y03_nor2	Y	-	reset_outputs_core_out_of_reset
spare_x04y03_buf_large	A	spare_x04y03_low	reset_outputs_core_out_of_reset
spare_x04y03_buf_large	Y	-	reset_outputs_core_out_of_reset_far
# sym_valid: the port buffer takes the gated copy, the internal reader buffer the ungated signal;
# its branch of the port net climbs to M7 and is cut below V4, the upper part left unconnected
spare_x07y02_nand2	A	spare_x07y02_high	net10465
spare_x07y02_nand2	B	spare_x07y02_high	reset_outputs_core_out_of_reset_far
spare_x07y02_nand2	Y	-	reset_outputs_sym_valid_n
spare_x07y02_inv_small	A	spare_x07y02_low	reset_outputs_sym_valid_n
spare_x07y02_inv_small	Y	-	reset_outputs_sym_valid
sym_valid_output11615	A	net10465	reset_outputs_sym_valid
sym_valid_core11651	A	sym_valid	net10465
# aclk domain: the same, with the synchronizer's inverted reset output through a spare inverter
spare_x06y00_inv_small	A	spare_x06y00_low	_012068_
spare_x06y00_inv_small	Y	-	reset_outputs_axi_reset
spare_x06y00_nor2	A	spare_x06y00_low	_011842_
spare_x06y00_nor2	B	spare_x06y00_low	reset_outputs_axi_reset
spare_x06y00_nor2	Y	-	reset_outputs_axi_out_of_reset
# s_axi_rvalid
spare_x06y00_nand2	A	spare_x06y00_high	net2840
spare_x06y00_nand2	B	spare_x06y00_high	reset_outputs_axi_out_of_reset
spare_x06y00_nand2	Y	-	reset_outputs_rvalid_n
spare_x06y00_inv_large	A	spare_x06y00_low	reset_outputs_rvalid_n
spare_x06y00_inv_large	Y	-	reset_outputs_rvalid
rebuffer2840	A	net2840	reset_outputs_rvalid
s_axi_rvalid_core11650	A	s_axi_rvalid	net2840
# s_axi_bvalid
spare_x05y00_nand2	A	spare_x05y00_high	net2807
spare_x05y00_nand2	B	spare_x05y00_high	reset_outputs_axi_out_of_reset
spare_x05y00_nand2	Y	-	reset_outputs_bvalid_n
spare_x05y00_inv_small	A	spare_x05y00_low	reset_outputs_bvalid_n
spare_x05y00_inv_small	Y	-	reset_outputs_bvalid
rebuffer2807	A	net2807	reset_outputs_bvalid
s_axi_bvalid_core11617	A	s_axi_bvalid	net2807
