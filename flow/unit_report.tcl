source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_libraries
read_verilog $results/1_synth.v
link_design recon

# Cells, flops and area by unit, a unit being the first two levels of the instance path
array set count {}
foreach inst [[ord::get_db_block] getInsts] {
    set path [split [$inst getName] .]
    set unit [expr {[llength $path] > 2 ? [join [lrange $path 0 1] .] : [llength $path] > 1 ? [lindex $path 0] : "recon"}]
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set kind [expr {[$master isBlock] ? "macros" : [string match sg13g2_*df* [$master getName]] ? "flops" : "logic"}]
    foreach key [list $unit,cells $unit,$kind total,cells total,$kind] { incr count($key) }
    foreach key [list $unit,area total,area] { set count($key) [expr {[info exists count($key)] ? $count($key) + $area : $area}] }
}

set report [open $reports/synth_units.txt w]
puts $report [format "%-24s %8s %8s %8s %12s" unit cells flops macros area_um2]
set units [lsort -unique [lmap key [array names count] { lindex [split $key ,] 0 }]]
foreach unit [concat [lsearch -all -inline -not $units total] total] {
    set row [list $unit]
    foreach key {cells flops macros area} { lappend row [expr {[info exists count($unit,$key)] ? $count($unit,$key) : 0}] }
    puts $report [format "%-24s %8d %8d %8d %12.0f" {*}$row]
}
close $report
