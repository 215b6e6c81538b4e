u_apb_regs.drain$_DFFE_PP_	new	CONTROL.drain, loaded by a CONTROL write and cleared by the APB reset
u_apb_regs.drained_low_seen$_DFF_P_	new	guard of STATUS.drained, the synchronized drained value seen at 0 since drain rose
u_apb_regs.u_drained_sync.first_stage$_DFF_P_	new	first stage of the drained synchronizer into apb_clk
u_apb_regs.u_drained_sync.second_stage$_DFF_P_	new	second stage of the drained synchronizer into apb_clk
u_config_sync.drained$_DFF_P_	new	AND of the drained terms, every one a register output
u_config_sync.u_drain_sync.first_stage$_DFF_P_	new	first stage of the drain request synchronizer into clk
u_config_sync.u_drain_sync.second_stage$_DFF_P_	new	second stage of the drain request synchronizer into clk
u_input_queue.ready$_DFF_P_	changed	prim_ready is loaded low while the synchronized drain request is high
u_apb_regs.pslverr$_DFFE_PP_	changed	0x02C is inside the register map
u_apb_regs.prdata[0]$_DFFE_PP_	changed	bit 0 reads CONTROL.drain at 0x02C
u_apb_regs.prdata[3]$_DFFE_PP_	changed	bit 3 reads STATUS.drained
u_apb_regs.prdata[8]$_DFFE_PP_	changed	bit 8 reads INFO.revision, 1
