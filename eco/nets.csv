instance,master,pin,old_net,new_net,reason
u_axil_registers.s_axil_rdata[0]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,D,eco_hold12700,eco_read_data_0,bit 0 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[1]$_DFFE_PP_,SDFHx2_ASAP7_75t_R,D,eco_hold12717,eco_read_data_1,bit 1 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[2]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,D,eco_hold12705,eco_read_data_2,bit 2 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[3]$_DFFE_PP_,SDFHx2_ASAP7_75t_R,D,eco_hold12702,eco_read_data_3,bit 3 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[4]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,D,eco_hold12698,eco_read_data_4,bit 4 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[5]$_DFFE_PP_,SDFHx2_ASAP7_75t_R,D,eco_hold12691,eco_read_data_5,bit 5 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[6]$_DFFE_PP_,SDFHx2_ASAP7_75t_R,D,eco_hold12701,eco_read_data_6,bit 6 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[7]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,D,eco_hold12711,eco_read_data_7,bit 7 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[8]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,D,eco_hold12710,eco_read_data_8,bit 8 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[9]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,D,eco_hold12709,eco_read_data_9,bit 9 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[10]$_DFFE_PP_,SDFHx2_ASAP7_75t_R,D,eco_hold12706,eco_read_data_10,bit 10 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[16]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,D,eco_hold12713,eco_read_data_16,bit 16 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[17]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,D,eco_hold12716,eco_read_data_17,bit 17 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[18]$_DFFE_PP_,SDFHx2_ASAP7_75t_R,D,net12353,eco_read_data_18,bit 18 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[19]$_DFFE_PP_,SDFHx2_ASAP7_75t_R,D,eco_hold12703,eco_read_data_19,bit 19 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[20]$_DFFE_PP_,SDFHx2_ASAP7_75t_R,D,eco_hold12699,eco_read_data_20,bit 20 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[21]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,D,eco_hold12715,eco_read_data_21,bit 21 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[22]$_DFFE_PP_,SDFHx3_ASAP7_75t_R,D,eco_hold12696,eco_read_data_22,bit 22 of the read data now comes through its gate
u_axil_registers.s_axil_rdata[23]$_DFFE_PP_,SDFHx2_ASAP7_75t_R,D,eco_hold12708,eco_read_data_23,bit 23 of the read data now comes through its gate
