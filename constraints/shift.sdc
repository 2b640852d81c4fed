# sopot_tse scan shift mode (times in ps, loads in fF)

# Clocks
# The tester drives both clock pins from its scan clock, so the two clocks are
# in phase here and every path between them is timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test pins
# Scan enable stays high through the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode stays high through all of test, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {rst_n presetn req_* pay_* egr_* apb_* scan_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Scan chains
# The stitcher fills the chains from the pclk flops first, so chain 0 starts
# on pclk and every chain ends on clk.
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Functional ports
# They hold still during shift, but the flops that capture them are timed on
# the shift clocks with the functional budgets.
set_input_delay {*}$core_outside -max 380 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_outside -max 380 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]
set_input_delay {*}$core_outside -max 420 [get_ports -filter "direction == input" pay_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" pay_*]
set_output_delay {*}$core_outside -max 420 [get_ports pay_tready]
set_output_delay {*}$core_outside -min 0 [get_ports pay_tready]
set_input_delay {*}$core_outside -max 500 [get_ports egr_tready]
set_input_delay {*}$core_outside -min 0 [get_ports egr_tready]
set_output_delay {*}$core_outside -max 500 [get_ports -filter "direction == output" egr_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" egr_*]
set_input_delay {*}$apb_outside -max 2500 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_outside -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb_outside -max 2500 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_outside -min 0 [get_ports -filter "direction == output" apb_*]

# Resets
# With test_mode high, rst_n reaches the flops' synchronous resets directly.
# It changes only between shift and capture, so it is bounded to one shift
# period and has no hold relation.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# Same reason as above, for the core reset.
set_false_path -hold -from [get_ports rst_n]
# Same reason as above, for presetn and the APB flops.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# Same reason as above, for the APB reset.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# Both clocks come from the tester in shift, but every scan flop then takes
# its SI, so the functional paths between the clocks capture nothing and
# keep the bounds they have in function. Each first stage of a two-flop
# synchronizer is bounded to one core period.
# The APB slave holds every synchronizer on pclk, and the rest are on clk.
set pclk_sync_stages [get_cells -hierarchical *u_apb_regs.*sync_meta_q*]
set clk_sync_stages [get_cells -hierarchical -filter "full_name !~ *u_apb_regs.*" *sync_meta_q*]
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to $clk_sync_stages
# Same reason as above, for the synchronizers clocked by pclk.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to $pclk_sync_stages
# A synchronizer's first stage samples an asynchronous level, so it has no hold relation.
set_false_path -hold -from [get_clocks pclk] -to $clk_sync_stages
# Same reason as above, for the synchronizers clocked by pclk.
set_false_path -hold -from [get_clocks clk] -to $pclk_sync_stages

# The staging registers and the command bits are held from the COMMAND write
# until the core acknowledges it, and the core reads them only after the
# request has passed its synchronizer. Their paths into the core are bounded
# to one core period, which the two synchronizer cycles cover.
set held_registers [get_cells -hierarchical {*u_apb_regs.stage_* *u_apb_regs.cmd_commit* *u_apb_regs.cmd_clear*}]
set_max_delay 941 -ignore_clock_latency -from $held_registers -to [get_clocks clk]
# The held registers do not change while the core reads them, so they have no hold relation.
set_false_path -hold -from $held_registers -to [get_clocks clk]
