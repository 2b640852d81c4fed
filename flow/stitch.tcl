# Scan chain stitching by location, once the cells are placed
set db [ord::get_db]
set block [ord::get_db_block]

# The flop whose D a synchronizer's first stage drives, through buffers or inverters
proc second_stage {first} {
    set net [[$first findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getInst] ne $first ? $iterm : ""}
        }] ""]
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
            return $inst
        }
        set output [lsearch -inline -all -not [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : ""}
        }] ""]
        if {[llength $output] != 1} break
        set net [[lindex $output 0] getNet]
    }
    error "no second stage found behind synchronizer [$first getName]"
}

# Units
# A synchronizer's two stages stay next to each other in a chain, so that the
# first stage feeds only the second and never ends a chain.
set seconds {}
set units {}
foreach inst [scan_flops] {
    if {[string match *sync_meta_q* [$inst getName]]} {
        set second [second_stage $inst]
        dict set seconds $second 1
        lappend units [list $inst $second]
    }
}
foreach inst [scan_flops] {
    if {![string match *sync_meta_q* [$inst getName]] && ![dict exists $seconds $inst]} {
        lappend units [list $inst]
    }
}

# Order
# Both domains are walked in a serpentine over bands twice as many as the
# chains, pclk first, so that each chain covers about two bands.
set bands [expr {2 * $scan_chains}]
set die [$block getDieArea]
set band_height [expr {double([$die dy]) / $bands}]
set ordered {pclk {} clk {}}
foreach unit $units {
    set domain [clock_source [[lindex $unit 0] findITerm CLK]]
    if {$domain ni {pclk clk}} {
        error "scan flop [[lindex $unit 0] getName] has no clock from a port"
    }
    lassign [location [lindex $unit 0]] x y
    set band [expr {min($bands - 1, int($y / $band_height))}]
    set key [expr {$band % 2 ? [$die xMax] - $x : $x}]
    dict lappend ordered $domain [list $band $key $unit]
}
set sequence {}
foreach domain {pclk clk} {
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $ordered $domain]]] {
        lappend sequence [lindex $entry 2]
    }
}

# Chains of balanced length, never splitting a unit
set total 0
foreach unit $sequence { incr total [llength $unit] }
set chains {}
set chain {}
set length 0
set index 0
foreach unit $sequence {
    set target [expr {round(double($total) * ($index + 1) / $scan_chains)}]
    lappend chain $unit
    incr length [llength $unit]
    if {$length >= $target && $index < $scan_chains - 1} {
        lappend chains $chain
        set chain {}
        incr index
    }
}
lappend chains $chain

# Wiring
# A chain that passes from pclk to clk goes through a lockup latch that is
# transparent while pclk is low, which holds the last pclk bit for half a cycle.
set lockups {}
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    if {[string match scan_lockup_* $name]} { lappend lockups [$block findInst $name] }
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "chain\tflops\tlockups\tfirst\tlast"
for {set index 0} {$index < [llength $chains]} {incr index} {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous_domain pclk
    set flops {}
    set latches 0
    foreach unit [lindex $chains $index] {
        foreach inst $unit {
            set domain [clock_source [$inst findITerm CLK]]
            if {$previous_domain eq "pclk" && $domain eq "clk" && [llength $flops]} {
                if {![llength $lockups]} {
                    error "chain $index passes from pclk to clk with no lockup latch left"
                }
                set latch [lindex $lockups 0]
                set lockups [lrange $lockups 1 end]
                [$latch findITerm D] disconnect
                [$latch findITerm D] connect $previous
                set previous [odb::dbNet_create $block scan_lockup_net_$index]
                [$latch findITerm Q] connect $previous
                $latch setLocation {*}[location [lindex $flops end]]
                $latch setPlacementStatus PLACED
                incr latches
            }
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
            set previous_domain $domain
            lappend flops $inst
        }
    }

    # The chain end drives its scan_out through a buffer of its own
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL"} {
        set old [$driver getInst]
        $driver disconnect
        if {[llength [lsearch -all -inline -not [lmap iterm [$old getITerms] {
            expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"}
        }] 0]] == 0} {
            odb::dbInst_destroy $old
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[location [lindex $flops end]]
    $buffer setPlacementStatus PLACED
    puts $report "$index\t[llength $flops]\t$latches\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
}
close $report
if {[llength $lockups]} {
    error "[llength $lockups] lockup latches left unused"
}
global_connect
puts "stitched [llength $chains] chains of $total flops"
