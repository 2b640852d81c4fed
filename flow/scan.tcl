# Scan flop swap and lockup latches, ahead of placement
source [file join [file dirname [info script]] lib.tcl]
load_stage 2_floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap
# Every plain flop becomes its scan twin. The reset synchronizers keep their
# asynchronous flops, which have no twin. OpenDB swaps only masters with equal
# pins, so each flop is rebuilt under its own name with its nets.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    if {[string match *reset_sync* $name]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    # Until the chains are stitched after placement, each flop shifts into itself
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "swapped $swapped flops"

# Lockup latches
# Chains are filled with the pclk flops first, so every chain that holds both
# domains passes from pclk to clk once and needs one latch on pclk there.
set pclk_flops {}
set flops [scan_flops]
foreach inst $flops {
    if {[clock_source [$inst findITerm CLK]] eq "pclk"} { lappend pclk_flops $inst }
}
set chain_length [expr {double([llength $flops]) / $scan_chains}]
set pclk_count [llength $pclk_flops]
set whole_chains [expr {round($pclk_count / $chain_length)}]
set mixed [expr {$pclk_count > 0 && abs($pclk_count - $whole_chains * $chain_length) >= 1}]
set pclk_net [[$block findBTerm pclk] getNet]
for {set index 0} {$index < $mixed} {incr index} {
    set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_master] scan_lockup_$index]
    [$latch findITerm CLK] connect $pclk_net
    # Fed from a pclk flop until the chains are stitched, so that it is timed
    [$latch findITerm D] connect [[[lindex $pclk_flops 0] findITerm QN] getNet]
}
puts "$pclk_count of [llength $flops] scan flops on pclk, $mixed lockup latches"

global_connect
check_supply_connections
read_constraints func
check_constraints 3_scan
write_stage 3_scan
