# Shared procedures of the openroad stages
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
file mkdir $build_dir/reports

proc stage_path {name {extension odb}} {
    global build_dir
    return $build_dir/$name.$extension
}

# Liberty at both corners
# The SRAMs have only a typical view, which serves both corners and is derated
# by 10% in the SDC. STA keys libraries by name, so each corner reads its own
# renamed copy from the build folder.
proc corner_macro_lib {corner lib} {
    global build_dir
    file mkdir $build_dir/lib
    set name [file rootname [file tail $lib]]
    set copy $build_dir/lib/${name}_$corner.lib
    set file [open $lib]
    set text [read $file]
    close $file
    regsub {library\s*\(\s*[^)]+\)} $text "library(${name}_$corner)" text
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

proc read_corners {} {
    global corners corner_lib_tag vt_flavours macro_libs platform_dir
    source $platform_dir/liberty_suppressions.tcl
    # The kit's FF and SS views of some RVT gates split their arcs differently
    suppress_message STA 1111
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [stdcell_libs [dict get $corner_lib_tag $corner] $vt_flavours] {
            read_liberty -corner $corner $lib
        }
        foreach lib $macro_libs {
            read_liberty -corner $corner [corner_macro_lib $corner $lib]
        }
    }
}

proc load_stage {name} {
    read_db [stage_path $name]
    read_corners
}

proc write_stage {name} {
    write_db [stage_path $name]
}

# Repair never picks the kit's weak or fractional cells, or a flop without a scan twin
proc set_repair_dont_use {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set_dont_use [get_lib_cells */$pattern]
    }
}

proc set_parasitic_estimates {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # M8 and M9 carry only supply, but the grid analysis stops without their resistance
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_wire_rc -clock -layer M5
}

# Extracted parasitics of a routed stage, read into every corner
proc read_routed_parasitics {stage} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner [stage_path $stage spef]
    }
}

# Constraints
# Any STA warning while the SDC is read fails the stage, so a pattern that
# matches nothing stops the run instead of dropping its exception.
proc read_constraints {{mode func}} {
    global root_dir
    utl::teeStringBegin
    set failed [catch { read_sdc $root_dir/constraints/$mode.sdc } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "reading $mode.sdc: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "$mode.sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# The flow repairs with the scan enable free, so that it gets a buffer tree
# and the shift paths get hold repair. Sign-off holds it by case analysis in
# each mode, where it is static, so its own paths are held only to the shift
# period here. test_mode stays off, because it reaches only the reset
# synchronizers.
proc free_test_pins {} {
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    set_input_delay -clock clk 0 $scan_enable
    set_max_delay 10000 -ignore_clock_latency -from $scan_enable
    set_false_path -hold -from $scan_enable
}

# Asynchronous inputs carry a set_max_delay instead of an input delay, so the
# input delay check is left to the port budgets.
proc check_constraints {stage} {
    global build_dir
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    set file [open $build_dir/reports/${stage}_check_setup.txt w]
    puts $file $log
    close $file
    if {[regexp -line {^Warning: .*$} $log line]} {
        error "check_setup: $line"
    }
}

# Supply pins
proc check_supply_connections {{grid 1}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first [lindex $open 0]"
    }
    # The rails reach a cell only once it sits on a row
    if {$grid} {
        foreach net {VDD VSS} {
            check_power_grid -net $net
        }
    }
}

proc find_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    return $macros
}

# Macros fixed inside the core, unrotated, and apart by their halos
proc check_macros {} {
    global macro_halo
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($macro_halo * $dbu)}]
    set boxes {}
    foreach inst [find_macros] {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            error "macro $name has orientation [$inst getOrient]"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            set gap_x [expr {max($x0 - [$box xMax], [$box xMin] - $x1)}]
            set gap_y [expr {max($y0 - [$box yMax], [$box yMin] - $y1)}]
            if {$gap_x < 0 && $gap_y < 0} {
                error "macros $name and $other_name overlap"
            }
            # A stacked pair abuts and shares its halo
            set abutted [expr {($gap_x == 0 && $gap_y < 0) || ($gap_y == 0 && $gap_x < 0)}]
            if {!$abutted && max($gap_x, $gap_y) < 2 * $halo} {
                error "macros $name and $other_name are closer than their halos"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != 5} {
        error "found [llength $boxes] macros, expected 5"
    }
}

