# Leakage power of a finished block at one corner, from the Liberty leakage of its cells
# Run as: LEAK_DB=build/sopot_tse/9_finish.odb openroad -no_init -exit scripts/leakage_ss.tcl
# Optional: LEAK_CORNER (ss or tt), LEAK_REPORT (tsv per instance), LEAK_MAX_MW,
# or LEAK_NETLIST and LEAK_TOP with extra LEAK_LEFS in place of a database.
source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

proc fail {message} {
    puts "leakage_ss: FAIL, $message"
    exit 1
}

set corner [expr {[info exists ::env(LEAK_CORNER)] ? $::env(LEAK_CORNER) : "ss"}]
dict set corner_lib_tag tt TT
if {![dict exists $corner_lib_tag $corner]} {
    fail "unknown corner $corner"
}
set max_mw [expr {[info exists ::env(LEAK_MAX_MW)] ? $::env(LEAK_MAX_MW) : ""}]
if {$max_mw ne "" && ![string is double -strict $max_mw]} {
    fail "LEAK_MAX_MW is not a number: $max_mw"
}

# Design, one corner per session
set corners [list $corner]
if {[info exists ::env(LEAK_NETLIST)]} {
    read_lef $tech_lef
    set lefs [concat $cell_lefs $macro_lefs]
    if {[info exists ::env(LEAK_LEFS)]} {
        lappend lefs {*}$::env(LEAK_LEFS)
    }
    foreach lef $lefs { read_lef $lef }
    read_corners
    read_verilog $::env(LEAK_NETLIST)
    if {[catch { link_design $::env(LEAK_TOP) } message]} {
        fail "cannot link $::env(LEAK_TOP): $message"
    }
} else {
    if {![info exists ::env(LEAK_DB)]} {
        fail "LEAK_DB is not set"
    }
    if {![file isfile $::env(LEAK_DB)]} {
        fail "no database at $::env(LEAK_DB)"
    }
    read_db $::env(LEAK_DB)
    read_corners
}

# Conditions of the Liberty read
set conditions {}
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
    set library [$libraries next]
    set operating [$library default_operating_conditions]
    if {$operating eq "NULL"} {
        fail "library [$library name] has no operating conditions"
    }
    dict lappend conditions [format "%g C, %g V" [$operating temperature] [$operating voltage]] [$library name]
}
dict for {condition names} $conditions {
    set listed [expr {[llength $names] <= 4 ? " ([join $names {, }])" : ""}]
    puts [format "Liberty at %s: %d libraries%s" $condition [llength $names] $listed]
}
puts "No activity is read, so OpenSTA's default pin probabilities decide the state-dependent leakage."

# Leakage of every leaf instance
# Fillers and taps have no Liberty view and are only counted.
set scene [sta::cmd_scene]
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST COVER}
set physical 0
set failures {}
set rows {}
set total 0.0
foreach group {flavour class unit} {
    set split_$group {}
}
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set master_name [$master getName]
    if {[$master getType] in $physical_types} {
        incr physical
        continue
    }
    if {[$inst liberty_cell] eq "NULL"} {
        lappend failures "$name ($master_name) has no Liberty cell"
        continue
    }
    set leakage [lindex [sta::instance_power $inst $scene] 2]
    if {[catch { expr {$leakage > 0.0} } positive] || !$positive} {
        lappend failures "$name ($master_name) has no readable leakage ($leakage)"
        continue
    }

    if {[$master isBlock]} {
        set flavour macro
        set class "SRAM macros"
    } else {
        set flavour other
        regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour
        switch -glob $master_name {
            SDF* - DFF* - DLL* { set class "flops and latches" }
            ICG* { set class "clock gates" }
            HB* { set class "hold delay cells" }
            BUF* - INV* - CKINV* { set class "buffers and inverters" }
            default { set class "other logic" }
        }
    }
    # Cells inserted by the tools sit at the top, and some clock buffers carry
    # a gated clock's dotted net name, so only a u_ prefix names a unit.
    set unit top
    regexp {^(u_[^./]+)[./]} $name -> unit

    set total [expr {$total + $leakage}]
    foreach group {flavour class unit} {
        dict update split_$group [set $group] entry {
            lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
            set entry [list [incr count] [expr {$sum + $leakage}]]
        }
    }
    lappend rows [list $name $master_name $flavour $class $unit $leakage]
}

if {[info exists ::env(LEAK_REPORT)]} {
    set file [open $::env(LEAK_REPORT) w]
    puts $file [join {instance master flavour class unit leakage_nW} \t]
    foreach row $rows {
        puts $file [join [lreplace $row end end [format %.4f [expr {[lindex $row end] * 1e9}]]] \t]
    }
    close $file
}

if {[llength $failures]} {
    fail "[llength $failures] instances without leakage at $corner, first: [lindex $failures 0]"
}
if {![llength $rows]} {
    fail "no cells with leakage found"
}

# Splits
set total_mw [expr {$total * 1e3}]
puts [format "Leakage at %s: %.4f mW over %d cells (%d fillers and taps not counted)" \
    $corner $total_mw [llength $rows] $physical]
set flavour_names {L LVT R RVT SL SLVT macro "SRAM macro" other other}
foreach group {flavour class unit} {
    puts "by $group:"
    set entries {}
    dict for {key entry} [set split_$group] {
        lappend entries [list $key {*}$entry]
    }
    foreach entry [lsort -real -decreasing -index 2 $entries] {
        lassign $entry key count sum
        if {$group eq "flavour"} {
            set key [dict get $flavour_names $key]
        }
        puts [format "  %-24s %7d cells %10.5f mW %6.1f%%" $key $count [expr {$sum * 1e3}] [expr {100.0 * $sum / $total}]]
    }
}

if {$max_mw ne "" && $total_mw > $max_mw} {
    fail [format "leakage %.4f mW at %s is above %s mW" $total_mw $corner $max_mw]
}
puts [format "leakage_ss: PASS at %s, %.4f mW%s" $corner $total_mw \
    [expr {$max_mw ne "" ? " within $max_mw mW" : ""}]]
