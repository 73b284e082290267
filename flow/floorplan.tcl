source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_libraries
read_verilog $results/1_synth.v
link_design recon
read_constraints

# Area to hold: cells as synthesized, the growth of every flop into its scan twin, and the macros.
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set twin [$db findMaster [dict get $scan_twins $name]]
        set scan_growth [expr {$scan_growth + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}

# The outline is frozen: a later netlist, resize or ECO must fit the same die. The area sums above
# only report what the netlist needs of it.
set placed_area [expr {($cell_area + $scan_growth) * (1 + $layout_growth)}]
initialize_floorplan -site CoreSite -die_area [list 0 0 {*}$die_size] -core_area $core_box

# Tracks on the cells' grid, none on TopMetal2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
align_track_grid

set core [[ord::get_db_block] getCoreArea]
set width [microns [$core dx]]
set height [microns [$core dy]]
set summary [open $reports/floorplan.txt w]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "scan_growth_um2 %.0f" $scan_growth]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "die_um %.2f x %.2f" {*}$die_size]
puts $summary [format "core_um %.2f x %.2f" $width $height]
puts $summary [format "placed_area_um2 %.0f" $placed_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($placed_area + $macro_area) / ($width * $height)}]]
close $summary

write_db $results/2_1_floorplan.odb
