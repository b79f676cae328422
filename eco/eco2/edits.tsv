# Release 1.3 edits on the release 1.2 spares: one row a pin
# instance	pin	from_net	to_net	reason
spare_33_aoi22_0	A1	spare_33_low	net11225	the first product of eco1_dp_348, the AO22 that drove result_q[25]
spare_33_aoi22_0	A2	spare_33_low	eco1_dp_net_190	the first product of eco1_dp_348
spare_33_aoi22_0	B1	spare_33_low	net11146	the second product of eco1_dp_348
spare_33_aoi22_0	B2	spare_33_low	_21291_	the second product of eco1_dp_348, its late input
spare_33_aoi22_0	Y	-	eco2_result_25_n	the inverted release 1.2 next state of result_q[25], one gate level less than an inverter after eco1_dp_348
spare_33_inv_0	A	spare_33_low	net11272	the status load, state EXECUTE with opcode 7 (the buffered copy of _20734_)
spare_33_inv_0	Y	-	eco2_status_load_n	the inverted status load
spare_33_nand2_0	A	spare_33_low	eco2_result_25_n	the inverted release 1.2 next state
spare_33_nand2_0	B	spare_33_low	eco2_status_load_n	the inverted status load
spare_33_nand2_0	Y	-	eco2_result_25	the new next state: the old one, or 1 at the status load
u_config_request.result_q\[25\]$_DFFE_PP_	D	eco1_dp_net_191	eco2_result_25	revision bit 25 of the status result; eco1_dp_348 is left without a load
spare_14_nor2_1	A	spare_14_high	_26588_	the release 1.2 next state of data_shift[29]
spare_14_nor2_1	B	spare_14_high	_26540_	Capture-DR with IDCODE selected
spare_14_nor2_1	Y	-	eco2_data_shift_29_n	the inverted new next state
spare_14_inv_0	A	spare_14_low	eco2_data_shift_29_n	the inverted new next state
spare_14_inv_0	Y	-	eco2_data_shift_29	the new next state: the old one, or 1 at Capture-DR with IDCODE
u_tap.data_shift\[29\]$_DFFE_PP_	D	_26588_	eco2_data_shift_29	IDCODE bit 29, version 2
spare_14_nand2_3	A	spare_14_low	_26585_	the release 1.2 next state of data_shift[28]
spare_14_nand2_3	B	spare_14_low	_26541_	not Capture-DR with IDCODE selected
spare_14_nand2_3	Y	-	eco2_data_shift_28_n	the inverted new next state
spare_14_inv_1	A	spare_14_low	eco2_data_shift_28_n	the inverted new next state
spare_14_inv_1	Y	-	eco2_data_shift_28	the new next state: the old one, or 0 at Capture-DR with IDCODE
u_tap.data_shift\[28\]$_DFFE_PP_	D	_26585_	eco2_data_shift_28	IDCODE bit 28, version 2 clears it
