instance,master,near,connections,reason
eco_bist_result_keep,NAND3x1_ASAP7_75t_R,_17712_,A=_09620_ B=eco_bist_result_done_late C=net1157 Y=eco_bist_result_keep_west,low while a read of BIST_RESULT (read address 0x0c) is taken before the memory test is done (the done flag's QN is high)
eco_bist_result_done_delay,HB4xp67_ASAP7_75t_R,_17712_,A=_06264_ Y=eco_bist_result_done_late,delays the done flag's QN into the keep gate for hold at the fast corner: the path from the clk_core flag to the clk_cfg read data flops was 28 ps short
eco_bist_result_keep_buffer,BUFx4_ASAP7_75t_R,_17712_,A=eco_bist_result_keep_west Y=eco_bist_result_keep_middle,drives the keep signal down the west edge towards the eleven read data flops in the middle of the north strip
eco_bist_result_keep_repeater,BUFx4_ASAP7_75t_R,@2.4:200,A=eco_bist_result_keep_middle Y=eco_bist_result_keep_center,repeats the keep signal halfway along its 210 um route: driven from one end the wire's slew at sign-off was 377 ps against 320
eco_bist_result_gate_0,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[0]$_DFFE_PP_,A=eco_hold12700 B=eco_bist_result_keep_west Y=eco_read_data_0,clears read data bit 0 while the keep signal is low
eco_bist_result_gate_1,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[1]$_DFFE_PP_,A=eco_hold12717 B=eco_bist_result_keep_west Y=eco_read_data_1,clears read data bit 1 while the keep signal is low
eco_bist_result_gate_2,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[2]$_DFFE_PP_,A=eco_hold12705 B=eco_bist_result_keep_west Y=eco_read_data_2,clears read data bit 2 while the keep signal is low
eco_bist_result_gate_3,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[3]$_DFFE_PP_,A=eco_hold12702 B=eco_bist_result_keep_west Y=eco_read_data_3,clears read data bit 3 while the keep signal is low
eco_bist_result_gate_4,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[4]$_DFFE_PP_,A=eco_hold12698 B=eco_bist_result_keep_west Y=eco_read_data_4,clears read data bit 4 while the keep signal is low
eco_bist_result_gate_5,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[5]$_DFFE_PP_,A=eco_hold12691 B=eco_bist_result_keep_west Y=eco_read_data_5,clears read data bit 5 while the keep signal is low
eco_bist_result_gate_6,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[6]$_DFFE_PP_,A=eco_hold12701 B=eco_bist_result_keep_west Y=eco_read_data_6,clears read data bit 6 while the keep signal is low
eco_bist_result_gate_7,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[7]$_DFFE_PP_,A=eco_hold12711 B=eco_bist_result_keep_west Y=eco_read_data_7,clears read data bit 7 while the keep signal is low
eco_bist_result_gate_8,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[8]$_DFFE_PP_,A=eco_hold12710 B=eco_bist_result_keep_center Y=eco_read_data_8,clears read data bit 8 while the keep signal is low
eco_bist_result_gate_9,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[9]$_DFFE_PP_,A=eco_hold12709 B=eco_bist_result_keep_center Y=eco_read_data_9,clears read data bit 9 while the keep signal is low
eco_bist_result_gate_10,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[10]$_DFFE_PP_,A=eco_hold12706 B=eco_bist_result_keep_center Y=eco_read_data_10,clears read data bit 10 while the keep signal is low
eco_bist_result_gate_16,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[16]$_DFFE_PP_,A=eco_hold12713 B=eco_bist_result_keep_center Y=eco_read_data_16,clears read data bit 16 while the keep signal is low
eco_bist_result_gate_17,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[17]$_DFFE_PP_,A=eco_hold12716 B=eco_bist_result_keep_center Y=eco_read_data_17,clears read data bit 17 while the keep signal is low
eco_bist_result_gate_18,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[18]$_DFFE_PP_,A=net12353 B=eco_bist_result_keep_center Y=eco_read_data_18,clears read data bit 18 while the keep signal is low
eco_bist_result_gate_19,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[19]$_DFFE_PP_,A=eco_hold12703 B=eco_bist_result_keep_center Y=eco_read_data_19,clears read data bit 19 while the keep signal is low
eco_bist_result_gate_20,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[20]$_DFFE_PP_,A=eco_hold12699 B=eco_bist_result_keep_center Y=eco_read_data_20,clears read data bit 20 while the keep signal is low
eco_bist_result_gate_21,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[21]$_DFFE_PP_,A=eco_hold12715 B=eco_bist_result_keep_center Y=eco_read_data_21,clears read data bit 21 while the keep signal is low
eco_bist_result_gate_22,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[22]$_DFFE_PP_,A=eco_hold12696 B=eco_bist_result_keep_center Y=eco_read_data_22,clears read data bit 22 while the keep signal is low
eco_bist_result_gate_23,AND2x2_ASAP7_75t_R,u_axil_registers.s_axil_rdata[23]$_DFFE_PP_,A=eco_hold12708 B=eco_bist_result_keep_center Y=eco_read_data_23,clears read data bit 23 while the keep signal is low
