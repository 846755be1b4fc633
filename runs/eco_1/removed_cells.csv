instance,master,for
FILLER_967_9,DECAPx4_ASAP7_75t_R,eco_bist_result_keep
FILLER_967_19,FILLERxp5_ASAP7_75t_R,eco_bist_result_keep
FILLER_966_2,DECAPx2_ASAP7_75t_L,eco_bist_result_done_delay
FILLER_966_8,FILLERxp5_ASAP7_75t_L,eco_bist_result_done_delay
FILLER_978_2,DECAPx2_ASAP7_75t_L,eco_bist_result_keep_buffer
FILLER_978_8,FILLERxp5_ASAP7_75t_L,eco_bist_result_keep_buffer
FILLER_725_27,DECAPx2_ASAP7_75t_R,eco_bist_result_keep_repeater
FILLER_725_33,FILLERxp5_ASAP7_75t_R,eco_bist_result_keep_repeater
FILLER_969_51,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_0
FILLER_960_26,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_1
FILLER_955_24,DECAPx2_ASAP7_75t_L,eco_bist_result_gate_2
FILLER_963_2,DECAPx2_ASAP7_75t_L,eco_bist_result_gate_3
FILLER_960_15,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_4
FILLER_958_16,DECAPx2_ASAP7_75t_L,eco_bist_result_gate_5
FILLER_954_16,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_6
FILLER_956_16,DECAPx2_ASAP7_75t_L,eco_bist_result_gate_7
FILLER_507_1260,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_8
FILLER_502_1332,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_9
FILLER_507_1382,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_10
FILLER_508_1322,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_16
FILLER_504_1281,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_17
FILLER_508_1251,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_18
FILLER_510_1330,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_19
FILLER_502_1300,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_20
FILLER_498_1307,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_21
FILLER_511_1240,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_22
FILLER_511_1369,DECAPx2_ASAP7_75t_R,eco_bist_result_gate_23
