# Setup slack at the data and scan inputs of every flop, at SS
# Run as: SLACK_DB=... SLACK_SPEF=... SLACK_OUT=regs.tsv openroad -no_init -exit scripts/register_slack.tcl
source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

read_db $::env(SLACK_DB)
set corners {ss}
read_corners
set_parasitic_estimates
set ::clock_tree_built 1
read_constraints func
read_spef $::env(SLACK_SPEF)

set out [open $::env(SLACK_OUT) w]
puts $out "register\tpin\tslack_ps"
set count 0
foreach pin [all_registers -edge_triggered -data_pins] {
    set slack [get_property $pin slack_max]
    # The SDC's units are ps
    if {$slack eq "INF" || $slack eq ""} { set slack inf } else { set slack [format %.1f $slack] }
    set name [get_full_name $pin]
    puts $out "[file dirname $name]\t[file tail $name]\t$slack"
    incr count
}
close $out
puts "register_slack: $count data pins written to $::env(SLACK_OUT)"
