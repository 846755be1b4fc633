spare,tie_net,net,new_net,loads,reason
spare_c24_buf_0,spare_c24_tie_low,_13893_,eco_layer_one_key_3,_24805_/A2 _24805_/A3 _25201_/B1,bit 3 of the build ingress's first-layer key (inverted): the gates into layer-two key registers 3 and 131 stand beside cluster 24 and the key compare gates about 10 um from it
