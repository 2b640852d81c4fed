# Context-file field banks
# Each bank of the context file stands in a region beside the unit that
# reads and writes it most, so that the 128-bit ports do not bring every
# field to one spot. The boxes are fractions of the core, from west to east
# along the data flow: the counter bank between the round units and the
# cipher stage, the GHASH bank in the east half above the SRAM row, and the
# ICRC bank beside egress at the east edge.
set bank_boxes {
    counter_q {0.30 0.35 0.55 0.65}
    ghash_q   {0.62 0.45 0.88 0.75}
    icrc_q    {0.76 0.60 0.98 0.90}
}
set block [ord::get_db_block]
set core [$block getCoreArea]
dict for {field fractions} $bank_boxes {
    lassign $fractions fx0 fy0 fx1 fy1
    set x0 [expr {round([$core xMin] + $fx0 * [$core dx])}]
    set y0 [expr {round([$core yMin] + $fy0 * [$core dy])}]
    set x1 [expr {round([$core xMin] + $fx1 * [$core dx])}]
    set y1 [expr {round([$core yMin] + $fy1 * [$core dy])}]
    set region [odb::dbRegion_create $block ctx_$field]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region ctx_$field]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match u_ctx_file.${field}* [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {!$count} {
        error "bank $field has no flops"
    }
    puts [format "bank %-10s %4d flops in (%.1f %.1f) (%.1f %.1f) um" $field $count \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
