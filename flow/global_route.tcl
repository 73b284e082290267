source [file dirname [info script]]/setup.tcl
read_scene_checkpoint 4_cts
set ::clock_tree_built 1
read_scene_constraints
set_global_routing

# Routing must close without overflow: global_route stops the stage otherwise.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
set summary $reports/global_route.txt
file delete $summary
report_scenes $summary

# Timing on routed estimates, then the cells that moved are routed again.
global_route -start_incremental
repair_design {*}$design_margins
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
repair_design {*}$design_margins
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Antenna diodes where the rules are broken on the global routes
repair_antennas $antenna_diode -ratio_margin 20
check_antennas -report_file $reports/antennas_global.rpt
check_placement -verbose
require_supply

estimate_parasitics -global_routing
report_scenes $summary
report_design_area >> $summary
report_wire_length -summary -global_route >> $summary
set chains [buffer_chains]
set channel [open $summary a]
puts $channel "longest repair buffer chains: [lmap chain [lrange $chains 0 4] { llength $chain }]"
close $channel
set paths $reports/global_route_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $paths
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $paths
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -format end >> $paths
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $paths

write_db $results/5_1_global_route.odb
