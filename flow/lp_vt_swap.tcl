# Leakage recovery on the routed database by threshold-voltage swaps
# Cells with setup slack to spare at SS take their next slower flavour (SLVT
# to LVT, LVT to RVT). The flavours share footprint and pin shapes, so no
# wire changes and the ECO's SPEF stands. Only the slow corner is loaded,
# because a slower data cell can only gain hold slack. Clock-tree cells,
# clock gates and flops are left as they are, since a flop's flavour also
# moves its hold time.
source [file join [file dirname [info script]] lib.tcl]
set corners {ss}
load_stage 8_eco
set_parasitic_estimates
read_routed_parasitics 8_eco
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
report_stage 8_vt_before

# A swap stands if the cell keeps this much setup slack at SS and its
# output slews stay under the margin that the other stages keep
set slack_guard 20.0
set slew_guard [expr {0.9 * 320.0}]
# Cells are taken in rounds, from the most slack down. A swapped cell loads
# its driver a little more, which can cost paths that do not pass through
# it, so a round that takes the worst slack under the floor is undone whole
# and ends the swaps.
set thresholds {400 250 160 110 80 60}
set setup_floor [expr {min(10.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]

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

proc output_slew {inst} {
    set slew 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
            set slew [expr {max($slew, [get_property $load slew_max])}]
        }
    }
    return $slew
}

proc cell_slack {inst} {
    set slack 1e9
    foreach pin [get_pins -of_objects $inst] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}

# Candidates: logic, buffers and hold cells off the clock network
set candidates {}
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(SDF|DFF|DLL|ICG|TIE)} [$master getName]]} continue
    set clock 0
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock || [string match clkbuf* [$db_inst getName]]} continue
    lappend candidates $inst
}
puts "lp_vt_swap: [llength $candidates] candidate cells"

set swapped {}
set original {}
foreach threshold $thresholds {
    set batch {}
    foreach inst $candidates {
        set master [get_property $inst ref_name]
        set slower [slower_master $master]
        if {$slower eq "" || [cell_slack $inst] < $threshold} continue
        dict set batch $inst [list $master $slower]
    }
    if {![dict size $batch]} continue
    dict for {inst swap} $batch {
        replace_cell $inst [lindex $swap 1]
    }
    read_routed_parasitics 8_eco

    # Undo where a path got too tight
    set undone 0
    dict for {inst swap} $batch {
        if {[cell_slack $inst] < $slack_guard || [output_slew $inst] > $slew_guard} {
            replace_cell $inst [lindex $swap 0]
            incr undone
        } else {
            set name [get_full_name $inst]
            if {![dict exists $original $name]} {
                dict set original $name [lindex $swap 0]
            }
            dict set swapped $name [lindex $swap 1]
        }
    }
    if {$undone} {
        read_routed_parasitics 8_eco
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "lp_vt_swap: from %d ps, %d swaps, %d undone, setup %.1f ps" $threshold \
        [dict size $batch] $undone $worst]
    if {$worst < $setup_floor} {
        dict for {inst swap} $batch {
            set name [get_full_name $inst]
            if {[dict exists $swapped $name] && [dict get $swapped $name] eq [lindex $swap 1]} {
                replace_cell $inst [lindex $swap 0]
                if {[dict get $original $name] eq [lindex $swap 0]} {
                    dict unset swapped $name
                } else {
                    dict set swapped $name [lindex $swap 0]
                }
            }
        }
        read_routed_parasitics 8_eco
        puts [format "lp_vt_swap: round from %d ps undone whole, setup %.1f ps" $threshold \
            [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        break
    }
}

set file [open $build_dir/reports/8_vt_swaps.txt w]
dict for {name master} $swapped {
    puts $file "$name $master"
}
close $file
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
puts "lp_vt_swap: [dict size $swapped] cells swapped, flavours now $flavours"
report_stage 8_vt
write_stage 8_vt
file copy -force [stage_path 8_eco spef] [stage_path 8_vt spef]
