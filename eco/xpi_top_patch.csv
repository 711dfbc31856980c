gate,instance,cell,pin,from_net,to_net
hold_flop_0,spare_g1_sdfrbpq_1_1,sg13g2_sdfrbpq_1,D,spare_g1_tie_net_0,hold_d_0
hold_flop_0,spare_g1_sdfrbpq_1_1,sg13g2_sdfrbpq_1,CLK,spare_g1_tie_net_0,clknet_4_6_0_clk_smp_regs
hold_flop_0,spare_g1_sdfrbpq_1_1,sg13g2_sdfrbpq_1,RESET_B,spare_g1_tie_net_0,net13086
hold_flop_0,spare_g1_sdfrbpq_1_1,sg13g2_sdfrbpq_1,SCD,spare_g1_tie_net_0,_00592_
hold_flop_0,spare_g1_sdfrbpq_1_1,sg13g2_sdfrbpq_1,SCE,spare_g1_tie_net_1,hold_scan_enable
hold_flop_0,spare_g1_sdfrbpq_1_1,sg13g2_sdfrbpq_1,Q,-,hold_q_0
hold_mux_0,spare_g1_mux2_1_1,sg13g2_mux2_1,A0,spare_g1_tie_net_0,hold_data_9
hold_mux_0,spare_g1_mux2_1_1,sg13g2_mux2_1,A1,spare_g1_tie_net_0,hold_q_0
hold_mux_0,spare_g1_mux2_1_1,sg13g2_mux2_1,S,spare_g1_tie_net_0,net10460
hold_mux_0,spare_g1_mux2_1_1,sg13g2_mux2_1,X,-,hold_d_0
hold_data_buffer_9,spare_g3_buf_8_1,sg13g2_buf_8,A,spare_g3_tie_net_1,held_data\[9\]
hold_data_buffer_9,spare_g3_buf_8_1,sg13g2_buf_8,X,-,hold_data_9
hold_data_diode_9,spare_g1_antennanp_0,sg13g2_antennanp,A,-,hold_data_9
hold_flop_1,spare_g0_sdfrbpq_1_3,sg13g2_sdfrbpq_1,D,spare_g0_tie_net_9,hold_d_1
hold_flop_1,spare_g0_sdfrbpq_1_3,sg13g2_sdfrbpq_1,CLK,spare_g0_tie_net_9,clknet_4_4_0_clk_smp_regs
hold_flop_1,spare_g0_sdfrbpq_1_3,sg13g2_sdfrbpq_1,RESET_B,spare_g0_tie_net_9,net13086
hold_flop_1,spare_g0_sdfrbpq_1_3,sg13g2_sdfrbpq_1,SCD,spare_g0_tie_net_9,hold_q_0
hold_flop_1,spare_g0_sdfrbpq_1_3,sg13g2_sdfrbpq_1,SCE,spare_g0_tie_net_9,hold_scan_enable
hold_flop_1,spare_g0_sdfrbpq_1_3,sg13g2_sdfrbpq_1,Q,-,hold_q_1
hold_mux_1,spare_g0_mux2_1_2,sg13g2_mux2_1,A0,spare_g0_tie_net_7,hold_data_10
hold_mux_1,spare_g0_mux2_1_2,sg13g2_mux2_1,A1,spare_g0_tie_net_7,hold_q_1
hold_mux_1,spare_g0_mux2_1_2,sg13g2_mux2_1,S,spare_g0_tie_net_7,net10460
hold_mux_1,spare_g0_mux2_1_2,sg13g2_mux2_1,X,-,hold_d_1
hold_data_buffer_10,spare_g3_buf_8_0,sg13g2_buf_8,A,spare_g3_tie_net_5,held_data\[10\]
hold_data_buffer_10,spare_g3_buf_8_0,sg13g2_buf_8,X,-,hold_data_10
hold_data_diode_10,spare_g0_antennanp_0,sg13g2_antennanp,A,-,hold_data_10
hold_flop_2,spare_g1_sdfrbpq_1_0,sg13g2_sdfrbpq_1,D,spare_g1_tie_net_6,hold_d_2
hold_flop_2,spare_g1_sdfrbpq_1_0,sg13g2_sdfrbpq_1,CLK,spare_g1_tie_net_6,clknet_4_4_0_clk_smp_regs
hold_flop_2,spare_g1_sdfrbpq_1_0,sg13g2_sdfrbpq_1,RESET_B,spare_g1_tie_net_6,net13086
hold_flop_2,spare_g1_sdfrbpq_1_0,sg13g2_sdfrbpq_1,SCD,spare_g1_tie_net_6,hold_q_1
hold_flop_2,spare_g1_sdfrbpq_1_0,sg13g2_sdfrbpq_1,SCE,spare_g1_tie_net_6,hold_scan_enable
hold_flop_2,spare_g1_sdfrbpq_1_0,sg13g2_sdfrbpq_1,Q,-,hold_q_2
hold_mux_2,spare_g1_mux2_1_0,sg13g2_mux2_1,A0,spare_g1_tie_net_4,hold_data_11
hold_mux_2,spare_g1_mux2_1_0,sg13g2_mux2_1,A1,spare_g1_tie_net_4,hold_q_2
hold_mux_2,spare_g1_mux2_1_0,sg13g2_mux2_1,S,spare_g1_tie_net_4,net10460
hold_mux_2,spare_g1_mux2_1_0,sg13g2_mux2_1,X,-,hold_d_2
hold_data_buffer_11,spare_g2_buf_8_0,sg13g2_buf_8,A,spare_g2_tie_net_3,held_data\[11\]
hold_data_buffer_11,spare_g2_buf_8_0,sg13g2_buf_8,X,-,hold_data_11
hold_data_diode_11,spare_g1_antennanp_1,sg13g2_antennanp,A,-,hold_data_11
hold_flop_3,spare_g0_sdfrbpq_1_0,sg13g2_sdfrbpq_1,D,spare_g0_tie_net_3,hold_d_3
hold_flop_3,spare_g0_sdfrbpq_1_0,sg13g2_sdfrbpq_1,CLK,spare_g0_tie_net_3,clknet_4_6_0_clk_smp_regs
hold_flop_3,spare_g0_sdfrbpq_1_0,sg13g2_sdfrbpq_1,RESET_B,spare_g0_tie_net_3,net13086
hold_flop_3,spare_g0_sdfrbpq_1_0,sg13g2_sdfrbpq_1,SCD,spare_g0_tie_net_3,hold_q_2
hold_flop_3,spare_g0_sdfrbpq_1_0,sg13g2_sdfrbpq_1,SCE,spare_g0_tie_net_3,hold_scan_enable
hold_flop_3,spare_g0_sdfrbpq_1_0,sg13g2_sdfrbpq_1,Q,-,hold_q_3
hold_mux_3,spare_g0_mux2_1_1,sg13g2_mux2_1,A0,spare_g0_tie_net_3,hold_data_12
hold_mux_3,spare_g0_mux2_1_1,sg13g2_mux2_1,A1,spare_g0_tie_net_3,hold_q_3
hold_mux_3,spare_g0_mux2_1_1,sg13g2_mux2_1,S,spare_g0_tie_net_3,net10460
hold_mux_3,spare_g0_mux2_1_1,sg13g2_mux2_1,X,-,hold_d_3
hold_data_buffer_12,spare_g2_buf_8_1,sg13g2_buf_8,A,spare_g2_tie_net_2,held_data\[12\]
hold_data_buffer_12,spare_g2_buf_8_1,sg13g2_buf_8,X,-,hold_data_12
hold_data_diode_12,spare_g0_antennanp_1,sg13g2_antennanp,A,-,hold_data_12
scan_chain,u_registers.first_loss\[1\]$_DFFE_PN0P_,sg13g2_sdfrbpq_1,SCD,_00592_,hold_q_3
scan_enable_buffer,spare_g0_buf_2_1,sg13g2_buf_2,A,spare_g0_tie_net_7,net16662
scan_enable_buffer,spare_g0_buf_2_1,sg13g2_buf_2,X,-,hold_scan_enable
run_buffer_0_0,spare_g0_buf_8_0,sg13g2_buf_8,A,spare_g0_tie_net_4,hold_q_0
run_buffer_0_0,spare_g0_buf_8_0,sg13g2_buf_8,X,-,hold_run_0_0
run_buffer_0_1,spare_g14_buf_8_0,sg13g2_buf_8,A,spare_g14_tie_net_0,hold_run_0_0
run_buffer_0_1,spare_g14_buf_8_0,sg13g2_buf_8,X,-,hold_run_0_1
run_buffer_0_2,spare_g36_buf_8_0,sg13g2_buf_8,A,spare_g36_tie_net_2,hold_run_0_1
run_buffer_0_2,spare_g36_buf_8_0,sg13g2_buf_8,X,-,hold_run_0_2
adapt_inverter_0,spare_g4_inv_1_0,sg13g2_inv_1,A,spare_g4_tie_net_4,net13167
adapt_inverter_0,spare_g4_inv_1_0,sg13g2_inv_1,Y,-,adapt_run_n_0
adapt_gate_0,spare_g4_nor2_1_0,sg13g2_nor2_1,A,spare_g4_tie_net_6,adapt_run_n_0
adapt_gate_0,spare_g4_nor2_1_0,sg13g2_nor2_1,B,spare_g4_tie_net_6,hold_run_0_2
adapt_gate_0,spare_g4_nor2_1_0,sg13g2_nor2_1,Y,-,adapt_gate_0
adapt_buffer_0,spare_g4_buf_2_0,sg13g2_buf_2,A,spare_g4_tie_net_0,adapt_gate_0
adapt_buffer_0,spare_g4_buf_2_0,sg13g2_buf_2,X,-,part_adapt_0
adapt_pin_0,u_part0,xpi_part,cfg_adapt,net13167,part_adapt_0
adapt_diode_0,spare_g4_antennanp_0,sg13g2_antennanp,A,-,hold_run_0_2
pin_diode_0,spare_g4_antennanp_1,sg13g2_antennanp,A,-,part_adapt_0
run_buffer_1_0,spare_g0_buf_8_1,sg13g2_buf_8,A,spare_g0_tie_net_5,hold_q_1
run_buffer_1_0,spare_g0_buf_8_1,sg13g2_buf_8,X,-,hold_run_1_0
run_buffer_1_1,spare_g5_buf_8_0,sg13g2_buf_8,A,spare_g5_tie_net_2,hold_run_1_0
run_buffer_1_1,spare_g5_buf_8_0,sg13g2_buf_8,X,-,hold_run_1_1
adapt_inverter_1,spare_g5_inv_1_0,sg13g2_inv_1,A,spare_g5_tie_net_3,net13171
adapt_inverter_1,spare_g5_inv_1_0,sg13g2_inv_1,Y,-,adapt_run_n_1
adapt_gate_1,spare_g5_nor2_1_0,sg13g2_nor2_1,A,spare_g5_tie_net_3,adapt_run_n_1
adapt_gate_1,spare_g5_nor2_1_0,sg13g2_nor2_1,B,spare_g5_tie_net_3,hold_run_1_1
adapt_gate_1,spare_g5_nor2_1_0,sg13g2_nor2_1,Y,-,adapt_gate_1
adapt_buffer_1,spare_g5_buf_2_0,sg13g2_buf_2,A,spare_g5_tie_net_1,adapt_gate_1
adapt_buffer_1,spare_g5_buf_2_0,sg13g2_buf_2,X,-,part_adapt_1
adapt_pin_1,u_part1,xpi_part,cfg_adapt,net13171,part_adapt_1
adapt_diode_1,spare_g5_antennanp_0,sg13g2_antennanp,A,-,hold_run_1_1
pin_diode_1,spare_g5_antennanp_1,sg13g2_antennanp,A,-,part_adapt_1
run_buffer_2_0,spare_g0_buf_8_2,sg13g2_buf_8,A,spare_g0_tie_net_2,hold_q_2
run_buffer_2_0,spare_g0_buf_8_2,sg13g2_buf_8,X,-,hold_run_2_0
run_buffer_2_1,spare_g9_buf_8_0,sg13g2_buf_8,A,spare_g9_tie_net_1,hold_run_2_0
run_buffer_2_1,spare_g9_buf_8_0,sg13g2_buf_8,X,-,hold_run_2_1
adapt_inverter_2,spare_g6_inv_1_0,sg13g2_inv_1,A,spare_g6_tie_net_3,net13164
adapt_inverter_2,spare_g6_inv_1_0,sg13g2_inv_1,Y,-,adapt_run_n_2
adapt_gate_2,spare_g6_nor2_1_0,sg13g2_nor2_1,A,spare_g6_tie_net_0,adapt_run_n_2
adapt_gate_2,spare_g6_nor2_1_0,sg13g2_nor2_1,B,spare_g6_tie_net_0,hold_run_2_1
adapt_gate_2,spare_g6_nor2_1_0,sg13g2_nor2_1,Y,-,adapt_gate_2
adapt_buffer_2,spare_g6_buf_2_0,sg13g2_buf_2,A,spare_g6_tie_net_4,adapt_gate_2
adapt_buffer_2,spare_g6_buf_2_0,sg13g2_buf_2,X,-,part_adapt_2
adapt_pin_2,u_part2,xpi_part,cfg_adapt,net13164,part_adapt_2
adapt_diode_2,spare_g6_antennanp_0,sg13g2_antennanp,A,-,hold_run_2_1
pin_diode_2,spare_g6_antennanp_1,sg13g2_antennanp,A,-,part_adapt_2
run_buffer_3_0,spare_g0_buf_8_3,sg13g2_buf_8,A,spare_g0_tie_net_1,hold_q_3
run_buffer_3_0,spare_g0_buf_8_3,sg13g2_buf_8,X,-,hold_run_3_0
run_buffer_3_1,spare_g15_buf_8_0,sg13g2_buf_8,A,spare_g15_tie_net_2,hold_run_3_0
run_buffer_3_1,spare_g15_buf_8_0,sg13g2_buf_8,X,-,hold_run_3_1
run_buffer_3_2,spare_g6_buf_8_0,sg13g2_buf_8,A,spare_g6_tie_net_1,hold_run_3_1
run_buffer_3_2,spare_g6_buf_8_0,sg13g2_buf_8,X,-,hold_run_3_2
run_buffer_3_3,spare_g37_buf_8_0,sg13g2_buf_8,A,spare_g37_tie_net_1,hold_run_3_2
run_buffer_3_3,spare_g37_buf_8_0,sg13g2_buf_8,X,-,hold_run_3_3
adapt_inverter_3,spare_g7_inv_1_0,sg13g2_inv_1,A,spare_g7_tie_net_6,net13161
adapt_inverter_3,spare_g7_inv_1_0,sg13g2_inv_1,Y,-,adapt_run_n_3
adapt_gate_3,spare_g7_nor2_1_0,sg13g2_nor2_1,A,spare_g7_tie_net_6,adapt_run_n_3
adapt_gate_3,spare_g7_nor2_1_0,sg13g2_nor2_1,B,spare_g7_tie_net_6,hold_run_3_3
adapt_gate_3,spare_g7_nor2_1_0,sg13g2_nor2_1,Y,-,adapt_gate_3
adapt_buffer_3,spare_g7_buf_2_0,sg13g2_buf_2,A,spare_g7_tie_net_6,adapt_gate_3
adapt_buffer_3,spare_g7_buf_2_0,sg13g2_buf_2,X,-,part_adapt_3
adapt_pin_3,u_part3,xpi_part,cfg_adapt,net13161,part_adapt_3
adapt_diode_3,spare_g7_antennanp_0,sg13g2_antennanp,A,-,hold_run_3_3
pin_diode_3,spare_g7_antennanp_1,sg13g2_antennanp,A,-,part_adapt_3
read_select_inverter,spare_g1_inv_4_0,sg13g2_inv_4,A,spare_g1_tie_net_3,_16907_
read_select_inverter,spare_g1_inv_4_0,sg13g2_inv_4,Y,-,control_select_n
read_select_gate,spare_g23_nor2_1_0,sg13g2_nor2_1,A,spare_g23_tie_net_2,control_select_n
read_select_gate,spare_g23_nor2_1_0,sg13g2_nor2_1,B,spare_g23_tie_net_2,u_bridge_sample.read_load
read_select_gate,spare_g23_nor2_1_0,sg13g2_nor2_1,Y,-,control_read_gate
read_select_buffer,spare_g23_buf_8_0,sg13g2_buf_8,A,spare_g23_tie_net_2,control_read_gate
read_select_buffer,spare_g23_buf_8_0,sg13g2_buf_8,X,-,control_read
read_select_diode_end,spare_g3_antennanp_2,sg13g2_antennanp,A,-,control_read
read_select_diode,spare_g23_antennanp_1,sg13g2_antennanp,A,-,control_select_n
read_back_gate_9,spare_g3_a21oi_1_0,sg13g2_a21oi_1,A1,spare_g3_tie_net_3,hold_run_0_0
read_back_gate_9,spare_g3_a21oi_1_0,sg13g2_a21oi_1,A2,spare_g3_tie_net_3,control_read
read_back_gate_9,spare_g3_a21oi_1_0,sg13g2_a21oi_1,B1,spare_g3_tie_net_3,_19694_
read_back_gate_9,spare_g3_a21oi_1_0,sg13g2_a21oi_1,Y,-,read_back_n_9
read_back_inverter_9,spare_g3_inv_1_0,sg13g2_inv_1,A,spare_g3_tie_net_5,read_back_n_9
read_back_inverter_9,spare_g3_inv_1_0,sg13g2_inv_1,Y,-,read_back_9
read_data_9,u_bridge_sample.read_data\[9\]$_DFF_P_,sg13g2_sdfrbpq_1,D,_19694_,read_back_9
read_back_diode_9,spare_g3_antennanp_0,sg13g2_antennanp,A,-,hold_run_0_0
read_back_gate_10,spare_g3_a21oi_1_1,sg13g2_a21oi_1,A1,spare_g3_tie_net_0,hold_run_1_0
read_back_gate_10,spare_g3_a21oi_1_1,sg13g2_a21oi_1,A2,spare_g3_tie_net_0,control_read
read_back_gate_10,spare_g3_a21oi_1_1,sg13g2_a21oi_1,B1,spare_g3_tie_net_1,_19664_
read_back_gate_10,spare_g3_a21oi_1_1,sg13g2_a21oi_1,Y,-,read_back_n_10
read_back_inverter_10,spare_g3_inv_1_1,sg13g2_inv_1,A,spare_g3_tie_net_5,read_back_n_10
read_back_inverter_10,spare_g3_inv_1_1,sg13g2_inv_1,Y,-,read_back_10
read_data_10,u_bridge_sample.read_data\[10\]$_DFF_P_,sg13g2_sdfrbpq_1,D,_19664_,read_back_10
read_back_diode_10,spare_g3_antennanp_1,sg13g2_antennanp,A,-,hold_run_1_0
read_back_gate_11,spare_g2_a21oi_1_1,sg13g2_a21oi_1,A1,spare_g2_tie_net_5,hold_run_2_0
read_back_gate_11,spare_g2_a21oi_1_1,sg13g2_a21oi_1,A2,spare_g2_tie_net_5,control_read
read_back_gate_11,spare_g2_a21oi_1_1,sg13g2_a21oi_1,B1,spare_g2_tie_net_5,_19665_
read_back_gate_11,spare_g2_a21oi_1_1,sg13g2_a21oi_1,Y,-,read_back_n_11
read_back_inverter_11,spare_g2_inv_1_1,sg13g2_inv_1,A,spare_g2_tie_net_4,read_back_n_11
read_back_inverter_11,spare_g2_inv_1_1,sg13g2_inv_1,Y,-,read_back_11
read_data_11,u_bridge_sample.read_data\[11\]$_DFF_P_,sg13g2_sdfrbpq_1,D,_19665_,read_back_11
read_back_diode_11,spare_g2_antennanp_0,sg13g2_antennanp,A,-,hold_run_2_0
read_back_gate_12,spare_g2_a21oi_1_0,sg13g2_a21oi_1,A1,spare_g2_tie_net_4,hold_run_3_0
read_back_gate_12,spare_g2_a21oi_1_0,sg13g2_a21oi_1,A2,spare_g2_tie_net_5,control_read
read_back_gate_12,spare_g2_a21oi_1_0,sg13g2_a21oi_1,B1,spare_g2_tie_net_5,_19666_
read_back_gate_12,spare_g2_a21oi_1_0,sg13g2_a21oi_1,Y,-,read_back_n_12
read_back_inverter_12,spare_g2_inv_1_0,sg13g2_inv_1,A,spare_g2_tie_net_2,read_back_n_12
read_back_inverter_12,spare_g2_inv_1_0,sg13g2_inv_1,Y,-,read_back_12
read_data_12,u_bridge_sample.read_data\[12\]$_DFF_P_,sg13g2_sdfrbpq_1,D,_19666_,read_back_12
read_back_diode_12,spare_g2_antennanp_2,sg13g2_antennanp,A,-,hold_run_3_0
run_diode_0_0,spare_g14_antennanp_0,sg13g2_antennanp,A,-,hold_run_0_0
run_diode_0_1,spare_g36_antennanp_0,sg13g2_antennanp,A,-,hold_run_0_1
run_diode_2_0,spare_g9_antennanp_0,sg13g2_antennanp,A,-,hold_run_2_0
run_diode_3_0,spare_g15_antennanp_0,sg13g2_antennanp,A,-,hold_run_3_0
run_diode_3_1,spare_g6_antennanp_2,sg13g2_antennanp,A,-,hold_run_3_1
run_diode_3_2,spare_g37_antennanp_0,sg13g2_antennanp,A,-,hold_run_3_2
run_diode_1_0,spare_g5_antennanp_2,sg13g2_antennanp,A,-,hold_run_1_0
adapt_run_diode_1,spare_g33_antennanp_0,sg13g2_antennanp,A,-,net13171
table_data_buffer_38,spare_g46_buf_8_0,sg13g2_buf_8,A,spare_g46_tie_net_1,net11061
table_data_buffer_38,spare_g46_buf_8_0,sg13g2_buf_8,X,-,table_data_38
table_data_38,u_table0.u_sram,RM_IHPSG13_1P_256x48_c2_bm_bist,A_DIN[38],net11061,table_data_38
table_data_diode_38,spare_g53_antennanp_1,sg13g2_antennanp,A,-,table_data_38
table_data_diode_38,spare_g53_antennanp_0,sg13g2_antennanp,A,-,table_data_38
