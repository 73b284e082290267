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

# The setup aim at sign-off is +0.40 ns, and the flow's final setup agrees with sign-off's within a
# few picoseconds, so the rounds repair to that and give the rest back as smaller cells. At 0.42 ns a
# second round that began at +0.405 ns resized 5,190 cells.
set route_setup_margin 0.40

# Two kinds of endpoint get a hold aim of their own: the macros' inputs, whose hold at the fast
# corner set sign-off's worst functional hold in release 1.4 (+0.083 ns, a host write into a
# Cholesky macro's data input), and the first register behind each scan input, which set the worst
# shift hold in release 1.3. Each such pin under the aim gets one delay cell a round.
set hold_pad_aim 0.12
set hold_pad_cell sg13g2_dlygate4sd1_1

# The hops between scan-chain neighbours set release 1.5's worst hold in every mode (+0.070 ns at
# the fast corner, a record FIFO register into lane 1's transparency unit), against aims of +0.102
# (functional) and +0.098 ns (shift). With those padded, the registers behind the sample inputs and
# the record outputs came next (+0.05 ns in shift mode, +0.07 ns functional, in run 16's first
# routing). So every register data pin and output port under a data hold aim of its own gets a
# delay cell, an output port's ahead of its port buffer. The timer's worst hold at each pin picks
# the few hundred out of some 36,000 before the paths are read.
set data_hold_aim 0.11
proc data_hold_targets {} {
    set targets {}
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || $slack >= $::data_hold_aim} continue
        set name [get_full_name $pin]
        lappend targets $name $name $::data_hold_aim
    }
    set block [ord::get_db_block]
    foreach port [all_outputs] {
        set slack [get_property $port slack_min]
        if {$slack eq "" || $slack eq "INF" || $slack >= $::data_hold_aim} continue
        set driver [[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
        lappend targets [get_full_name $port] [[$driver getInst] getName]/A $::data_hold_aim
    }
    return $targets
}

# Signal inputs of the macros and the scan-data pins that each scan input reaches through buffers
proc hold_pad_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach macro [find_macros *] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            lappend pins [$macro getName]/[[$iterm getMTerm] getName]
        }
    }
    foreach term [$block getBTerms] {
        if {![string match {scan_in*} [$term getName]]} continue
        set nets [list [$term getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm X] getNet]
                } else {
                    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
                }
            }
        }
    }
    return $pins
}

proc pad_hold {} {
    set padded 0
    set targets {}
    foreach name [hold_pad_pins] { lappend targets $name $name $::hold_pad_aim }
    lappend targets {*}[data_hold_targets]
    set padded_pins {}
    foreach {endpoint load aim} $targets {
        if {$load in $padded_pins} continue
        set pin [expr {[llength [get_ports -quiet $endpoint]] ? [get_ports $endpoint] : [get_pins $endpoint]}]
        set hold 1e9
        foreach path_end [find_timing_paths -path_delay min -scenes {fast shift_fast capture_fast} -to $pin -group_path_count 2] {
            set hold [expr {min($hold, [sta::time_sta_ui [$path_end slack]])}]
        }
        if {$hold >= $aim} continue
        set setup 1e9
        foreach path_end [find_timing_paths -path_delay max -scenes {slow capture_slow} -to $pin] {
            set setup [expr {min($setup, [sta::time_sta_ui [$path_end slack]])}]
        }
        if {$setup < 1.0} continue
        lappend padded_pins $load
        set cell hold_pad_[incr ::hold_pads]
        insert_buffer -buffer_cell $::hold_pad_cell -load_pins $load -buffer_name $cell -net_name ${cell}_net
        incr padded
    }
    return $padded
}
set hold_pads 0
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

    # Tree buffers whose loads miss the slew aim on the routed wires take the next size here, where
    # the round's hold and setup repair still see the change. Left to the ECO stage, one such resize
    # in release 1.5's trials cost 0.04 ns of setup and 0.03 ns of hold after the last repair.
    foreach entry [weak_clock_drivers] {
        lassign $entry cell master
        $cell swapMaster [[ord::get_db] findMaster $master]
        note $::rounds_report "round $label: clock buffer [$cell getName] to $master for slew"
    }
    repair_design {*}$::design_margins
    repair_timing -setup -setup_margin $::route_setup_margin
    repair_hold_to_margin $::route_hold_margin
    # The first round then gives the slack above the margins back as smaller cells and fewer
    # buffers: 40,000 um2 and 1.6 mW at the functional peak on release 1.2's netlist. The recovery
    # keeps 10 ps over the setup margin, because it is taken back whole when it ends below the slack
    # it began with: run 16's first routing lost 5,575 downsized cells (0.6% of the area) for 1 ps.
    if {$recover} {
        repair_timing -recover_power 100 -setup_margin [expr {$::route_setup_margin + 0.01}] -hold_margin $::route_hold_margin
    }
    note $::rounds_report "round $label: [pad_hold] hold pads"
    set strays [keep_units_in_bands]
    if {[llength $strays]} { note $::rounds_report "round $label: unit cells returned to their side of a macro row: $strays" }
    set changed [changed_cells $before [cell_states]]

    # A repair can take the wires off nets that it tried and then left as they were, so a round
    # that changed no cell still routes any net left without wires.
    set unwired {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unwired [$net getName] }
    }
    if {[llength $unwired]} { note $::rounds_report "round $label: [llength $unwired] nets without wires: [lrange $unwired 0 9]" }
    if {![llength $changed] && ![llength $unwired]} {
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
