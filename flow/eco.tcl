# Timing ECO on the routed database, against its extracted parasitics.
# flow/eco_route.tcl routes any cell that it adds.
source [file join [file dirname [info script]] lib.tcl]
load_stage 7_route
set_parasitic_estimates
# The route stage's SPEF, because extraction in this session would drop the
# router's patches ahead of the ECO's detailed route. It is read before the
# SDC, whose port budgets take their reference register from the tree's
# arrival times. Read the other way round in T6, the stage saw hold at
# +2.4 ps where sign-off found -3.5 ps on an input path.
read_routed_parasitics 7_route
set ::clock_tree_built 1
read_constraints func
free_test_pins
set_repair_dont_use
report_stage 8_eco_before

# Hold by threshold-voltage swaps
# A cell on a short path takes its next slower flavour (SLVT to LVT, LVT to
# RVT). The flavours share the footprint and the pin shapes, so a swap needs
# no new wire, and only hold misses that swaps cannot mend get buffers and
# a detailed route. A swap drops the SPEF of the cell's nets, so the swaps
# go in rounds, one cell per short path, and the SPEF is read again after
# each. A swap stands if the cell keeps 15 ps of setup slack, its output
# slews stay under the margin and a flop's own inputs lose no hold slack.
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

# Cells of each short path, endpoint side first, read out before any swap
# because a swap rebuilds the timing graph under the path objects
proc short_path_cells {margin} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
        set endpoint [get_property $path_end endpoint]
        set end_cell ""
        if {![catch {get_cells -of_objects $endpoint} cell] && [llength $cell]} {
            set end_cell [get_full_name $cell]
        }
        set cells {}
        foreach point [get_property $path_end points] {
            if {[catch {get_cells -quiet -of_objects [get_property $point pin]} cell] || ![llength $cell]} continue
            set name [get_full_name $cell]
            if {$name ne $end_cell && $name ni $cells} {
                lappend cells $name
            }
        }
        lappend paths [lreverse $cells]
    }
    return $paths
}

set swaps {}
set tried {}
for {set round 1} {$round <= 6} {incr round} {
    set batch {}
    foreach cells [short_path_cells $hold_margin] {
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
    read_routed_parasitics 7_route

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
        read_routed_parasitics 7_route
    }
    puts [format "eco: swap round %d, %d cells, %d undone, hold %.1f ps" $round [dict size $batch] $undone \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts "eco: [llength $swaps] threshold-voltage swaps"
set file [open $build_dir/reports/8_eco_swaps.txt w]
puts $file [join $swaps "\n"]
close $file

# Only new and resized cells may move
set block [ord::get_db_block]
set locked {}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Buffers and sizing, only where a miss is left after the swaps
# The resizer reads the SPEF's delays to find violations, but estimates the
# nets it changes from wire loads. The margins cover the route that follows
# any change: in T7 a full reroute turned +0.8 ps into -7.3 ps and added
# slews of up to 325 ps against 320 ps.
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "eco: after the swaps hold %.1f ps, setup %.1f ps, %d slew and %d capacitance misses" \
    $hold_worst $setup_worst $slew_misses $cap_misses]
global_route -start_incremental
if {$hold_worst < $hold_margin || $setup_worst < 0.0 || $slew_misses || $cap_misses} {
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin 10 -skip_buffer_removal
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# Nets of new, resized or moved cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed [$net getName] $net
    }
}

# Only the changed nets lose their wires. The detailed route runs in
# flow/eco_route.tcl, in a session of its own for each attempt.
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] nets changed"
global_route -end_incremental
check_supply_connections
check_constraints 8_eco
write_stage 8_eco_placed

set file [open $build_dir/reports/8_eco_changed_nets.txt w]
puts $file [join [dict keys $changed] "\n"]
close $file
