# The revision bit 13's AO22 takes ~ar_accept in place of ar_accept
s/B2=net1876\tY=release21_r_data_13/B2=net1869\tY=release21_r_data_13/
