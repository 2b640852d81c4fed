# Release 1.2 clock tree: 1.0's, with the scan chains cut again by leaf
source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/lp_setup.tcl
load_stage 5_place
set_parasitic_estimates
read_constraints func
free_test_pins
set_repair_dont_use
# Hold repair may use the delay cells, which the general list bars
unset_dont_use [get_lib_cells */HB*]
estimate_parasitics -placement
set block [ord::get_db_block]

# Clock gates
# The wrapper names the kit's RVT gate. The tree is LVT throughout, so each
# gate becomes the LVT gate of twice the drive, which also drives its branch.
set icg_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string match ICG*_ASAP7_75t_R [[$inst getMaster] getName]]} {
        $inst swapMaster $icg_master
    }
}

# SRAM clock pins
# The tree builder would put the five SRAMs on a macro tree of their own,
# clocked well before the flops. Their pins are taken off the clock net here
# and each gets its own buffer at the leaf level of the register tree below.
set sram_clocks {}
foreach inst [find_macros] {
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [$pin getNet]
    $pin disconnect
}

set cts_args [list -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable -dont_use_dummy_load]
if {[info exists ::env(CTS_EXTRA)]} {
    lappend cts_args {*}$::env(CTS_EXTRA)
}
clock_tree_synthesis {*}$cts_args

# Leaves of the gated trees near their flops
source $flow_dir/lp_cts_leaves.tcl
regroup_gated_leaves

# Root buffers at the clock pin
# The port's driver is a weak BUFx4, so the buffers that the port feeds are
# moved next to the pin, and they drive the trunk wire instead of the port.
set clock_pin [$block findBTerm clk]
lassign [location [lindex [$clock_pin getBPins] 0]] pin_x pin_y
set offset 0
foreach iterm [[$clock_pin getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    $inst setLocation [expr {$pin_x + $offset}] [expr {$pin_y + [ord::microns_to_dbu 3.0]}]
    set offset [expr {$offset + [ord::microns_to_dbu 2.0]}]
}

# A leaf behind one of the clock gates would stop the SRAM's clock with the
# gated unit, so only the free branches of the tree are taken.
proc behind_clock_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Each SRAM clock pin is driven by a buffer of its own from the net that
# feeds the nearest leaf buffer, so the SRAM sees the flops' latency plus
# one leaf stage and loads no flop's leaf net.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} { lappend leaves $inst }
}
dict for {name net} $sram_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
        if {[clock_source [$leaf findITerm A]] ne "clk" || [behind_clock_gate [$leaf findITerm A]]} continue
        lassign [location $leaf] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_[string map {. _} [lindex [split $name .] end-1]]]
    set sram_net [odb::dbNet_create $block [$buffer getName]_net]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation [expr {$x - 3 * [ord::microns_to_dbu 1.0]}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
}
detailed_placement
repair_clock_nets

# Scan chains by leaf, ahead of hold repair
source $flow_dir/lp_scan_order.tcl
detailed_placement

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_constraints func
free_test_pins
estimate_parasitics -placement
report_stage 6_cts_tree
if {[info exists ::env(CTS_TREE_ONLY)]} {
    write_stage 6_cts_tree
    exit
}
# Setup margin on the placement's estimates, so that global route starts
# with slack in hand: T7 came to global route at -0.5 ps.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_placement -verbose
check_supply_connections
check_constraints 6_cts

estimate_parasitics -placement
report_stage 6_cts
report_clock_skew > $build_dir/reports/6_cts_skew.txt
write_stage 6_cts
