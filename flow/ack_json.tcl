# The patched netlist as JSON, with the kit's cells as black boxes that know their pin directions
source [file join [file dirname [info script]] setup.tcl]
yosys -import

foreach lib [concat [stdcell_libs SS $vt_flavours] $macro_libs] {
    read_liberty -lib $lib
}
read_verilog $::env(ECO_NETLIST)
hierarchy -top $design_top
write_json $::env(ECO_JSON)
