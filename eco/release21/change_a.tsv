# Release 2.1's metal-only change on revision A, in spare cells
# gate<TAB>name<TAB>master<TAB>pin=net ..., and move<TAB>cell/pin<TAB>new net
#
# Start condition: CTRL.enable and neither framing bit. The framing flops'
# QN nets (_07244_, _07245_) carry the bits inverted, and the enable flop's
# QN net (_07233_) the enable inverted. The loader's start gate (_66208_)
# leaves the enable's branch for the new net; the CTRL read keeps it.
gate	framing_any	NAND2x1_ASAP7_75t_R	A=_07244_	B=_07245_	Y=release21_framing_any
gate	start	NOR2x1_ASAP7_75t_R	A=_07233_	B=release21_framing_any	Y=release21_start_enable
move	_66208_/C	release21_start_enable
#
# Revision field: 0x21 in bits 8 and 13 of a CONFIG read, taken on the edge
# that accepts the address. net4607 is ~(araddr[7] | araddr[6]) after its buffer, net816,
# net814, net817 and net812 are araddr[4], [3], [5] and [2] after their
# buffers, and net1876 is ar_accept. The terms join the read data's next
# value ahead of its hold cells (hold11694, hold11122).
gate	low_zero	NOR2x1_ASAP7_75t_R	A=net816	B=net814	Y=release21_low_zero
gate	high_zero_n	NAND2x1_ASAP7_75t_R	A=net4607	B=release21_low_zero	Y=release21_zero_n
gate	ones_n	NAND2x1_ASAP7_75t_R	A=net817	B=net812	Y=release21_ones_n
gate	config_read	NOR2x1_ASAP7_75t_R	A=release21_zero_n	B=release21_ones_n	Y=release21_config_read
gate	revision_8	AO22x1_ASAP7_75t_R	A1=_14520_	A2=_14520_	B1=release21_config_read	B2=net1876	Y=release21_r_data_8
gate	revision_13	AO22x1_ASAP7_75t_R	A1=_14542_	A2=_14542_	B1=release21_config_read	B2=net1876	Y=release21_r_data_13
move	hold11694/A	release21_r_data_8
move	hold11122/A	release21_r_data_13
