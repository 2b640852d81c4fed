# Global placement with release 1.1's pins, scan chains by location
source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/lp_setup.tcl
load_stage 3_scan
set_parasitic_estimates
read_constraints func
set_repair_dont_use

# Pins
# Every signal pin takes its layer, shape and place from 1.1's pin DEF, so
# the abstract does not move with the new placement.
set file [open $root_dir/$pin_def]
set text [read $file]
close $file
set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
set placed 0
foreach {match name layer x0 y0 x1 y1 status x y} [regexp -all -inline -- $pin_pattern $text] {
    set name [string map {\\ {}} $name]
    set size [list [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
    set location [list [expr {($x + ($x0 + $x1) / 2.0) / 1000.0}] [expr {($y + ($y0 + $y1) / 2.0) / 1000.0}]]
    set placed_status [expr {$status eq "PLACED" ? "-placed_status" : ""}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size {*}$placed_status
    incr placed
}
set signals [llength [lsearch -all -not -inline -regexp [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if {$placed != $signals} {
    error "$pin_def placed $placed pins, the block has $signals signal pins"
}

# Chains follow a first placement of the cells
global_placement -skip_io -density $place_density
source $flow_dir/stitch.tcl
check_constraints 4_gpl

# Context-file field banks
# 1.0's rule anchors the counter bank on the keystream's first placement,
# which differs here, so the array is moved back to 1.1's origin.
source $flow_dir/bank_arrays.tcl
set counter_bank_origin {30510 38880}
set counter_flops [lmap inst [$block getInsts] {
    expr {[string match u_ctx_file.counter_q* [$inst getName]] ? $inst : [continue]}
}]
set min_x [tcl::mathfunc::min {*}[lmap inst $counter_flops { lindex [$inst getLocation] 0 }]]
set min_y [tcl::mathfunc::min {*}[lmap inst $counter_flops { lindex [$inst getLocation] 1 }]]
foreach inst $counter_flops {
    lassign [$inst getLocation] x y
    set y [expr {$y - $min_y + [lindex $counter_bank_origin 1]}]
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation [expr {$x - $min_x + [lindex $counter_bank_origin 0]}] $y
    $inst setPlacementStatus FIRM
}
puts "bank_arrays: counter flops moved to 1.1's origin, by ([expr {[lindex $counter_bank_origin 0] - $min_x}]\
    [expr {[lindex $counter_bank_origin 1] - $min_y}]) dbu"

global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

check_macros
check_supply_connections 0
estimate_parasitics -placement
report_stage 4_gpl
write_stage 4_gpl
write_def [stage_path 4_gpl def]
