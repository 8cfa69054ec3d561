# status registers of the ring node, whose enable takes the synchronized flag
u_stream_regs.fill_status*
u_stream_regs.tokens_status*
u_stream_regs.dropped_status*
u_stream_regs.ready_low_status*

# the flag and its synchronizer, which the patch adds
u_stream_regs.u_config_crossing.status_loaded_reg
u_stream_regs.u_config_crossing.u_loaded_sync.*
