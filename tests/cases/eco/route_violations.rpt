violation type: Short
	srcs: net:net1785 net:net20554
	bbox = (3.9190, 73.3140) - (3.9990, 73.3320) on Layer M2
violation type: Short
	srcs: net:bl_wr_data[99] net:net1015
	bbox = (3.9530, 73.2420) - (3.9830, 73.2600) on Layer M2
violation type: Short
	srcs: net:bl_wr_data[99] net:net1015
	bbox = (3.9600, 73.2370) - (3.9780, 73.2650) on Layer M3
violation type: Metal Spacing
	srcs: net:VDD net:clknet_0_reg_clk
	bbox = (32.1340, 10.4940) - (32.1710, 10.5210) on Layer M2
