instance,kind,pin,direction,net,reason
spare_c15_flop_0,SDFH,QN,output,eco_sticky_n,the sticky bit of overflow inverted; the flop is clocked by clk_core and stays off the scan chains
spare_c15_nand2_0,NAND2,A,input,_06263_,overflow inverted (QN of u_spine.north_overflow)
spare_c15_nand2_0,NAND2,B,input,eco_sticky_n,the sticky bit inverted
spare_c15_nand2_0,NAND2,Y,output,eco_overflow_seen,overflow_seen: overflow OR the sticky bit as a NAND of the two inverted values
spare_c19_buf_0,BUF,A,input,_10220_,the counters' run enable (core_reset_n AND NOT counter_clear) repeated down the west margin
spare_c19_buf_0,BUF,Y,output,eco_counters_run_1,run enable repeated at cluster 19
spare_c16_buf_0,BUF,A,input,eco_counters_run_1,run enable repeater
spare_c16_buf_0,BUF,Y,output,eco_counters_run_2,run enable repeated at cluster 16
spare_c15_buf_1,BUF,A,input,eco_counters_run_2,run enable repeater
spare_c15_buf_1,BUF,Y,output,eco_counters_run_3,run enable repeated at cluster 15
spare_c15_and2_0,AND2,A,input,eco_overflow_seen,the sticky bit loads overflow_seen while the counters run and clears with them
spare_c15_and2_0,AND2,B,input,eco_counters_run_3,run enable of the event counters
spare_c15_and2_0,AND2,Y,output,eco_sticky_next,next state of the sticky bit
spare_c15_flop_0,SDFH,D,input,eco_sticky_next,next state of the sticky bit
spare_c19_buf_1,BUF,A,input,_09697_,read_address equals STATUS (0x08) repeated down the west margin
spare_c19_buf_1,BUF,Y,output,eco_status_select_1,STATUS select repeated at cluster 19
spare_c16_buf_1,BUF,A,input,eco_status_select_1,STATUS select repeater
spare_c16_buf_1,BUF,Y,output,eco_status_select_2,STATUS select repeated at cluster 16
spare_c15_inv_0,INV,A,input,eco_status_select_2,STATUS select repeater as an inverter pair
spare_c15_inv_0,INV,Y,output,eco_status_select_n,STATUS select inverted
spare_c15_inv_1,INV,A,input,eco_status_select_n,second inverter of the pair
spare_c15_inv_1,INV,Y,output,eco_status_select_3,STATUS select at cluster 15
spare_c15_and2_1,AND2,A,input,eco_overflow_seen,bit 8 gated by the STATUS read select
spare_c15_and2_1,AND2,B,input,eco_status_select_3,STATUS select
spare_c15_and2_1,AND2,Y,output,eco_status_seen,bit 8 of a STATUS read before the load enable and core availability
spare_c15_buf_0,BUF,A,input,eco_status_seen,repeater toward the spine
spare_c15_buf_0,BUF,Y,output,eco_status_seen_1,repeated at cluster 15
spare_c00_buf_0,BUF,A,input,eco_status_seen_1,repeater at the spine's west end
spare_c00_buf_0,BUF,Y,output,eco_status_seen_2,repeated at cluster 0 toward the read data register of bit 8
spare_c04_buf_0,BUF,A,input,_09665_,core_available (u_reset_pipeline) through a delay chain for hold on the clk_core to clk_cfg crossing
spare_c04_buf_0,BUF,Y,output,eco_core_available_1,core availability delayed at cluster 4
spare_c04_buf_1,BUF,A,input,eco_core_available_1,delay chain for hold
spare_c04_buf_1,BUF,Y,output,eco_core_available_2,core availability delayed twice
spare_c02_buf_0,BUF,A,input,eco_core_available_2,delay chain for hold
spare_c02_buf_0,BUF,Y,output,eco_core_available_3,core availability delayed at cluster 2
spare_c02_buf_1,BUF,A,input,eco_core_available_3,delay chain for hold
spare_c02_buf_1,BUF,Y,output,eco_core_available_4,core availability delayed four times
spare_c01_nand2_0,NAND2,A,input,eco_status_seen_2,bit 8 of a STATUS read
spare_c01_nand2_0,NAND2,B,input,eco_core_available_4,core availability: a read in the core reset window answers 0
spare_c01_nand2_0,NAND2,Y,output,eco_status_read_n,bit 8 of an available STATUS read inverted
spare_c03_nor2_0,NOR2,A,input,eco_status_read_n,bit 8 of an available STATUS read inverted
spare_c03_nor2_0,NOR2,B,input,_09645_,read_ready inverted: the read data registers load only with the read's address transfer
spare_c03_nor2_0,NOR2,Y,output,eco_status_bit,the term ORed into the D pin of s_axil_rdata[8]
spare_c03_or2_0,OR2,A,input,eco_hold12725,the existing D net of s_axil_rdata[8] after the load-enable mux and its hold pad
spare_c03_or2_0,OR2,B,input,eco_status_bit,the new term
spare_c03_or2_0,OR2,Y,output,eco_rdata_8_next,D of s_axil_rdata[8]
u_axil_registers.s_axil_rdata[8]$_DFFE_PP_,SDFH,D,input,eco_rdata_8_next,moved from eco_hold12725 to the OR of the old D and the new term
spare_c23_buf_0,BUF,A,input,net499,hold at FF on s_probe_tdata[23] into u_probe_ingress.main_keys[23]: a spare buffer after the port buffer
spare_c23_buf_0,BUF,Y,output,eco_probe_key_23,port bit 23 delayed
_23213_,AO32,B1,input,eco_probe_key_23,moved from net499 to the delayed port bit 23
spare_c23_buf_1,BUF,A,input,net477,hold at FF on s_probe_tdata[21] into u_probe_ingress.main_keys[21]: a spare buffer after the port buffer
spare_c23_buf_1,BUF,Y,output,eco_probe_key_21,port bit 21 delayed
_23209_,AO32,B1,input,eco_probe_key_21,moved from net477 to the delayed port bit 21
spare_c23_and2_0,AND2,A,input,net432,hold at FF on s_probe_tdata[17] into u_probe_ingress.main_keys[17]: a spare AND with both inputs on the bit after the port buffer
spare_c23_and2_0,AND2,B,input,net432,hold at FF on s_probe_tdata[17] into u_probe_ingress.main_keys[17]: a spare AND with both inputs on the bit after the port buffer
spare_c23_and2_0,AND2,Y,output,eco_probe_key_17,port bit 17 delayed
_23201_,AO32,B1,input,eco_probe_key_17,moved from net432 to the delayed port bit 17
spare_c23_and2_1,AND2,A,input,net454,hold at FF on s_probe_tdata[19] into u_probe_ingress.main_keys[19]: a spare AND with both inputs on the bit after the port buffer
spare_c23_and2_1,AND2,B,input,net454,hold at FF on s_probe_tdata[19] into u_probe_ingress.main_keys[19]: a spare AND with both inputs on the bit after the port buffer
spare_c23_and2_1,AND2,Y,output,eco_probe_key_19,port bit 19 delayed
_23205_,AO32,B1,input,eco_probe_key_19,moved from net454 to the delayed port bit 19
spare_c23_or2_0,OR2,A,input,net488,hold at FF on s_probe_tdata[22] into u_probe_ingress.main_keys[22]: a spare OR with both inputs on the bit after the port buffer
spare_c23_or2_0,OR2,B,input,net488,hold at FF on s_probe_tdata[22] into u_probe_ingress.main_keys[22]: a spare OR with both inputs on the bit after the port buffer
spare_c23_or2_0,OR2,Y,output,eco_probe_key_22,port bit 22 delayed
_23211_,AO32,B1,input,eco_probe_key_22,moved from net488 to the delayed port bit 22
spare_c23_or2_1,OR2,A,input,net510,hold at FF on s_probe_tdata[24] into u_probe_ingress.main_keys[24]: a spare OR with both inputs on the bit after the port buffer
spare_c23_or2_1,OR2,B,input,net510,hold at FF on s_probe_tdata[24] into u_probe_ingress.main_keys[24]: a spare OR with both inputs on the bit after the port buffer
spare_c23_or2_1,OR2,Y,output,eco_probe_key_24,port bit 24 delayed
_23215_,AO32,B1,input,eco_probe_key_24,moved from net510 to the delayed port bit 24
spare_c23_inv_0,INV,A,input,net565,hold at FF on s_probe_tdata[29] into u_probe_ingress.main_keys[29]: a spare inverter pair after the port buffer
spare_c23_inv_0,INV,Y,output,eco_probe_key_29_n,port bit 29 inverted
spare_c23_inv_1,INV,A,input,eco_probe_key_29_n,second inverter of the pair
spare_c23_inv_1,INV,Y,output,eco_probe_key_29,port bit 29 delayed
_23225_,AO32,B1,input,eco_probe_key_29,moved from net565 to the delayed port bit 29
spare_c24_buf_0,BUF,A,input,net545,hold at FF on s_probe_tdata[281] into u_probe_ingress.main_keys[281]: a spare buffer after the port buffer
spare_c24_buf_0,BUF,Y,output,eco_probe_key_281,port bit 281 delayed
_23729_,AO32,B1,input,eco_probe_key_281,moved from net545 to the delayed port bit 281
spare_c24_buf_1,BUF,A,input,net546,hold at FF on s_probe_tdata[282] into u_probe_ingress.main_keys[282]: a spare buffer after the port buffer
spare_c24_buf_1,BUF,Y,output,eco_probe_key_282,port bit 282 delayed
_23731_,AO32,B1,input,eco_probe_key_282,moved from net546 to the delayed port bit 282
spare_c24_and2_0,AND2,A,input,net787,hold at FF on s_probe_tdata[49] into u_probe_ingress.main_keys[49]: a spare AND with both inputs on the bit after the port buffer
spare_c24_and2_0,AND2,B,input,net787,hold at FF on s_probe_tdata[49] into u_probe_ingress.main_keys[49]: a spare AND with both inputs on the bit after the port buffer
spare_c24_and2_0,AND2,Y,output,eco_probe_key_49,port bit 49 delayed
_23265_,AO32,B1,input,eco_probe_key_49,moved from net787 to the delayed port bit 49
