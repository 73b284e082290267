source [file dirname [info script]]/setup.tcl
read_scene_checkpoint 5_1_global_route
set ::clock_tree_built 1
read_scene_constraints
set_global_routing

# No Metal1 in the macros' halos: the router ran Metal1 0.21 um from a macro's Metal1 cover, which
# the router's own checker passes and the kit's rule M1.e (0.22 um beside wide metal) does not.
foreach macro [find_macros *] {
    set box [$macro getBBox]
    create_obstruction -layer Metal1 -region [list \
        [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# The router's own antenna cure leaves cumulative-area faults on long nets: diodes and another pass.
set antennas [check_antennas -report_file $reports/antennas_first.rpt]
for {set round 0} {$antennas > 0 && $round < 2} {incr round} {
    repair_antennas $antenna_diode -ratio_margin 10
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/antennas.rpt]
}

# Setup and hold on extracted wires: the estimates before routing missed the last hold at the
# macros' inputs by up to 0.15 ns.
repair_routed_timing -setup_margin 0.05 -hold_margin 0.1 -extract_args [list -ext_model_file $extraction_rules]

# Small notches that the router's rounds leave on Metal2 are mended in place.
set markers [finish_route]
set antennas [check_antennas -report_file $reports/antennas.rpt]

set summary $reports/detail_route.txt
set channel [open $summary w]
puts $channel "antenna_violations $antennas"
puts $channel "router_markers $markers"
close $channel
report_wire_length -summary -detailed_route >> $summary
report_routed $summary $reports/detail_route_paths.txt

write_db $results/5_2_route.odb
