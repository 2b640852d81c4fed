# Registers whose next state the acknowledge-interval patch changes or adds,
# named as synthesis names them, without the flop-type suffix

# New: staging, SRAM read data, lookup field, AckReq
u_apb_regs.stage_ack_interval[0]
u_apb_regs.stage_ack_interval[1]
u_qp_tables.u_qpcfg_sram.rdata[59]
u_qp_tables.u_qpcfg_sram.rdata[60]
u_req_intake.msg_ack_interval[0]
u_req_intake.msg_ack_interval[1]
u_segmenter.ack_req_q

# Changed: QPCFG read data, qpcfg row write data, header byte 56 bit 7
u_apb_regs.apb_prdata[27]
u_apb_regs.apb_prdata[28]
u_qp_tables.u_qpcfg_sram.wdata_q[59]
u_qp_tables.u_qpcfg_sram.wdata_q[60]
u_segmenter.slot_q[0][455]
u_segmenter.slot_q[1][455]
