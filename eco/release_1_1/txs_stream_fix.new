# register, cell, register beside it whose clock leaf it takes
u_stream_regs.u_config_crossing.status_loaded_reg SDFHx1_ASAP7_75t_L u_stream_regs.u_config_crossing.core_request_reg
u_stream_regs.u_config_crossing.u_loaded_sync.stage[0][0]_reg DFFHQNx1_ASAP7_75t_L u_stream_regs.u_config_crossing.u_request_sync.stage[0][0]_reg
u_stream_regs.u_config_crossing.u_loaded_sync.q_reg DFFHQNx1_ASAP7_75t_L u_stream_regs.u_config_crossing.u_request_sync.q_reg
