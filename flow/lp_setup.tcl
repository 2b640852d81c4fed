# Release 1.2 settings, sourced after setup.tcl

# Synthesis clock gates
# Registers that load under one enable share a gate in place of their
# recirculating muxes. Registers behind an RTL gate, in the APB unit or in a
# synchronizer keep the free clock. So do the request skid and payload
# boundary registers, which sit on port paths, and the four groups whose data
# inputs had less than 60 ps of setup slack at SS in 1.1 (11 to 56 ps), since
# a gate's enable must settle before the clock reaches the gate.
set clock_gate_master ICGx2_ASAP7_75t_L
set clock_gate_min_flops 8
set clock_gate_modules {
    tse_req_intake tse_segmenter tse_ctx_file tse_keystream tse_cipher tse_egress
    tse_qp_tables tse_sram_256x128 tse_sram_256x64
}
set clock_gate_port_registers {
    u_req_intake.entry_data_q*
    u_cipher.pay_data_q* u_cipher.pay_last_q*
}
set clock_gate_slack_registers {
    u_segmenter.slot_q* u_segmenter.aad_block*
    u_ctx_file.icrc_q*
    u_egress.icrc_final_q*
}

# Pins of release 1.1, written by scripts/pin_def.py
set pin_def views/sopot_tse_ack/sopot_tse_pins.def
