# Insertion delay of clk to every flop, latch and SRAM clock pin at one corner
# Run as: INS_DB=build/sopot_tse/6_cts.odb INS_CORNER=ss openroad -no_init -exit scripts/clock_insertion.tcl
# Optional: INS_SPEF (parasitics of that corner), INS_LIMIT_PS (default 350).
source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

set corner [expr {[info exists ::env(INS_CORNER)] ? $::env(INS_CORNER) : "ss"}]
set limit [expr {[info exists ::env(INS_LIMIT_PS)] ? $::env(INS_LIMIT_PS) : 350.0}]
dict set corner_lib_tag tt TT

# One corner per session, so no other corner's delays leak into this one
read_db $::env(INS_DB)
set corners [list $corner]
read_corners
set_parasitic_estimates
set ::clock_tree_built 1
read_constraints func
if {[info exists ::env(INS_SPEF)]} {
    read_spef $::env(INS_SPEF)
} else {
    estimate_parasitics -placement
}

# Insertion delay is a property of the tree, so it is read without the OCV derate
unset_timing_derate

# Sinks
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set kind [expr {[string match DLL* [get_property [get_cells -of_objects $pin] ref_name]] ? "latch" : "flop"}]
    lappend sinks [list [get_full_name $pin] $kind]
}
foreach inst [find_macros] {
    lappend sinks [list "[$inst getName]/clk" sram]
}

# Arrival of the rising edge at each sink
set failures {}
set rows {}
foreach sink $sinks {
    lassign $sink name kind
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
        lappend failures "$name has no clock arrival"
        continue
    }
    lappend rows [list $name $kind $arrival]
}
if {![llength $rows]} {
    error "no clock sinks of clk found"
}

set summary {}
foreach kind {flop latch sram} {
    set values [lmap row $rows { expr {[lindex $row 1] eq $kind ? [lindex $row 2] : [continue]} }]
    if {![llength $values]} continue
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set sorted [lsort -real $values]
    puts [format "%-6s %6d sinks  min %6.1f  mean %6.1f  max %6.1f ps" $kind [llength $values] \
        [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}
set all [lsort -real -index 2 $rows]
puts [format "all    %6d sinks  spread %.1f ps at %s" [llength $all] \
    [expr {[lindex $all end 2] - [lindex $all 0 2]}] $corner]

# Histogram in 25 ps bins
set bins {}
foreach row $rows {
    set bin [expr {25 * int([lindex $row 2] / 25)}]
    dict incr bins $bin
}
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  %4d-%4d ps %6d" $bin [expr {$bin + 25}] [dict get $bins $bin]]
}

puts "latest sinks:"
foreach row [lrange [lreverse $all] 0 4] {
    puts [format "  %6.1f %-5s %s" [lindex $row 2] [lindex $row 1] [lindex $row 0]]
}
foreach row $rows {
    if {[lindex $row 2] > $limit} {
        lappend failures [format "%s at %.1f ps" [lindex $row 0] [lindex $row 2]]
    }
}

if {[llength $failures]} {
    puts "clock_insertion: FAIL at $corner, [llength $failures] sinks over $limit ps or unclocked, first: [lindex $failures 0]"
    exit 1
}
puts "clock_insertion: PASS at $corner, every sink within $limit ps"
