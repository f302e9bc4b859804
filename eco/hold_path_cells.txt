u_regs.u_mesh.entry_data\[61\]$_SDFF_PP0_
u_arbiter.op_l\[39\]$_SDFF_PP0_
clkbuf_0_mesh_clk
clkbuf_1_1__f_mesh_clk
clkbuf_leaf_19_mesh_clk
clkdelay_u_regs_u_mesh_u_entry_data_gate_u_icg_0
u_regs.u_mesh.u_entry_data_gate.u_icg
clkbuf_0_u_regs.u_mesh.entry_data_clk
clkbuf_3_7__f_u_regs.u_mesh.entry_data_clk
delaybuf_8_mesh_clk
delaybuf_7_mesh_clk
delaybuf_6_mesh_clk
clkbuf_leaf_10_mesh_clk
u_arbiter.u_op_l_gate.u_icg
clkbuf_0_u_arbiter.op_l_clk
clkbuf_3_4__f_u_arbiter.op_l_clk
