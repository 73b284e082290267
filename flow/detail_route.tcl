source [file dirname [info script]]/setup.tcl
set stage_start [clock seconds]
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

# Each cell's master, place and nets, to find what a repair round changed
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getMTerm] getName] [$net getName] }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}
proc changed_cells {before after} {
    set changed {}
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend changed $name }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} { lappend changed $name }
    }
    return $changed
}

# Setup, hold and limits on sign-off's parasitics. A round repairs, places the new and resized cells
# with all others locked, routes the nets of changed cells afresh with their antenna repair, and
# returns how many cells changed. The hold margin covers the estimates on the nets that a round
# reroutes: before routing they missed the last hold at the macros' inputs by up to 0.15 ns.
# 0.07 ns left release 1.4's worst hold where 0.05 ns did (+0.081 against +0.083 ns, fast),
# since that path was above both; a larger margin would reach every shift path too.
set route_hold_margin 0.05
set rounds_report $reports/route_repair.txt
file delete $rounds_report
proc note {path text} {
    set channel [open $path a]
    puts $channel $text
    close $channel
}

proc repair_round {label {recover 0}} {
    set start [clock seconds]
    set block [ord::get_db_block]
    read_extraction
    note $::rounds_report "round $label before repair"
    report_scenes $::rounds_report
    report_slew_violators $::rounds_report

    set before [cell_states]
    global_route -start_incremental
    repair_design {*}$::design_margins
    repair_timing -setup -setup_margin 0.45
    repair_timing -hold -hold_margin $::route_hold_margin
    # The first round then gives the slack above the margins back as smaller cells and fewer
    # buffers: 40,000 um2 and 1.6 mW at the functional peak on release 1.2's netlist.
    if {$recover} { repair_timing -recover_power 100 -setup_margin 0.45 -hold_margin $::route_hold_margin }
    set changed [changed_cells $before [cell_states]]
    if {![llength $changed]} {
        global_route -end_incremental
        note $::rounds_report "round $label: no cell changed, [expr {[clock seconds] - $start}] s"
        return 0
    }

    set moving [dict create]
    foreach name $changed { dict set moving $name 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set after [cell_states]
    set nets {}
    foreach name [lsort -unique [concat $changed [changed_cells $before $after]]] {
        foreach states [list $before $after] {
            if {![dict exists $states $name]} continue
            foreach {pin net} [lindex [dict get $states $name] 3] { dict set nets $net 1 }
        }
    }
    set rerouted 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    note $::rounds_report "round $label: [llength $changed] cells changed, $rerouted nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $::reports/route_drc.rpt -verbose 1
    lassign [repair_routed_antennas $::reports/antennas_round.rpt] found passes
    note $::rounds_report "round $label: $found antenna nets after routing, $passes repair passes"
    note $::rounds_report "round $label: [expr {[clock seconds] - $start}] s"
    return [llength $changed]
}

# Up to four rounds, until one changes nothing
for {set round 1} {$round <= 4} {incr round} {
    if {![repair_round $round [expr {$round == 1}]]} break
}

# Small notches that the router's rounds leave on Metal2 are mended in place, and the nets that the
# timing repair routed again get their antenna repair.
mend_route_notches
lassign [repair_routed_antennas $reports/antennas.rpt] found passes
note $rounds_report "notches mended: $found antenna nets, $passes repair passes"

# The closing round times the layout as the antenna repair left it: in release 1.3 the last
# round's reroutes and the diodes after it cost 0.12 ns of setup that no round saw. Its own
# reroutes get the antenna repair within the round.
repair_round closing
remove_macro_guards
set markers [mend_route_notches]
set antennas [check_antennas -report_file $reports/antennas.rpt]

set summary $reports/detail_route.txt
set channel [open $summary w]
puts $channel "antenna_violations $antennas"
puts $channel "router_markers $markers"
close $channel
report_wire_length -summary -detailed_route >> $summary
report_routed $summary $reports/detail_route_paths.txt

# the final extraction, which report_routed read
note $rounds_report "after the closing round, final extraction"
report_scenes $rounds_report
report_slew_violators $rounds_report
note $rounds_report "stage: [expr {[clock seconds] - $stage_start}] s"

write_db $results/5_2_route.odb
