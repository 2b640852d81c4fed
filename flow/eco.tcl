# One timing ECO round on the routed database
source [file join [file dirname [info script]] lib.tcl]
load_stage 7_route
set_parasitic_estimates
set ::clock_tree_built 1
read_constraints func
set_repair_dont_use
estimate_parasitics -global_routing

# Only new and resized cells may move
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/9_eco_drc.rpt
global_connect
check_supply_connections
check_constraints 9_eco
report_stage 9_eco
write_stage 9_eco
