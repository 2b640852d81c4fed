# Global and detailed routing on M1 to M7
source [file join [file dirname [info script]] lib.tcl]
load_stage 6_cts
set_parasitic_estimates
set ::clock_tree_built 1
read_constraints func
set_repair_dont_use

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build_dir/reports/7_route_congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1
check_supply_connections
write_stage 7_route