proc report_stage {stage} {
    global build_dir setup_corner
    set file $build_dir/reports/${stage}_timing.txt
    report_worst_slack -max > $file
    report_tns -max >> $file
    report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -format end >> $file
    report_checks -path_delay max -scenes $setup_corner -fields {slew cap input_pin fanout} -digits 1 >> $file
    report_design_area >> $file
    puts [format "%s: WNS %.1f ps, TNS %.0f ps at %s" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $setup_corner]
}

# The clock port behind a register's clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# Pins
# Work requests are spread along the north edge, payload on the west and
# egress on the east above the SRAM row, and the rest on the south edge, where
# the two clocks are fixed at the middle. The pin placer puts a port without a
# sink anywhere, so those are fixed on their own edge first. The placer keeps
# no constraints in the database, so every stage that places pins calls this.
set pin_sides {
    top {req_*}
    left {pay_*}
    right {egr_*}
    bottom {apb_* rst_n presetn scan_* test_mode clk pclk}
}

proc on_track {value offset} {
    return [expr {$offset + 0.048 * round(($value - $offset) / 0.048)}]
}

proc place_io {} {
    global macro_halo pin_sides
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_width [ord::dbu_to_microns [$die xMax]]
    set die_height [ord::dbu_to_microns [$die yMax]]
    set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
    set sram_top 0
    foreach inst [find_macros] {
        set sram_top [expr {max($sram_top, [ord::dbu_to_microns [[$inst getBBox] yMax]] + $macro_halo)}]
    }

    # Clocks
    set middle [expr {$die_width / 2}]
    place_pin -pin_name clk -layer M5 -location [list [on_track [expr {$middle - 1.0}] 0.012] 0.042] -pin_size {0.024 0.084}
    place_pin -pin_name pclk -layer M5 -location [list [on_track [expr {$middle + 1.0}] 0.012] 0.042] -pin_size {0.024 0.084}

    # Ports without a sink
    set next [dict create \
        top [on_track 2.0 0.012] \
        left [on_track [expr {$core_top - 2.0}] 0.012] \
        right [on_track [expr {$core_top - 2.0}] 0.012] \
        bottom [on_track [expr {$middle + 4.0}] 0.012]]
    set fixed {clk pclk}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || $name in {clk pclk}} continue
        if {[llength [[$bterm getNet] getITerms]]} continue
        lappend fixed $name
        set side ""
        dict for {edge patterns} $pin_sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set side $edge }
            }
        }
        set at [dict get $next $side]
        switch $side {
            top { place_pin -pin_name $name -layer M5 -location [list $at [expr {$die_height - 0.042}]] -pin_size {0.024 0.084} }
            bottom { place_pin -pin_name $name -layer M5 -location [list $at 0.042] -pin_size {0.024 0.084} }
            left { place_pin -pin_name $name -layer M4 -location [list 0.042 $at] -pin_size {0.084 0.024} }
            right { place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - 0.042}] $at] -pin_size {0.084 0.024} }
        }
        dict set next $side [expr {$side in {left right} ? $at - 0.384 : $at + 0.384}]
    }

    # The rest by the pin placer
    set regions [list top top:* left left:$sram_top-$core_top right right:$sram_top-$core_top bottom bottom:*]
    foreach {side region} $regions {
        set names [lmap name [port_names [dict get $pin_sides $side]] {
            expr {$name in $fixed ? [continue] : $name}
        }]
        set_io_pin_constraint -pin_names $names -region $region
    }
    place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] { get_full_name $port }]
}
