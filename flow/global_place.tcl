source [file dirname [info script]]/setup.tcl
read_checkpoint 2_5_pdn
read_constraints
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

# Each macro's read register stays in a strip along the macro's pin edge, as the read path needs. Left
# free, the placer put some of them beyond the macro, and their data went round it.
set strip_depth 40.0
set regions [open $reports/regions.txt w]
foreach macro [find_macros *] {
    set box [$macro getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] left bottom right top
    set clock_pin [[$macro findITerm A_CLK] getBBox]
    set pin_y [microns [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]
    if {$pin_y - $bottom < $top - $pin_y} {
        set strip [list $left [expr {$bottom - $macro_halo - $strip_depth}] $right [expr {$bottom - $macro_halo}]]
    } else {
        set strip [list $left [expr {$top + $macro_halo}] $right [expr {$top + $macro_halo + $strip_depth}]]
    }
    set wrapper [join [lrange [split [$macro getName] .] 0 end-1] .]
    set name [string map {. _} $wrapper]_read
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $strip { db_units $value }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $wrapper.read_register* [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts $regions "$name $members registers in $strip"
}
close $regions

# A buffer at every signal port, so that placement, repair and the clock tree see it. Ports under
# case analysis and the clocks are left out.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

require_constrained $reports/global_place_check_setup.txt 1

estimate_parasitics -placement
report_design_area > $reports/global_place.txt
report_worst_slack -max >> $reports/global_place.txt

write_db $results/3_1_global_place.odb
