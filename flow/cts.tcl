# Clock tree, then timing repair against the propagated clocks
source [file join [file dirname [info script]] lib.tcl]
load_stage 5_place
set_parasitic_estimates
read_constraints func
set_repair_dont_use
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would put the five SRAMs on a macro tree of their own,
# clocked well before the flops. Their pins are taken off the clock net here
# and hung on the nearest leaf of the register tree once it is built.
set sram_clocks {}
foreach inst [find_macros] {
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [$pin getNet]
    $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -dont_use_dummy_load

set block [ord::get_db_block]
dict for {name net} $sram_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [location $inst] x y
    set nearest ""
    set best 1e30
    foreach flop [scan_flops] {
        set clock_net [[$flop findITerm CLK] getNet]
        if {[clock_source [$flop findITerm CLK]] ne "clk"} continue
        lassign [location $flop] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $clock_net
        }
    }
    $pin connect $nearest
}
repair_clock_nets

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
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
