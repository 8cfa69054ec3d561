# status registers of the top's ring node, whose enable takes the synchronized flag
u_top_regs.ring_status*

# the flag and its synchronizer, which the patch adds
u_top_regs.u_crossing.status_loaded_reg
u_top_regs.u_crossing.u_loaded_sync.*
