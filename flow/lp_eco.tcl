# Timing ECO of 1.2: 1.0's flow/eco.tcl, with the cells that its repair
# resizes free to move when it legalises.
# eco.tcl locks every placed cell before its repair, so that only the cells
# it adds move. A cell that the repair sizes up in place can then overlap
# its neighbour: in T14 the setup repair took output17537 from BUFx2 to
# BUFx3, and the fill stage stopped on DPL-0033. 1.0 and 1.1 never sized up
# in their ECO, and eco.tcl is an input of their builds, so it stays as it
# is. This script wraps the legaliser that eco.tcl calls: before it runs,
# each locked cell whose master differs from eco.tcl's record of the
# placement after the threshold-voltage swaps (its dict "before") is set
# back to placed, and after it runs, check_placement stops the stage on
# any overlap. Such a cell's nets are already among the changed nets, since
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

source [file join [file dirname [info script]] eco.tcl]
