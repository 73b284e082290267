source [file dirname [info script]]/setup.tcl
read_scene_checkpoint 5_1_global_route
set ::clock_tree_built 1
read_scene_constraints
set_global_routing

# stacks away from the pins of the placed cells
set stack_report [open $reports/route_stacks.txt w]
foreach net {VDD VSS} { puts $stack_report [place_stacks_on_tracks $net 1] }
close $stack_report
require_supply

add_macro_guards
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# The router's own antenna cure leaves cumulative-area faults on long nets.
repair_routed_antennas $reports/antennas_first.rpt

# Setup and hold on extracted wires: the estimates before routing missed the last hold at the
# macros' inputs by up to 0.15 ns.
repair_routed_timing -setup_margin 0.05 -hold_margin 0.1 -extract_args [list -ext_model_file $extraction_rules] \
    -design_args $design_margins

# Small notches that the router's rounds leave on Metal2 are mended in place, then the nets that
# the timing repair routed again get their antenna check.
finish_route
repair_routed_antennas $reports/antennas.rpt
set antennas [check_antennas -report_file $reports/antennas.rpt]
remove_macro_guards
set markers [finish_route]

set summary $reports/detail_route.txt
set channel [open $summary w]
puts $channel "antenna_violations $antennas"
puts $channel "router_markers $markers"
close $channel
report_wire_length -summary -detailed_route >> $summary
report_routed $summary $reports/detail_route_paths.txt

write_db $results/5_2_route.odb
