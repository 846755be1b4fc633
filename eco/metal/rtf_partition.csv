spare,tie_net,net,new_net,loads,reason
spare_c11_buf_0,spare_c11_tie_low,_16846_,eco_fence_key_11,u_fence_index.g_fence[27].key[11]$_DFF_P_/D u_fence_index.g_fence[16].key[11]$_DFF_P_/D u_fence_index.g_fence[18].key[11]$_DFF_P_/D,bit 11 of the merge engine's write key: its five fence key registers and a repair buffer stand beside cluster 11 at the end of a long wire from its driver
