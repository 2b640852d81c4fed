# Fill, final views and the DEF for the GDS merge
source [file join [file dirname [info script]] lib.tcl]
load_stage 7_route

filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose
check_supply_connections

write_stage 8_finish
write_def [stage_path 8_finish def]
write_verilog [stage_path 8_finish v]
