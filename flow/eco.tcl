# Timing ECO on the routed database: repair against extracted parasitics,
# then route the changed nets again
source [file join [file dirname [info script]] lib.tcl]
load_stage 7_route
set_parasitic_estimates
set ::clock_tree_built 1
read_constraints func
free_test_pins
set_repair_dont_use
unset_dont_use [get_lib_cells */HB*]
foreach corner $corners {
    read_spef -corner $corner [stage_path 7_route_$corner spef]
}
report_stage 8_eco_before

# Only new and resized cells may move
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 3
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/reports/8_eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/8_eco_antenna.rpt
check_supply_connections
check_constraints 8_eco
write_stage 8_eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
    write_spef -corner $corner [stage_path 8_eco_$corner spef]
}
report_stage 8_eco
set file $build_dir/reports/8_eco_timing.txt
report_worst_slack -min -scenes ff >> $file
report_checks -path_delay min -scenes ff -fields {slew cap input_pin fanout} -digits 1 >> $file
