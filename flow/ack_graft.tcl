# Acknowledge-interval ECO: the patched registers' cones grafted into the
# routed, repaired and unfilled 1.0 database. Every 1.0 cell stays where it is.
source [file join [file dirname [info script]] lib.tcl]
set base_dir [file normalize $::env(ECO_BASE_DIR)]
read_db $base_dir/8_eco.odb
read_corners
set_parasitic_estimates
set block [ord::get_db_block]
set db [ord::get_db]
global_route -start_incremental

# Cones from flow/ack_cone.py
source $build_dir/ack_cone.tcl
set file [open $build_dir/ack_flops.txt]
set patched_flops [split [string trim [read $file]] "\n"]
close $file

# Every register of the patched netlist is in the 1.0 database or is new
set new_registers {}
set changed_registers {}
foreach entry $eco_registers {
    set name [lindex $entry 0]
    if {[$block findInst $name] eq "NULL"} {
        lappend new_registers $name
    } else {
        lappend changed_registers $name
    }
}
set missing {}
foreach name $patched_flops {
    if {[$block findInst $name] eq "NULL" && $name ni $new_registers} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "ack_graft: [llength $missing] registers of the patched netlist are neither in 1.0 nor changed, first [lindex $missing 0]"
}

# 1.0 state, for the checks at the end
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# New registers, as scan flops
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set created {}
foreach name $new_registers {
    set inst [odb::dbInst_create $block $flop_master $name]
    dict set created $name $inst
}

# A new net's name from a cell or pin name, without the flop type that
# synthesis appends, the escapes and the bus brackets, which parasitics and
# netlist writers would otherwise read as bus bits
proc plain_name {name} {
    set name [lindex [split [string map {\\ ""} $name] \$] 0]
    return [string trimright [string map {. _ [ _ ] _} $name] _]
}

# Cone references to nets of the 1.0 database
# A port is read behind its input buffer, as every 1.0 load reads it.
proc reference_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        register {
            set inst [$block findInst $name]
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [plain_name eco_ack_$name]]
                $iterm connect $net
            }
            return $net
        }
        port {
            set net [[$block findBTerm $name] getNet]
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
        macro {
            set iterm [[$block findInst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [plain_name eco_ack_${name}_$pin]]
                $iterm connect $net
            }
            return $net
        }
    }
    error "ack_graft: unknown reference $reference"
}

# Gates
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ack_graft: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict set created $name $inst
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}

# Register inputs
set old_d_nets {}
foreach entry $eco_registers {
    lassign $entry name clock reference
    set d [[$block findInst $name] findITerm D]
    set old [$d getNet]
    if {$old ne "NULL"} {
        $d disconnect
        lappend old_d_nets $old
    }
    $d connect [reference_net $reference]
}

# Dead gates
# A gate whose outputs drive nothing any more goes, and so on back through
# its inputs. Registers, macros and the ports' own nets stay.
set removed {}
set touched {}
set pending $old_d_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match *DFF* $master] || [string match SDF* $master] || [string match DLL* $master]} continue
    set others [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net ? $iterm : [continue]}
    }]
    if {[llength $others]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed [list [$inst getName] $master]
    foreach input $inputs {
        dict set touched [$input getName] 1
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
}
puts "ack_graft: [llength $new_registers] new and [llength $changed_registers] changed registers, [llength $eco_cells] gates added, [llength $removed] gates removed"

# Placement
# Each new cell starts at the mean of the cells that it shares a net with,
# worked out a few times over so that chains of new gates spread between their
# fixed ends, and the legalizer then moves only the new cells.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [location $inst]
}

