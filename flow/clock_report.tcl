# Register clock arrival of a checkpoint at the slow corner, as sign-off reads it
source [file dirname [info script]]/setup.tcl
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "4_cts"}]
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]

read_scene_checkpoint $checkpoint
set ::clock_tree_built 1
read_scene_constraints
define_scene shift_slow -mode shift -liberty [concat [list $cell_lib] $macro_libs]
set_corner_rc shift_slow [dict get $rc_scale slow]
if {$routed} { read_extraction } else { estimate_parasitics -placement }
set block [ord::get_db_block]

# Sign-off takes a register's latency midway between its early and late arrival.
proc clock_arrival {pin scene} {
    with_output_to_variable report [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
        return [list [expr {($early + $late) / 2}] $late]
    }
    return ""
}

proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set cell [$driver getInst]
        if {[string match sg13g2_*lgcp_* [[$cell getMaster] getName]]} { return 1 }
        set net [[$cell findITerm A] getNet]
    }
    return 0
}

proc summary {values} {
    set count [llength $values]
    if {!$count} { return "none" }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "%5d  mean %.3f  min %.3f  max %.3f  spread %.3f" $count \
        [expr {[tcl::mathop::+ {*}$values] / $count}] $low $high [expr {$high - $low}]
}

# registers, macros aside
set place [dict create]
set shift [dict create]
set gated {}
set free {}
set flop_late {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set name [get_full_name [$pin instance]]
    set arrival [clock_arrival $pin shift_slow]
    if {$arrival ne ""} { dict set shift $name [lindex $arrival 0] }
    set arrival [clock_arrival $pin slow]
    if {$arrival eq ""} continue
    dict set place $name [lindex $arrival 0]
    if {[behind_gate $inst]} { lappend gated [lindex $arrival 0] } else { lappend free [lindex $arrival 0] }
    # The observers' registers get no clock in the functional modes.
    if {![string match *u_observer.signature* $name]} { lappend flop_late [lindex $arrival 1] }
}

# Registers on port paths; scan and test ports only count in shift mode, where every register does.
# The set is traced in the placement mode, so it can differ from sign-off's functional one by a few
# registers.
set inputs [lmap port [all_inputs -no_clocks] { expr {[regexp {^(scan_|test_mode)} [get_full_name $port]] ? [continue] : $port} }]
set outputs [lmap port [all_outputs] { expr {[regexp {^scan_} [get_full_name $port]] ? [continue] : $port} }]
set port_registers [dict create]
foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]] {
    if {[dict exists $place [get_full_name $inst]]} { dict set port_registers [get_full_name $inst] 1 }
}
proc farthest {arrivals names} {
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    set worst_name ""
    foreach name $names {
        if {![dict exists $arrivals $name]} continue
        set off [expr {abs([dict get $arrivals $name] - $mean)}]
        if {$off > $worst} { set worst $off; set worst_name $name }
    }
    list $worst $worst_name
}

# tree cells
set cells [dict create]
set area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName] -> kind]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {!$clocked && ![string match *gcp $kind]} continue
    dict incr cells $kind
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + $size}]
}

set report [open $reports/clock_report_$checkpoint.txt w]
puts $report "clk at the slow corner, [expr {$routed ? {sign-off extraction} : {placement estimate}}], midway arrivals (ns)"
puts $report "registers            [summary [dict values $place]]"
puts $report "  ungated            [summary $free]"
puts $report "  gated              [summary $gated]"
puts $report "shift mode           [summary [dict values $shift]]"
puts $report "flip-flops, late     [summary $flop_late]"
lassign [farthest $place [dict keys $port_registers]] skew name
puts $report [format "port skew            %.3f  %s (%d port registers)" $skew $name [dict size $port_registers]]
lassign [farthest $shift [dict keys $shift]] skew name
puts $report [format "shift port skew      %.3f  %s" $skew $name]
dict for {kind count} $cells {
    puts $report [format "tree %-6s %5d cells  %8.0f um2" $kind $count [dict get $area $kind]]
}
close $report
