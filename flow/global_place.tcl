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

# Stage units on the data flow. Each lane's multiply-accumulators and solver take its half of the fit
# band, its transparency unit its half of the transparency band, and the input stages and pedestal
# trackers the north band. Left free, the placer split each normal-vector unit across the template
# row and drew the solvers and transparency units up the centre channel, and the nets between the
# parts, clock included, went round the macro rows.
proc row_span {pattern} {
    set low ""
    set high ""
    foreach macro [find_macros $pattern] {
        set box [$macro getBBox]
        set low [expr {$low eq "" ? [microns [$box yMin]] : min($low, [microns [$box yMin]])}]
        set high [expr {$high eq "" ? [microns [$box yMax]] : max($high, [microns [$box yMax]])}]
    }
    list $low $high
}
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_left core_bottom core_right core_top
set middle [expr {($core_left + $core_right) / 2}]
lassign [row_span *u_chol*u_macro] - cholesky_top
lassign [row_span *u_tmpl*u_macro] template_bottom template_top
lassign [row_span *u_xpt*u_macro] transparency_bottom -
lassign [row_span *u_ped*u_macro] - pedestal_top
set fit_band [list [expr {$cholesky_top + $macro_halo}] [expr {$template_bottom - $macro_halo}]]
set transparency_band [list [expr {$template_top + $macro_halo}] [expr {$transparency_bottom - $macro_halo}]]
set north_band [list [expr {$pedestal_top + $macro_halo + $strip_depth}] $core_top]

# The normal-vector unit takes the top of the lane's fit band, under its template macro whose pins face
# south, and the solver the rest, above the Cholesky macro. Neither takes the read registers' strips.
# As an L round the normal-vector unit the solver's control nets grew long enough to miss setup by
# 0.8 ns after the tree.
set normal_vector_depth 210.0
set stage_regions {}
foreach lane {0 1} {
    set box [[find_macros *u_lane$lane*u_tmpl*u_macro] getBBox]
    if {$lane == 0} {
        set half [list $core_left $middle]
        set beside_strip [list [microns [$box xMax]] $middle]
    } else {
        set half [list $middle $core_right]
        set beside_strip [list $middle [microns [$box xMin]]]
    }
    set split [expr {[lindex $fit_band 1] - $strip_depth - $normal_vector_depth}]
    lappend stage_regions u_lane${lane}_normal_vector [list u_lane$lane.u_nv] [list \
        [list {*}$half $split [expr {[lindex $fit_band 1] - $strip_depth}]] \
        [list {*}$beside_strip [expr {[lindex $fit_band 1] - $strip_depth}] [lindex $fit_band 1]]]
    lappend stage_regions u_lane${lane}_solver [list u_lane$lane.u_solver] [list \
        [list {*}$half [expr {[lindex $fit_band 0] + $strip_depth}] $split] \
        [list {*}$beside_strip [lindex $fit_band 0] [expr {[lindex $fit_band 0] + $strip_depth}]]]
    set box [[find_macros *u_lane$lane*u_xpt*u_macro] getBBox]
    if {$lane == 0} {
        set below_macro [list $core_left [microns [$box xMax]]]
        set beside_macro [list [microns [$box xMax]] $middle]
    } else {
        set below_macro [list [microns [$box xMin]] $core_right]
        set beside_macro [list $middle [microns [$box xMin]]]
    }
    lappend stage_regions u_lane${lane}_transparency [list u_lane$lane.u_xp] [list \
        [list {*}$below_macro [lindex $transparency_band 0] [expr {[lindex $transparency_band 1] - $strip_depth}]] \
        [list {*}$beside_macro {*}$transparency_band]]
}
lappend stage_regions north [list u_lane0.u_input u_lane0.u_ped u_lane1.u_input u_lane1.u_ped] \
    [list [list $core_left $core_right {*}$north_band]]

# Boxes as left right bottom top
foreach {name units boxes} $stage_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box left right bottom top
        odb::dbBox_create $region [db_units $left] [db_units $bottom] [db_units $right] [db_units $top]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set path [split [$inst getName] .]
        if {[llength $path] > 2 && [join [lrange $path 0 1] .] in $units} {
            $group addInst $inst
            incr members
        }
    }
    puts $regions "$name $members cells in [lmap box $boxes { lmap value $box { format %.2f $value } }]"
}
close $regions

# A buffer at every signal port, so that placement, repair and the clock tree see it. Ports under
# case analysis and the clocks are left out.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# The timing-driven passes keep no buffers: the stage regions hold out every cell that is not a
# member, so a kept buffer on a net inside a region lands outside it.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60 -pad_left 1 -pad_right 1

# The legalizer and the later repairs treat a region as closed to every other cell, so their
# buffers would land outside the band they serve. The stage regions go once their units are placed,
# and legalization moves those cells only locally.
foreach {name units boxes} $stage_regions {
    set group [$block findGroup $name]
    foreach inst [$group getInsts] { $group removeInst $inst }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

require_constrained $reports/global_place_check_setup.txt 1

estimate_parasitics -placement
report_design_area > $reports/global_place.txt
report_worst_slack -max >> $reports/global_place.txt

write_db $results/3_1_global_place.odb
