# Fill, final views and the DEF for the GDS merge
source [file join [file dirname [info script]] lib.tcl]
# The ECO's database, or another routed stage named by FINISH_FROM
load_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "8_eco"}]

# Fill
# Plain fillers only, because decap cells added after routing can break
# the spacing to the wires above them.
filler_placement {FILLER*}
global_connect
check_placement -verbose
check_supply_connections

write_stage 9_finish
write_def [stage_path 9_finish def]
write_verilog [stage_path 9_finish v]
