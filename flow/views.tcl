# Hand-off views from the final database
source [file join [file dirname [info script]] lib.tcl]
set views_dir $::env(VIEWS_DIR)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set estimate [expr {[info exists ::env(VIEWS_PARASITICS)] && $::env(VIEWS_PARASITICS) eq "estimate"}]
read_db $::env(VIEWS_DB)

# Routed database
# A signal net with two or more pins and no wire means the database is placed
# but not routed. Extraction would then write a SPEF without those nets and a
# model with ideal wires, so the session stops unless estimates were asked for.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] && !$estimate} {
    error "$::env(VIEWS_DB) is not routed: [llength $unrouted] nets without wires, first [lindex $unrouted 0]"
}
puts "views: [llength $unrouted] unrouted nets, parasitics [expr {$estimate ? "estimated" : "extracted"}]"
file mkdir $views_dir

if {$corner ne ""} {
    # Libraries of this corner only
    source $platform_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    define_corners $corner
    foreach lib [stdcell_libs [dict get $corner_lib_tag $corner] $vt_flavours] {
        read_liberty $lib
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }

    # Parasitics
    # The kit's rules hold a single process corner, so the SS and FF files
    # carry the same RC and differ only in name.
    if {$estimate} {
        set_parasitic_estimates
        estimate_parasitics -placement
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $views_dir/${design_top}_$corner.spef
        read_spef $views_dir/${design_top}_$corner.spef
        report_parasitic_annotation
    }

    # Constraints without the port drivers
    set ::clock_tree_built 1
    utl::teeStringBegin
    read_sdc $::env(VIEWS_SDC)
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "$::env(VIEWS_SDC): [llength $warnings] warnings, first: [lindex $warnings 0]"
    }

    # Timing model
    set library ${design_top}_$corner
    if {$estimate} { append library _estimate }
    write_timing_model -library_name $library -cell_name $design_top $views_dir/${design_top}_$corner.lib
} else {
    read_corners

    # Parasitics of both corners
    # The port budgets hang on the register nearest the mean clock arrival,
    # so the SDC is written with the same parasitics as the timing models.
    if {$estimate} {
        set_parasitic_estimates
        estimate_parasitics -placement
    } else {
        foreach name $corners {
            read_spef -corner $name $views_dir/${design_top}_$name.spef
        }
    }

    # Functional constraints
    set ::clock_tree_built 1
    read_constraints func
    write_sdc -no_timestamp $views_dir/$design_top.sdc

    # The SRAM derates come out against the flow's per-corner library copies,
    # once per corner. They are written back against the kit's library names,
    # which are the only ones the integrator has, and the repeats are dropped.
    set renames {}
    foreach name $macro_masters {
        foreach suffix $corners {
            lappend renames "\{${name}_$suffix/" "\{$name/"
        }
    }
    set file [open $views_dir/$design_top.sdc]
    set lines [split [string map $renames [read -nonewline $file]] \n]
    close $file
    set kept {}
    foreach line $lines {
        if {[string match set_timing_derate* $line] && $line in $kept} continue
        lappend kept $line
    }
    set file [open $views_dir/$design_top.sdc w]
    puts $file [join $kept \n]
    close $file

    # Netlists
    # Fill, decap and tap cells have no logic, so the netlist without supply
    # pins leaves them out and the one for LVS keeps them.
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    set physical {}
    dict for {name master} $masters {
        set types [lmap mterm [$master getMTerms] { $mterm getSigType }]
        if {[llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
            lappend physical $name
        }
    }
    write_verilog -remove_cells $physical $views_dir/$design_top.v
    write_verilog -include_pwr_gnd $views_dir/${design_top}_pg.v

    # Abstract
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
}
