# Detailed route of the ECO, one attempt per session
source [file join [file dirname [info script]] lib.tcl]
load_stage 8_eco_placed
set block [ord::get_db_block]

# In T8 the router stopped on DRT-1231 (a pin without an access point) at
# the SI pin of a flop 13 um from the nearest new cell, on a net that the
# ECO never touched. Routed again in the same session, it started from the
# aborted run's markers and ended in a full reroute with 136 markers. So
# each attempt starts in a fresh session from the placed database, and the
# nets that earlier attempts named lose their wires as well.
set extra_file $build_dir/reports/8_eco_extra_nets.txt
set changed_file $build_dir/reports/8_eco_changed_nets.txt
proc read_names {path} {
    if {![file exists $path]} {
        return {}
    }
    set file [open $path]
    set names [split [string trim [read $file]] "\n"]
    close $file
    return [lsearch -all -inline -not -exact $names {}]
}
set changed [read_names $changed_file]
set extra [read_names $extra_file]

proc add_extra_nets {path names} {
    set file [open $path a]
    foreach name $names {
        puts $file $name
    }
    close $file
}

# Final reading on the ECO's own wires
proc report_eco {} {
    global build_dir
    read_routed_parasitics 8_eco
    set ::clock_tree_built 1
    read_constraints func
    free_test_pins
    report_stage 8_eco
    set file $build_dir/reports/8_eco_timing.txt
    report_worst_slack -min >> $file
    report_checks -path_delay min -scenes ff -fields {slew cap input_pin fanout} -digits 1 >> $file
}

# No wire to change: the routed database, with any threshold-voltage swaps,
# and the route stage's SPEF stand
if {![llength $changed]} {
    puts "eco_route: no net changed"
    write_stage 8_eco
    file copy -force [stage_path 7_route spef] [stage_path 8_eco spef]
    report_eco
    exit 0
}

# The last resort, a full reroute on the ECO's guides, is asked for by
# ECO_FULL_REROUTE and recorded in the log.
if {[info exists ::env(ECO_FULL_REROUTE)] && $::env(ECO_FULL_REROUTE) ne ""} {
    set extra {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend extra [$net getName]
        }
    }
    puts "eco_route: full reroute of [llength $extra] nets"
}
foreach name $extra {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_route: [llength $changed] changed nets, [llength $extra] more nets routed again"

set route_log $build_dir/reports/8_eco_route.log
set drc_file $build_dir/reports/8_eco_drc.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
set route [list detailed_route -output_drc $drc_file -verbose 1]
if {[catch {tee -file $route_log $route} message]} {
    if {$message ne "DRT-1231"} {
        error "eco_route: detailed route stopped: $message"
    }
    # Every net of the cell whose pin has no access point, clock excepted
    set names {}
    set file [open $route_log]
    foreach line [split [read $file] "\n"] {
        if {![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $line -> cell]} continue
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            error "eco_route: no cell $cell for DRT-1231"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                lappend names [$net getName]
            }
        }
    }
    close $file
    if {![llength $names]} {
        error "eco_route: DRT-1231 without a cell name in $route_log"
    }
    add_extra_nets $extra_file $names
    puts "eco_route: DRT-1231, [llength $names] nets for the next attempt"
    exit 3
}

# Markers left by the route: their nets are routed again in the next attempt
set names {}
set file [open $drc_file]
foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: no net $name in a marker"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend names $name
        }
    }
}
close $file
if {[llength $names]} {
    add_extra_nets $extra_file [lsort -unique $names]
    puts "eco_route: markers on [llength [lsort -unique $names]] nets, routed again in the next attempt"
    exit 4
}

check_antennas -report_file $build_dir/reports/8_eco_antenna.rpt
write_stage 8_eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path 8_eco spef]

report_eco
