# Hold on the routed ECO by threshold-voltage swaps of its own cells
# The ECO's new cells were placed and repaired against estimated wires, so a
# short path through them can come out of the route a little under its hold
# margin. A swap to the next slower flavour keeps the footprint and the pin
# shapes, so it needs no new wire and the route's SPEF stays valid. Only
# cells that the ECO added are swapped, and 1.0 cells keep their masters.
# The procedures follow the 1.0 ECO's swaps (flow/eco.tcl), which stays as
# it is because the 1.0 database is frozen.
source [file join [file dirname [info script]] lib.tcl]
load_stage 8_eco
set_parasitic_estimates
read_routed_parasitics 8_eco
set ::clock_tree_built 1
read_constraints func
free_test_pins
set block [ord::get_db_block]

set file [open $build_dir/reports/ack_cells.txt]
set eco_cells {}
foreach name [split [string trim [read $file]] "\n"] {
    dict set eco_cells [string map {\\ ""} $name] 1
}
close $file

set hold_margin 4.0
set setup_guard 40.0
set slew_guard [expr {0.9 * 320.0}]

proc slower_master {name} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavour]} {
        return ""
    }
    set slower ${stem}[dict get {SL L L R} $flavour]
    if {![llength [get_lib_cells -quiet */$slower]]} {
        return ""
    }
    return $slower
}

proc output_figures {name} {
    set slack 1e9
    set slew 0.0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
            set slew [expr {max($slew, [get_property $load slew_max])}]
        }
    }
    return [list $slack $slew]
}

proc input_hold {name} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# ECO cells of each short path, launch side first, since the launching
# register's clock-to-output is what a swap lengthens most
proc short_path_eco_cells {margin} {
    global eco_cells
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
        set cells {}
        foreach point [get_property $path_end points] {
            if {[catch {get_cells -quiet -of_objects [get_property $point pin]} cell] || ![llength $cell]} continue
            set name [get_full_name $cell]
            if {[dict exists $eco_cells [string map {\\ ""} $name]] && $name ni $cells} {
                lappend cells $name
            }
        }
        lappend paths $cells
    }
    return $paths
}
report_stage 8_ack_swap_before
set swaps {}
set tried {}
for {set round 1} {$round <= 6} {incr round} {
    set batch {}
    foreach cells [short_path_eco_cells $hold_margin] {
        foreach name $cells {
            if {[dict exists $tried $name]} continue
            set master [get_property [get_cells $name] ref_name]
            set slower [slower_master $master]
            if {$slower eq ""} continue
            lassign [output_figures $name] slack slew
            if {$slack < $setup_guard} continue
            dict set tried $name 1
            dict set batch $name [list $master $slower [input_hold $name]]
            break
        }
    }
    if {![dict size $batch]} break
    dict for {name swap} $batch {
        replace_cell $name [lindex $swap 1]
    }
    read_routed_parasitics 8_eco

    set undone 0
    dict for {name swap} $batch {
        lassign $swap master slower hold_before
        lassign [output_figures $name] slack slew
        set hold_after [input_hold $name]
        if {$slack < 15.0 || $slew > $slew_guard || ($hold_after < $hold_margin && $hold_after < $hold_before)} {
            replace_cell $name $master
            incr undone
        } else {
            lappend swaps "$name $master $slower"
        }
    }
    if {$undone} {
        read_routed_parasitics 8_eco
    }
    puts [format "ack_swap: round %d, %d cells, %d undone, hold %.1f ps" $round [dict size $batch] $undone \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts "ack_swap: [llength $swaps] threshold-voltage swaps"
set file [open $build_dir/reports/ack_swaps.txt w]
puts $file [join $swaps "\n"]
close $file

report_stage 8_ack_swapped
set file $build_dir/reports/8_ack_swapped_timing.txt
report_worst_slack -min >> $file
report_checks -path_delay min -scenes ff -fields {slew cap input_pin fanout} -digits 1 >> $file
write_stage 8_ack_swapped
