load,net,length_um,reason
spare_c00_buf_0/A,eco_status_seen_1,89.5,the west margin holds no spare cluster between cluster 15 (y 207.5 um) and the spine (y 137 um)
spare_c01_nand2_0/A,eco_status_seen_2,42.5,the spine holds no spare cluster between cluster 0 (x 26 um) and cluster 1 (x 68 um)
