# Hold buffers of a finished block, grouped by the pins at the end of their chains
# Run as: HOLD_DB=build/sopot_tse/9_finish.odb openroad -no_init -exit scripts/hold_buffers.tcl
# Optional: HOLD_REPORT (tsv per buffer and end pin), or HOLD_NETLIST and HOLD_TOP in place of a database.
source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

proc fail {message} {
    puts "hold_buffers: FAIL, $message"
    exit 1
}

# Design
set corners {ss}
if {[info exists ::env(HOLD_NETLIST)]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_corners
    read_verilog $::env(HOLD_NETLIST)
    if {[catch { link_design $::env(HOLD_TOP) } message]} {
        fail "cannot link $::env(HOLD_TOP): $message"
    }
} else {
    if {![info exists ::env(HOLD_DB)]} {
        fail "HOLD_DB is not set"
    }
    if {![file isfile $::env(HOLD_DB)]} {
        fail "no database at $::env(HOLD_DB)"
    }
    read_db $::env(HOLD_DB)
    read_corners
}
set block [ord::get_db_block]

# Hold buffers
# Hold repair names its buffers hold<n> and the kit's delay cells are used for
# nothing else, so both marks are taken and each is counted.
set hold {}
set by_name 0
set by_master 0
set masters {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set delay_cell [regexp {^HB[1-4]xp67_} $master_name]
    set named 0
    if {[string match hold* [$inst getName]]} {
        set cell [lindex [get_lib_cells -quiet */$master_name] 0]
        set named [expr {$delay_cell || ($cell ne "" && [$cell is_buffer])}]
    }
    if {!$delay_cell && !$named} continue
    incr by_name $named
    incr by_master $delay_cell
    dict incr masters $master_name
    dict set hold [$inst getName] $inst
}
if {![dict size $hold]} {
    fail "no hold buffers found"
}
puts [format "hold buffers: %d, %d named hold*, %d delay cells HB1xp67..HB4xp67" \
    [dict size $hold] $by_name $by_master]
foreach master [lsort [dict keys $masters]] {
    puts [format "  %-24s %6d" $master [dict get $masters $master]]
}

proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} { return $iterm }
    }
    return NULL
}

# Loads of a hold buffer, followed through further hold buffers, or through
# every buffer and inverter when through is "buffers"
proc passes {inst through} {
    global hold
    if {[dict exists $hold [$inst getName]]} {
        return 1
    }
    return [expr {$through eq "buffers" && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]}]
}

proc chain_ends {start through} {
    set input [signal_iterm $start Input]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    if {$net eq "NULL"} {
        error "[$start getName] has an unconnected input"
    }
    set driven [expr {[$net getFirstOutput] ne "NULL"}]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { set driven 1 }
    }
    if {!$driven} {
        error "[$start getName] input net [$net getName] has no driver"
    }

    set ends {}
    set seen [dict create [$start getName] 1]
    set queue [list [list $start 1]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item inst depth
        set output [signal_iterm $inst Output]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {$net eq "NULL"} {
            error "chain from [$start getName] stops at [$inst getName], whose output is unconnected"
        }
        set found 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr found
            set load [$iterm getInst]
            if {![passes $load $through]} {
                lappend ends [list pin $iterm $depth]
            } elseif {[dict exists $seen [$load getName]]} {
                error "chain from [$start getName] loops at [$load getName]"
            } else {
                dict set seen [$load getName] 1
                lappend queue [list $load [expr {$depth + 1}]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {OUTPUT INOUT}} {
                incr found
                lappend ends [list port $bterm $depth]
            }
        }
        if {!$found} {
            error "chain from [$start getName] ends in dangling net [$net getName]"
        }
    }
    return $ends
}

proc bus_name {name} {
    regsub {\[[0-9]+\]$} $name "" name
    return $name
}

# Class of an end pin, and the pin or bus name where it matters
proc classify {kind object} {
    if {$kind eq "port"} {
        return [list "output port" [bus_name [$object getName]] [$object getName] port]
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    set pin [[$object getMTerm] getName]
    set name "[$inst getName]/$pin"
    set label -
    switch -glob -- $master {
        fakeram* { set class "SRAM input"; set label [bus_name $pin] }
        SDF* - DFF* {
            switch -- $pin {
                SI { set class "flop scan input" }
                D { set class "flop data input" }
                default { set class "flop other pin"; set label $pin }
            }
        }
        ICG* { set class "clock-gate enable"; set label $pin }
        DLL* { set class latch; set label $pin }
        BUF* - INV* - CKINV* { set class "buffer or inverter" }
        default { set class [expr {[[$inst getMaster] isBlock] ? "macro input" : "other logic"}] }
    }
    return [list $class $label $name $master]
}

# Ends of every hold buffer, first past hold buffers alone and then past
# ordinary buffers and inverters as well
set failures {}
set rows {}
foreach through {hold buffers} {
    set groups_$through {}
}
dict for {name inst} $hold {
    foreach through {hold buffers} {
        if {[catch { chain_ends $inst $through } ends]} {
            lappend failures $ends
            break
        }
        foreach end $ends {
            lassign $end kind object depth
            lassign [classify $kind $object] class label end_name end_master
            dict set groups_$through [list $class $label] buffers $name 1
            dict set groups_$through [list $class $label] pins $end_name 1
            lappend rows [list $through $name [[$inst getMaster] getName] $depth $end_name $end_master $class $label]
        }
    }
}

if {[info exists ::env(HOLD_REPORT)]} {
    set file [open $::env(HOLD_REPORT) w]
    puts $file [join {through buffer master depth end_pin end_master class pin} \t]
    foreach row [lsort -index 1 $rows] {
        puts $file [join $row \t]
    }
    close $file
}

if {[llength $failures]} {
    fail "[llength $failures] hold buffers cannot be followed, first: [lindex $failures 0]"
}

# Tables by end-pin class
foreach through {hold buffers} title {
    "Ends past hold buffers:"
    "Ends past hold buffers, ordinary buffers and inverters:"
} {
    puts $title
    set table {}
    dict for {key group} [set groups_$through] {
        lappend table [list {*}$key [dict size [dict get $group buffers]] [dict size [dict get $group pins]]]
    }
    puts [format "  %-20s %-12s %8s %8s" class pin buffers "end pins"]
    foreach line [lsort -integer -decreasing -index 2 [lsort -index 0 $table]] {
        puts [format "  %-20s %-12s %8d %8d" {*}$line]
    }
    set classes {}
    set end_pins {}
    set longest 0
    foreach row $rows {
        lassign $row row_through name - depth end_name - class label
        if {$row_through ne $through} continue
        dict set classes $name [list $class $label] 1
        dict set end_pins $end_name 1
        set longest [expr {max($longest, $depth)}]
    }
    set spread 0
    dict for {name reached} $classes {
        if {[dict size $reached] > 1} { incr spread }
    }
    puts [format "  %d end pins, %d buffers reach more than one class, longest chain %d cells" \
        [dict size $end_pins] $spread $longest]
}
puts "hold_buffers: PASS, [dict size $hold] hold buffers followed to their end pins"
