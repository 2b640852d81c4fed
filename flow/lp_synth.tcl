# Release 1.2 synthesis: 1.0's script with clock gates ahead of mapping
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] lp_setup.tcl]
yosys -import
package require json

file mkdir $build_dir/reports
set design [json::json2dict [read [open $design_json]]]

# Libraries
set ss_libs [stdcell_libs SS $vt_flavours]
foreach lib [concat $ss_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set map_libs [stdcell_libs SS $synth_flavours]
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# Read
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_top]
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
    foreach dir [dict get $design inc] { lappend slang_args -I$root_dir/$dir }
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    foreach define [dict get $design defines] { lappend slang_args -D $define }
}
foreach file [dict get $design files] {
    lappend slang_args [file join $root_dir $file]
}
read_slang {*}$slang_args
hierarchy -check -top $design_top

# Arrays to registers, one word per entry
# The memory pass would otherwise merge two context-file entries into one
# 256-bit word, and the flops would no longer carry their RTL names.
yosys proc
memory_map
opt_clean

# Generic synthesis
# The stock adder map (FAx1, HAxp5) is left out, because ripple cells from it
# were slower at this period than what ABC builds from gates.
synth -top $design_top -run :fine
synth -top $design_top -run fine:check -noabc
opt -purge

# Registers keep their RTL names
splitnets
yosys rename -wire t:*DFF*

# Clock gates
# clockgate takes whole modules only, so the registers that keep the free
# clock get their enable muxes first: those off the module's own clk port and
# those listed by name.
# The power breakdown's trial gates every candidate group (CLOCK_GATE_CANDIDATES).
set kept_patterns $clock_gate_port_registers
if {![info exists ::env(CLOCK_GATE_CANDIDATES)]} {
    lappend kept_patterns {*}$clock_gate_slack_registers
}
set modules [lmap line [split [tee -q -s result.string ls] "\n"] { string trim $line }]
foreach type $clock_gate_modules {
    foreach module [lsearch -all -inline -glob $modules "${type}\$*"] {
        set instance [string range [lindex [split $module \$] 1] [string length "$design_top."] end]
        select -set kept $module/t:\$_*FF*E_* $module/w:clk %co1:+\[C\] %d
        foreach pattern $kept_patterns {
            if {[string match "$instance.*" $pattern]} {
                select -set kept @kept $module/[string range $pattern [string length "$instance."] end] %u
            }
        }
        dffunmap -ce-only @kept
        clockgate -pos $clock_gate_master ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops $module
    }
}
yosys rename -enumerate -pattern clock_gate_% t:$clock_gate_master
tee -q -o $build_dir/reports/clock_gates_stat.txt stat t:$clock_gate_master

# Gated netlist before mapping, for the workload's enable counts
write_verilog -noattr $build_dir/gated_rtl.v

# Mapping
dfflibmap -liberty [lsearch -inline $ss_libs *SEQ_LVT*] {*}$dont_use_args
opt
setundef -zero
set abc_libs {}
foreach lib $map_libs {
    if {![string match *SEQ* $lib]} { lappend abc_libs -liberty $lib }
}
abc -D $synth_period_ps {*}$abc_libs {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys rename -enumerate -pattern g% t:*
check -assert -mapped

# Per-unit report
set stat_args {}
foreach lib $ss_libs { lappend stat_args -liberty $lib }
foreach lib $macro_libs { lappend stat_args -liberty $lib }
tee -q -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
set units [open $build_dir/reports/synth_units.tsv w]
puts $units "instance\tmodule\tcells\tsubmodules"
foreach line [split [tee -q -s result.string ls] "\n"] {
    set module [string trim $line]
    if {![regexp "^${keep_prefix}\[^\$\]*\\\$$design_top\\.(\\S+)$" $module -> instance]} continue
    set own [lindex [tee -q -s result.string select -count $module/t:*] 0]
    set nested [lindex [tee -q -s result.string select -count $module/t:${keep_prefix}*] 0]
    puts $units "$instance\t[lindex [split $module \$] 0]\t[expr {$own - $nested}]\t$nested"
}
close $units

# Write
# Shift must clock every flop, so each new gate's test input takes scan_en.
flatten
yosys cd $design_top
foreach gate [lmap line [split [tee -q -s result.string select -list t:$clock_gate_master] "\n"] { string trim $line }] {
    if {$gate eq ""} continue
    connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..
opt_clean -purge
tee -q -o $build_dir/reports/synth_flat_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
