# Worst setup slack at SS of each context-file port
# Run as: CTX_DB=build/sopot_tse/5_place.odb openroad -no_init -exit scripts/ctx_port_slack.tcl
source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

# A placed database, or for a quick look a netlist with its own SDC
if {[info exists ::env(CTX_NETLIST)]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_corners
    read_verilog $::env(CTX_NETLIST)
    link_design $::env(CTX_TOP)
    read_sdc $::env(CTX_SDC)
} else {
    read_db [expr {[info exists ::env(CTX_DB)] ? $::env(CTX_DB) : [stage_path 5_place]}]
    read_corners
    set_parasitic_estimates
    # With a clock tree the port budgets count from its mean arrival
    if {[info exists ::env(CTX_CLOCK_TREE)]} {
        set ::clock_tree_built 1
    }
    read_constraints func
    if {[info exists ::env(CTX_SPEF)]} {
        read_spef -corner $setup_corner $::env(CTX_SPEF)
    } else {
        estimate_parasitics -placement
    }
}

# Ports
# Each port is known by the nets of its ports on tse_ctx_file, which keep
# their names when the hierarchy is flattened, and a write port also by the
# field registers that it loads.
set ports {
    W0 {nets {alloc_valid alloc_sel alloc_counter alloc_icrc alloc_aad_len alloc_pay_len egress_we egress_sel egress_icrc egress_sent}
        fields {counter_q ghash_q icrc_q aad_len_q pay_len_q sent_q}}
    W1 {nets {counter_we counter_sel counter_wdata} fields {counter_q}}
    W2 {nets {ghash_we ghash_sel ghash_wdata} fields {ghash_q}}
    R0 {nets {r0_aad_len r0_pay_len r0_sent} fields {}}
    R1 {nets {r1_counter} fields {}}
    R2 {nets {r2_ghash r2_aad_len r2_pay_len} fields {}}
    R3 {nets {r3_ghash r3_icrc r3_aad_len r3_pay_len r3_sent} fields {}}
}

proc port_nets {names} {
    set nets {}
    foreach name $names {
        foreach pattern [list $name ${name}\[*\] u_ctx_file.$name u_ctx_file.${name}\[*\]] {
            lappend nets {*}[get_nets -quiet $pattern]
        }
    }
    return $nets
}

proc field_pins {fields} {
    set pins {}
    foreach field $fields {
        lappend pins {*}[get_pins -quiet u_ctx_file.${field}*/D]
    }
    return $pins
}

set missing {}
set negative {}
dict for {port spec} $ports {
    set nets [port_nets [dict get $spec nets]]
    set arguments [list -through $nets]
    if {[llength [dict get $spec fields]]} {
        set endpoints [field_pins [dict get $spec fields]]
        if {![llength $endpoints]} {
            lappend missing "$port (no field registers)"
            continue
        }
        lappend arguments -to $endpoints
    }
    if {![llength $nets]} {
        lappend missing "$port (no port nets)"
        continue
    }
    set paths [find_timing_paths {*}$arguments -path_delay max -scenes $setup_corner -group_path_count 1]
    if {![llength $paths]} {
        lappend missing "$port (no timed path)"
        continue
    }
    set path [lindex $paths 0]
    if {[$path slack] < 0} {
        lappend negative $port
    }
    puts [format "%s worst setup slack %7.1f ps, %s to %s" $port [sta::time_sta_ui [$path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {[llength $missing]} {
    puts "ctx_port_slack: FAIL, not found: [join $missing {, }]"
    exit 1
}
if {[llength $negative]} {
    puts "ctx_port_slack: FAIL, negative setup slack on [join $negative {, }]"
    exit 1
}
puts "ctx_port_slack: PASS, every port has positive setup slack at $setup_corner"
