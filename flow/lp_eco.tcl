# Timing ECO of 1.2: 1.0's flow/eco.tcl, with two of the commands that it
# calls wrapped. eco.tcl is an input of the 1.0 and 1.1 builds and stays as
# it is. In T14, 1.2's ECO sized a cell up and split nets with slew
# buffers, which 1.0's script did not foresee, and each gave a fault.

# eco.tcl locks every placed cell before its repair, so that only the cells
# it adds move. A cell that the repair sizes up in place can then overlap
# its neighbour: in T14 the setup repair took output17537 from BUFx2 to
# BUFx3, and the fill stage stopped on DPL-0033. So before the legaliser
# runs, each locked cell whose master differs from eco.tcl's record of the
# placement after the threshold-voltage swaps (its dict "before") is set
# back to placed, and after it runs, check_placement stops the stage on any
# overlap. Such a cell's nets are already among the changed nets, since
# eco.tcl compares master and location.
rename detailed_placement lp_eco_legalise
proc detailed_placement {args} {
    global before
    set freed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "LOCKED" || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
        $inst setPlacementStatus PLACED
        lappend freed $name
    }
    puts "lp_eco: [llength $freed] resized cells free to move: [join $freed { }]"
    lp_eco_legalise {*}$args
    foreach name $freed {
        set inst [[ord::get_db_block] findInst $name]
        lassign [dict get $before $name] master location
        if {[$inst getLocation] ne $location} {
            puts "lp_eco: $name moved from $location to [$inst getLocation]"
        }
    }
    check_placement -verbose
}

# The repair reads the route stage's SPEF and, with no estimate made in
# the session, times each net that it changes from wire loads. A net that
# keeps its name when repair_design splits it keeps its SPEF as well: in
# T14 a slew buffer took the functional loads off the output of
# u_req_intake.msg_esn[19], the net kept its 23.3 fF of routed load in the
# ECO's reading, so the hold repair saw the scan link to
# u_qp_tables.u_esn_sram.rdata[26] at +19.9 ps at FF, and the reading after
# the ECO route, on the net's own 2.5 fF, gave -25.1 ps. So before
# repair_design every net is estimated from placement, which makes the
# resizer estimate again each net that it changes from then on, and the
# route stage's SPEF is read over the estimates. In a probe on T14's ECO
# database the worst setup and hold readings with and without the estimate
# under the SPEF were the same to the picosecond.
rename repair_design lp_eco_repair_design
proc repair_design {args} {
    estimate_parasitics -placement
    read_routed_parasitics 7_route
    puts "lp_eco: placement estimates under the route stage's SPEF before repair_design $args"
    lp_eco_repair_design {*}$args
}

source [file join [file dirname [info script]] eco.tcl]

# Seed of the ECO route
# The nets in eco/lp_route_extra_nets.txt (the nets of T14's DRT-1231 cells)
# are routed again in the ECO route's first attempt. A name that a repair
# step gave (netNNNNN) can belong to no net in a run whose earlier stages
# differ, and eco_route.tcl stops on a name it can't find, so only the
# names found are passed on and the others are listed here.
set seed [open eco/lp_route_extra_nets.txt]
set names [lsearch -all -inline -not -exact [split [string trim [read $seed]] "\n"] {}]
close $seed
set found {}
set missing {}
foreach name $names {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
        lappend missing $name
    } elseif {$name ni $found} {
        lappend found $name
    }
}
set seed [open $build_dir/reports/8_eco_extra_nets.txt w]
puts $seed [join $found "\n"]
close $seed
puts "lp_eco: [llength $found] seeded nets for the ECO route, [llength $missing] not in this database: [join $missing { }]"
