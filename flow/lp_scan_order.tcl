# Scan chains in clock-leaf order, once the tree is built
# In 1.1 no scan input fed from a flop on the same leaf needed a hold
# buffer, and 43% of those fed from another leaf did. The chains are cut
# again here so that each leaf's flops follow one another. The chain count,
# their balance, the pclk flops ahead of the lockup latch and the
# synchronizer pairs stay as stitch.tcl made them.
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

# Old order
# Every scan input is taken off its net first, so that a synchronizer's first
# stage feeds only its second again, and repair buffers that fed only the old
# order can be found and removed afterwards.
set old_nets {}
foreach inst [scan_flops] {
    set scan_input [$inst findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
}
set latch [$block findInst scan_lockup_0]
lappend old_nets [[$latch findITerm D] getNet]
[$latch findITerm D] disconnect

# Units: a synchronizer's two stages stay together, the first ahead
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

# Leaves in a serpentine over the same bands as stitch.tcl, flops in each
# leaf in the same walk
set bands [expr {2 * $scan_chains}]
set die [$block getDieArea]
set band_height [expr {double([$die dy]) / $bands}]
proc walk_key {x y} {
    global bands band_height die
    set band [expr {min($bands - 1, int($y / $band_height))}]
    return [list $band [expr {$band % 2 ? [$die xMax] - $x : $x}]]
}
set leaves {pclk {} clk {}}
foreach unit $units {
    set first [lindex $unit 0]
    set domain [clock_source [$first findITerm CLK]]
    if {$domain ni {pclk clk}} {
        error "scan flop [$first getName] has no clock from a port"
    }
    set leaf [[$first findITerm CLK] getNet]
    dict lappend leaves $domain [list [$leaf getName] $unit]
}
set sequence {}
foreach domain {pclk clk} {
    set groups {}
    foreach entry [dict get $leaves $domain] {
        dict lappend groups [lindex $entry 0] [lindex $entry 1]
    }
    set ordered {}
    dict for {leaf members} $groups {
        set sum_x 0
        set sum_y 0
        set keyed {}
        foreach unit $members {
            lassign [location [lindex $unit 0]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend keyed [list {*}[walk_key $x $y] $unit]
        }
        set count [llength $members]
        set key [walk_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        set inside [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
        lappend ordered [list {*}$key $inside]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $ordered]] {
        lappend sequence {*}[lindex $entry 2]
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

# Chain heads: the net that scan_in feeds through its port buffer
proc head_net {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return [[$inst findITerm Y] getNet]
            }
        }
    }
    return $net
}

# Rewire
set links {same 0 other 0}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set previous [head_net $index]
    set previous_leaf ""
    set previous_domain pclk
    set flops {}
    foreach unit [lindex $chains $index] {
        foreach inst $unit {
            set domain [clock_source [$inst findITerm CLK]]
            if {$previous_domain eq "pclk" && $domain eq "clk" && [llength $flops]} {
                [$latch findITerm D] connect $previous
                set previous [[$latch findITerm Q] getNet]
                $latch setLocation {*}[location [lindex $flops end]]
                # The latch takes the clock leaf of the flop it now sits by,
                # which is in the same clock: on the leaf it had, T15's latch
                # sat 190 um from its leaf buffer and saw 196 ps of slew.
                set pclk_leaf [[[lindex $flops end] findITerm CLK] getNet]
                if {[clock_source [$latch findITerm CLK]] ne "pclk" || [clock_source [[lindex $flops end] findITerm CLK]] ne "pclk"} {
                    error "lockup latch and the flop ahead of it are not both on pclk"
                }
                [$latch findITerm CLK] disconnect
                [$latch findITerm CLK] connect $pclk_leaf
                set previous_leaf ""
            }
            [$inst findITerm SI] connect $previous
            set leaf [[$inst findITerm CLK] getNet]
            if {$previous_leaf ne ""} {
                dict incr links [expr {$leaf eq $previous_leaf ? "same" : "other"}]
            }
            set previous [[$inst findITerm QN] getNet]
            set previous_leaf $leaf
            set previous_domain $domain
            lappend flops $inst
        }
    }
    set buffer [$block findInst scan_out_buffer_$index]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    $buffer setLocation {*}[location [lindex $flops end]]
}

# Buffers left driving nothing, back through their inputs
set removed 0
set pending $old_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend pending $input
}
puts "lp_scan_order: [llength $chains] chains of $total flops, [dict get $links same] links within a leaf,\
    [dict get $links other] across leaves, $removed buffers removed"
