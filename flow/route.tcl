# Detailed route on M2 to M7, then the routed timing at both corners
source [file join [file dirname [info script]] lib.tcl]
load_stage 7_grt
set_parasitic_estimates
set ::clock_tree_built 1
read_constraints func

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/reports/7_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/7_route_antenna.rpt
check_supply_connections
write_stage 7_route

# Routed timing
# The extraction rules give each corner's wire parasitics, read back one
# corner at a time.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
    write_spef -corner $corner [stage_path 7_route_$corner spef]
}
report_stage 7_route
set file $build_dir/reports/7_route_timing.txt
report_worst_slack -min -scenes ff >> $file
report_checks -path_delay min -scenes ff -fields {slew cap input_pin fanout} -digits 1 >> $file
