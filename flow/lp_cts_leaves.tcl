# Leaves of the gated trees, dealt out again by place
# The tree builder lays each gate's tree out as an H-tree over the bounding
# box of the gate's flops. Where one gate's flops lie in groups far apart
# (T15: one queue's counter and length registers in the context file,
# 80 um apart), leaf buffers land between the groups and drive flops up to
# 135 um away, and after route those clock pins saw up to 148 ps of slew at
# TT. Every leaf under one gate carries the same clock, so here the gate's
# flops are dealt out again to the nearest leaf, no leaf taking more flops
# than a capacity, and each leaf moves to the middle of its flops; a few
# rounds of this (k-means with a capacity, started farthest first) settle.
# A leaf may take 24 flops, or as many as the builder's largest leaf in that
# tree if more: a BUFx16f leaf drives that many clock pins with little slew
# when they are near (1.1's leaves drove up to 18, at 30.7 ps at most).
# Trees rooted at a port are left as the builder made them.

# A clock buffer that the tree builder inserted
proc cts_buffer {inst} {
    return [string match clkbuf_* [$inst getName]]
}

# The loads of a net, as instance terminals
proc net_loads {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# The net at the top of a leaf's chain of tree buffers
proc tree_root {leaf} {
    set net [[$leaf findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![cts_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc regroup_gated_leaves {{rounds 8} {min_capacity 24}} {
    set block [ord::get_db_block]
    set dbu [ord::microns_to_dbu 1.0]

    # Leaves: tree buffers whose loads are all sinks, grouped by the gate above
    set groups {}
    foreach inst [$block getInsts] {
        if {![cts_buffer $inst]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set loads [net_loads $net]
        if {![llength $loads]} continue
        if {[llength [lmap iterm $loads { expr {[cts_buffer [$iterm getInst]] ? 1 : [continue]} }]]} continue
        set root [tree_root $inst]
        if {$root eq "NULL" || [llength [$root getBTerms]]} continue
        set driver [$root getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        dict lappend groups [$root getName] $inst
    }

    set moved_total 0
    set worst_before 0.0
    set worst_after 0.0
    dict for {root leaves} $groups {
        if {[llength $leaves] < 2} continue
        # Sinks and the largest leaf
        set sinks {}
        set capacity $min_capacity
        set sx 0.0
        set sy 0.0
        foreach leaf $leaves {
            set loads [net_loads [[$leaf findITerm Y] getNet]]
            set capacity [expr {max($capacity, [llength $loads])}]
            set here [location $leaf]
            foreach iterm $loads {
                set place [location [$iterm getInst]]
                lappend sinks [list $iterm $place $leaf]
                set sx [expr {$sx + [lindex $place 0]}]
                set sy [expr {$sy + [lindex $place 1]}]
                set worst_before [expr {max($worst_before, [manhattan $here $place] / double($dbu))}]
            }
        }
        set count [llength $leaves]

        # Starting centres, farthest first: the sink farthest from the
        # middle, then each time the sink farthest from the centres chosen,
        # so that a small group of flops far from the rest gets a leaf
        set middle [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
        set nearest [lmap sink $sinks { manhattan [lindex $sink 1] $middle }]
        set centres {}
        while {[llength $centres] < $count} {
            set far 0
            for {set s 1} {$s < [llength $sinks]} {incr s} {
                if {[lindex $nearest $s] > [lindex $nearest $far]} { set far $s }
            }
            set centre [lindex $sinks $far 1]
            lappend centres $centre
            if {[llength $centres] == 1} {
                set nearest [lmap sink $sinks { manhattan [lindex $sink 1] $centre }]
            } else {
                for {set s 0} {$s < [llength $sinks]} {incr s} {
                    lset nearest $s [expr {min([lindex $nearest $s], [manhattan [lindex $sinks $s 1] $centre])}]
                }
            }
        }

        for {set round 0} {$round < $rounds} {incr round} {
            # Nearest leaf first, within the capacity
            set pairs {}
            for {set s 0} {$s < [llength $sinks]} {incr s} {
                set place [lindex $sinks $s 1]
                for {set c 0} {$c < $count} {incr c} {
                    lappend pairs [list [manhattan $place [lindex $centres $c]] $s $c]
                }
            }
            set owner [lrepeat [llength $sinks] -1]
            set taken [lrepeat $count 0]
            foreach pair [lsort -real -index 0 $pairs] {
                lassign $pair distance s c
                if {[lindex $owner $s] >= 0 || [lindex $taken $c] >= $capacity} continue
                lset owner $s $c
                lset taken $c [expr {[lindex $taken $c] + 1}]
            }
            # A leaf left without a sink takes the nearest sink of a leaf with two or more
            for {set c 0} {$c < $count} {incr c} {
                if {[lindex $taken $c] > 0} continue
                set best ""
                set best_distance 1e30
                for {set s 0} {$s < [llength $sinks]} {incr s} {
                    set other [lindex $owner $s]
                    if {[lindex $taken $other] < 2} continue
                    set distance [manhattan [lindex $sinks $s 1] [lindex $centres $c]]
                    if {$distance < $best_distance} {
                        set best $s
                        set best_distance $distance
                    }
                }
                if {$best eq ""} continue
                set other [lindex $owner $best]
                lset taken $other [expr {[lindex $taken $other] - 1}]
                lset owner $best $c
                lset taken $c 1
            }
            # Each leaf to the middle of its sinks
            set sums [lrepeat $count {0.0 0.0}]
            for {set s 0} {$s < [llength $sinks]} {incr s} {
                set c [lindex $owner $s]
                lassign [lindex $sums $c] sx sy
                lassign [lindex $sinks $s 1] x y
                lset sums $c [list [expr {$sx + $x}] [expr {$sy + $y}]]
            }
            for {set c 0} {$c < $count} {incr c} {
                if {[lindex $taken $c] == 0} continue
                lassign [lindex $sums $c] sx sy
                lset centres $c [list [expr {$sx / [lindex $taken $c]}] [expr {$sy / [lindex $taken $c]}]]
            }
        }

        # Each centre to the leaf buffer nearest to it, so that the wires
        # from the tree above stay short
        set pairs {}
        for {set l 0} {$l < $count} {incr l} {
            set here [location [lindex $leaves $l]]
            for {set c 0} {$c < $count} {incr c} {
                lappend pairs [list [manhattan $here [lindex $centres $c]] $l $c]
            }
        }
        set leaf_of [lrepeat $count ""]
        set used {}
        foreach pair [lsort -real -index 0 $pairs] {
            lassign $pair distance l c
            if {[lindex $leaf_of $c] ne "" || [dict exists $used $l]} continue
            lset leaf_of $c [lindex $leaves $l]
            dict set used $l 1
        }

        # Rewire and move
        set moved 0
        for {set s 0} {$s < [llength $sinks]} {incr s} {
            lassign [lindex $sinks $s] iterm place old
            set leaf [lindex $leaf_of [lindex $owner $s]]
            if {$leaf ne $old} {
                set net [[$leaf findITerm Y] getNet]
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
            set worst_after [expr {max($worst_after, [manhattan [lindex $centres [lindex $owner $s]] $place] / double($dbu))}]
        }
        for {set c 0} {$c < $count} {incr c} {
            set leaf [lindex $leaf_of $c]
            set box [$leaf getBBox]
            lassign [lindex $centres $c] x y
            $leaf setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
            $leaf setPlacementStatus PLACED
        }
        incr moved_total $moved
    }
    puts [format "lp_cts_leaves: %d gated trees, %d sinks moved to another leaf, farthest sink from its leaf %.1f um before, %.1f um after (before legalising)" \
        [dict size $groups] $moved_total $worst_before $worst_after]
}
