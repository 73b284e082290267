source [file dirname [info script]]/setup.tcl
read_checkpoint 3_2_scan_stitch
read_constraints
set_routing_layers -signal $signal_layers

# Buffer trees for scan_en and the other wide nets, then legal rows
estimate_parasitics -placement
repair_design {*}$design_margins
detailed_placement
optimize_mirroring
check_placement -verbose
require_constrained $reports/place_check_setup.txt
require_supply

estimate_parasitics -placement
report_design_area > $reports/place_area.txt
report_worst_slack -max > $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/place_timing.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/place_timing.txt

# Worst setup path into each unit, a unit being the first two levels of the endpoint's path
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [$path_end pin]]
    set path [split [file dirname $endpoint] .]
    set unit [expr {[llength $path] > 2 ? [join [lrange $path 0 1] .] : [llength $path] > 1 ? [lindex $path 0] : "recon"}]
    if {![string match */* $endpoint]} { set unit ports }
    set slack [$path_end slack]
    if {![dict exists $worst $unit]} {
        dict set worst $unit [list $slack 0 [get_full_name [get_property $path_end startpoint]] $endpoint]
    }
    if {$slack < 0} { dict set worst $unit [lreplace [dict get $worst $unit] 1 1 [expr {[lindex [dict get $worst $unit] 1] + 1}]] }
}
set by_unit [open $reports/place_units.txt w]
puts $by_unit [format "%-22s %9s %8s  %s" unit slack_ns failing "worst path"]
dict for {unit entry} $worst {
    lassign $entry slack failing start endpoint
    puts $by_unit [format "%-22s %9.3f %8d  %s -> %s" $unit [sta::time_sta_ui $slack] $failing $start $endpoint]
}
close $by_unit

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# Netlist for the equivalence check: scan outputs carry no function, so they are left out.
foreach bit {0 1 2 3 4 5 6 7} {
    set term [[ord::get_db_block] findBTerm "scan_out\[$bit\]"]
    $term disconnect
    odb::dbBTerm_destroy $term
}
write_verilog $results/3_place_functional.v
