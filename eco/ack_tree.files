# Files copied into release 1.1's patched tree, as they stood at 568f403
# Written by: make ack-tree-files (git ls-tree at that commit)
design.json
flow/setup.tcl
flow/synth.tcl
model/__init__.py
model/aes.py
model/gcm.py
model/gen_vectors.py
model/tse_model.py
rtl/sopot_tse.sv
rtl/sopot_tse_pkg.sv
rtl/tse_aes_round.sv
rtl/tse_aes_sbox.sv
rtl/tse_apb_regs.sv
rtl/tse_cipher.sv
rtl/tse_clock_gate.sv
rtl/tse_ctx_file.sv
rtl/tse_egress.sv
rtl/tse_fifo.sv
rtl/tse_ghash.sv
rtl/tse_icrc.sv
rtl/tse_keystream.sv
rtl/tse_qp_tables.sv
rtl/tse_req_intake.sv
rtl/tse_reset_sync.sv
rtl/tse_segmenter.sv
rtl/tse_skid.sv
rtl/tse_sram_256x128.sv
rtl/tse_sram_256x64.sv
rtl/tse_sync.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/reset_x_tb.sv
tb/sopot_tse_tb.sv
tb/tse_idle_checks.sv
tests/cases/bench/aba/beats.hex
tests/cases/bench/aba/layout.hex
tests/cases/bench/aba/payload.hex
tests/cases/bench/aba/records.hex
tests/cases/bench/aba/requests.hex
tests/cases/bench/aba/rows.hex
tests/cases/bench/contexts/beats.hex
tests/cases/bench/contexts/layout.hex
tests/cases/bench/contexts/payload.hex
tests/cases/bench/contexts/records.hex
tests/cases/bench/contexts/requests.hex
tests/cases/bench/contexts/rows.hex
tests/cases/bench/lengths/beats.hex
tests/cases/bench/lengths/layout.hex
tests/cases/bench/lengths/payload.hex
tests/cases/bench/lengths/records.hex
tests/cases/bench/lengths/requests.hex
tests/cases/bench/lengths/rows.hex
tests/cases/bench/rekey/beats.hex
tests/cases/bench/rekey/layout.hex
tests/cases/bench/rekey/payload.hex
tests/cases/bench/rekey/records.hex
tests/cases/bench/rekey/requests.hex
tests/cases/bench/rekey/rows.hex
tests/cases/bench/resets_apb/beats.hex
tests/cases/bench/resets_apb/layout.hex
tests/cases/bench/resets_apb/payload.hex
tests/cases/bench/resets_apb/records.hex
tests/cases/bench/resets_apb/requests.hex
tests/cases/bench/resets_apb/rows.hex
tests/cases/bench/resets_both/beats.hex
tests/cases/bench/resets_both/layout.hex
tests/cases/bench/resets_both/payload.hex
tests/cases/bench/resets_both/records.hex
tests/cases/bench/resets_both/requests.hex
tests/cases/bench/resets_both/rows.hex
tests/cases/bench/resets_command/beats.hex
tests/cases/bench/resets_command/layout.hex
tests/cases/bench/resets_command/payload.hex
tests/cases/bench/resets_command/records.hex
tests/cases/bench/resets_command/requests.hex
tests/cases/bench/resets_command/rows.hex
tests/cases/bench/resets_core/beats.hex
tests/cases/bench/resets_core/layout.hex
tests/cases/bench/resets_core/payload.hex
tests/cases/bench/resets_core/records.hex
tests/cases/bench/resets_core/requests.hex
tests/cases/bench/resets_core/rows.hex
tests/cases/bench/stalls/beats.hex
tests/cases/bench/stalls/layout.hex
tests/cases/bench/stalls/payload.hex
tests/cases/bench/stalls/records.hex
tests/cases/bench/stalls/requests.hex
tests/cases/bench/stalls/rows.hex
tests/cases/bench/tlast/beats.hex
tests/cases/bench/tlast/layout.hex
tests/cases/bench/tlast/payload.hex
tests/cases/bench/tlast/records.hex
tests/cases/bench/tlast/requests.hex
tests/cases/bench/tlast/rows.hex
tests/cases/bench/variant/beats.hex
tests/cases/bench/variant/layout.hex
tests/cases/bench/variant/payload.hex
tests/cases/bench/variant/records.hex
tests/cases/bench/variant/requests.hex
tests/cases/bench/variant/rows.hex
tests/cases/bench/workload/beats.hex
tests/cases/bench/workload/layout.hex
tests/cases/bench/workload/payload.hex
tests/cases/bench/workload/records.hex
tests/cases/bench/workload/requests.hex
tests/cases/bench/workload/rows.hex
tests/test_model.py