set positions {}
set neighbours {}
foreach {name inst} $created {
    set fixed {}
    set movable {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $created [$other_inst getName]]} {
                lappend movable [$other_inst getName]
            } else {
                lappend fixed [pin_point $other]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    dict set neighbours $name [list $fixed $movable]
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach name [dict keys $created] {
    set fixed [lindex [dict get $neighbours $name] 0]
    if {[llength $fixed]} {
        set x 0.0
        set y 0.0
        foreach point $fixed { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
        dict set positions $name [list [expr {$x / [llength $fixed]}] [expr {$y / [llength $fixed]}]]
    } else {
        dict set positions $name $centre
    }
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach name [dict keys $created] {
        lassign [dict get $neighbours $name] fixed movable
        set points $fixed
        foreach other $movable { lappend points [dict get $positions $other] }
        if {![llength $points]} continue
        set x 0.0
        set y 0.0
        foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
        dict set positions $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
dict for {name inst} $created {
    lassign [dict get $positions $name] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
    if {[dict exists $created [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Clock and scan hookup
# A new register takes the leaf clock net of the nearest 1.0 register on the
# same clock that no clock gate drives. It joins a scan chain just ahead of a
# 1.0 register of its clock, on the chain that is then shortest, and the two
# pclk staging registers go on chain 0 just ahead of its lockup latch.
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found $iterm
        } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
            lappend found $iterm
        } elseif {[string match scan_out_buffer_* [$inst getName]]} {
            lappend found $iterm
        } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# Chains as 1.0 left them, traced from scan_in
set chain_of {}
set chain_length {}
set predecessor {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set previous ""
    while 1 {
        set loads [scan_loads $net 10]
        if {[llength $loads] != 1} {
            set seen [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName]) }]
            error "ack_graft: chain $index forks or breaks after $length registers ($previous), at net [$net getName]: [join $seen {, }]"
        }
        set iterm [lindex $loads 0]
        set inst [$iterm getInst]
        if {[string match scan_out_buffer_* [$inst getName]]} break
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr length
            dict set chain_of [$inst getName] $index
            dict set predecessor [$inst getName] $previous
            set previous [$inst getName]
            set net [[$inst findITerm QN] getNet]
        } else {
            set previous [$inst getName]
            set net [[$inst findITerm Q] getNet]
        }
    }
    dict set chain_length $index $length
}
puts "ack_graft: 1.0 chains [dict values $chain_length]"

set domain_of {}
foreach entry $eco_registers {
    dict set domain_of [lindex $entry 0] [lindex $entry 1]
}

proc clock_gated {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return 0
}

# 1.0 registers by clock, with their leaf clock nets
set candidates {pclk {} clk {}}
foreach inst [scan_flops] {
    set name [$inst getName]
    if {[dict exists $created $name] || ![dict exists $chain_of $name]} continue
    set clock_pin [$inst findITerm CLK]
    if {[clock_gated $clock_pin]} continue
    set domain [clock_source $clock_pin]
    if {$domain ni {pclk clk}} continue
    dict lappend candidates $domain $inst
}

proc insert_ahead {new next_iterm} {
    set net [$next_iterm getNet]
    [$new findITerm SI] connect $net
    $next_iterm disconnect
    $next_iterm connect [[$new findITerm QN] getNet]
}

proc nearest {point insts} {
    set best ""
    set best_distance 1e18
    foreach inst $insts {
        set d [distance $point [location $inst]]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}

set lockup [$block findInst scan_lockup_0]
set hookup {}
foreach name $new_registers {
    set inst [dict get $created $name]
    set domain [dict get $domain_of $name]
    set here [location $inst]
    if {[[$inst findITerm QN] getNet] eq "NULL"} {
        [$inst findITerm QN] connect [odb::dbNet_create $block [plain_name eco_ack_$name]]
    }

    # Clock
    set leaf [nearest $here [dict get $candidates $domain]]
    [$inst findITerm CLK] connect [[$leaf findITerm CLK] getNet]

    # Scan
    if {$domain eq "pclk"} {
        set next [$lockup findITerm D]
        set chain 0
        set enable_from [nearest $here [dict get $candidates pclk]]
    } else {
        set longest [tcl::mathfunc::max {*}[dict values $chain_length]]
        set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
        set allowed {}
        foreach inst_candidate [dict get $candidates clk] {
            set candidate_name [$inst_candidate getName]
            set chain [dict get $chain_of $candidate_name]
            if {$chain == 0 || [dict get $chain_length $chain] > $shortest} continue
            set previous [dict get $predecessor $candidate_name]
            if {$previous eq "" || [string match *sync_meta_q* $previous] || [string match scan_lockup_* $previous]} continue
            lappend allowed $inst_candidate
        }
        set anchor [nearest $here $allowed]
        set chain [dict get $chain_of [$anchor getName]]
        set next [$anchor findITerm SI]
        set enable_from $anchor
    }
    [$inst findITerm SE] connect [[$enable_from findITerm SE] getNet]
    insert_ahead $inst $next
    dict incr chain_length $chain
    lappend hookup [list $name $chain [[$next getInst] getName] [[[$inst findITerm CLK] getNet] getName]]
}
puts "ack_graft: chains after hookup [dict values $chain_length]"
global_connect
check_supply_connections 0

# Records
set file [open $build_dir/reports/ack_graft.txt w]
puts $file "# register\tchain\tahead of\tclock net"
foreach entry $hookup {
    puts $file [join $entry "\t"]
}
puts $file "# removed\tmaster"
foreach entry $removed {
    puts $file [join $entry "\t"]
}
close $file
set file [open $build_dir/reports/ack_removed.txt w]
puts $file [join [lmap entry $removed { lindex $entry 0 }] "\n"]
close $file

# Timing of the grafted logic
# The 1.0 nets keep the 1.0 route's parasitics, and the new nets get
# estimates from their placement.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $base_dir/8_eco.spef
}
set ::clock_tree_built 1
read_constraints func
free_test_pins
set_repair_dont_use
report_stage 8_ack_grafted

# Repair
# Only the new cells and the nets that reach them may change. Every other
# cell and net of 1.0 is marked dont_touch for the resizer.
set new_nets {}
dict for {name inst} $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set new_nets [$net getName] 1
        }
    }
}
set marked_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $created [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend marked_insts $inst
    }
}
set marked_nets {}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend marked_nets $net
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $created [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10 -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 4.0
detailed_placement
check_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $marked_insts {
    $inst setDoNotTouch 0
}
foreach net $marked_nets {
    $net setDoNotTouch 0
}
global_connect
report_stage 8_ack_repaired

# Nets whose pins changed lose their wires
set changed $touched
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] &&
        [lrange [dict get $start_cells $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}
foreach entry $hookup {
    lassign $entry name chain next
    foreach iterm [[$block findInst $next] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}
set names {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend names $name
}
global_route -end_incremental
check_supply_connections
check_constraints 8_eco

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set file [open $build_dir/reports/ack_cells.txt w]
puts $file [join [lsort $added] "\n"]
close $file
puts "ack_graft: [llength $added] cells added, [llength $removed] removed"

set file [open $build_dir/reports/8_eco_changed_nets.txt w]
puts $file [join [lsort $names] "\n"]
close $file
puts "ack_graft: [llength $names] nets to route"
write_stage 8_eco_placed
