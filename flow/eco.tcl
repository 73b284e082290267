source [file dirname [info script]]/setup.tcl
read_scene_checkpoint 5_3_fill
set ::clock_tree_built 1
read_scene_constraints
set_global_routing
set block [ord::get_db_block]
set summary $reports/eco.txt
set channel [open $summary w]

# A metal or cell change is a list of fixes in a file named by ECO_FIXES.
#   buffer LOAD_PIN CELL {X Y}  a buffer or delay cell in front of one load pin, placed at X Y if given
#   resize INSTANCE CELL        another size of the same function
#   reroute NET                 the net's wires routed afresh
#   drop_cut {X Y} NET          the rail's single-cut stack to Metal5 nearest the point, left out
set eco_fixes {}
if {[info exists ::env(ECO_FIXES)]} {
    source $::env(ECO_FIXES)
    puts $channel "fixes of $::env(ECO_FIXES): [llength $eco_fixes]"
}

# Markers that the router left on this layout add fixes of their own: a signal wire too close to a
# rail's stack loses that stack, and any other marker routes its signal net again.
detailed_route -check_only -output_drc $reports/eco_markers_before.rpt
set marker_channel [open $reports/eco_markers_before.rpt]
set marker_text [read $marker_channel]
close $marker_channel
set markers_before [regexp -all {violation type} $marker_text]
puts $channel "router markers before: $markers_before"
foreach marker [lrange [split [string map {"violation type:" \x01} $marker_text] \x01] 1 end] {
    set nets [lmap source [regexp -all -inline {net:\S+} $marker] { string map {\\ ""} [string range $source 4 end] }]
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $marker -> x1 y1 x2 y2] || ![llength $nets]} {
        error "eco: unreadable marker in $reports/eco_markers_before.rpt: [string range [string trim $marker] 0 120]"
    }
    set point [list [format %.3f [expr {($x1 + $x2) / 2}]] [format %.3f [expr {($y1 + $y2) / 2}]]]
    set supplies [lmap net $nets { expr {$net in {VDD VSS} ? $net : [continue]} }]
    set signals [lmap net $nets { expr {$net ni {VDD VSS} ? $net : [continue]} }]
    if {[llength $supplies] && [llength $signals]} {
        lappend eco_fixes [list drop_cut $point [lindex $supplies 0]]
    } elseif {[llength $signals]} {
        lappend eco_fixes [list reroute [lindex $signals 0]]
    } else {
        error "eco: a marker between supplies only at $point"
    }
}

# Loads and slews at every scene on sign-off's parasitics: a driver over its limit takes the next size
# of its function. The router's own extraction read a 1.5 mm net at 1.67 ns of slew that sign-off
# read at 2.59 ns.
read_extraction 1
with_output_to_variable limits { report_check_types -max_capacitance -max_slew -violators -digits 4 }
set over [dict create]
proc add_over {line growth} {
    if {![regexp {^(\S+)/(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> instance pin_name limit value]} return
    set inst [$::block findInst [string map {\\ ""} $instance]]
    if {$inst eq "NULL"} { error "eco: no instance $instance in a limit report line: $line" }
    if {[[$inst getMaster] isBlock]} return
    set iterm [$inst findITerm $pin_name]
    if {[$iterm isInputSignal]} { set inst [[[$iterm getNet] getFirstOutput] getInst] }
    if {$growth && $limit > 0} { set growth [expr {$value / (0.6 * $limit)}] }
    if {![dict exists $::over $inst] || [dict get $::over $inst] < $growth} { dict set ::over $inst $growth }
}
foreach line [split $limits \n] { add_over $line 0 }

# The router's timer gives a net that case analysis or a tie cell holds constant no slew at its
# driver, and its repairs and reports pass such nets by. OpenROAD's timer, which sign-off runs, does
# not: its slews at the slow corner in each mode size those drivers for 0.6 of the limit. Sized for
# 0.8, a buf_4 on the observers' gate-enable net of lane 0 (1.3 mm, 3.08 ns before) left 1.004 ns
# at sign-off in release 1.5's first run. These runs read the stage's own extraction, not sign-off's,
# so a slew above eco_slew_share of the limit counts as over. In run 18 that gave 13 more drivers
# a fix than the limit alone; a 310 um net of a table observer's tree still read 1.001 ns at sign-off and
# under 0.95 ns here, and has its own fix in run 18's fix list.
set eco_slew_share 0.95
# the constraints' data slew limit on the design (set_max_transition 1.0)
set max_slew_limit 1.0
foreach mode {func shift capture} {
    set script $reports/eco_slew_$mode.tcl
    set report $reports/eco_slew_$mode.rpt
    set lines [list [list read_lef $tech_lef]]
    foreach lef [concat [list $cell_lef] $macro_lefs] { lappend lines [list read_lef $lef] }
    lappend lines [list read_def $reports/extracted.def]
    foreach lib [concat [list $cell_lib] $macro_libs] { lappend lines [list read_liberty $lib] }
    lappend lines {set ::clock_tree_built 1} [list set ::env(SDC_MODE) $mode] [list read_sdc $::env(SDC_FILE)] \
        "set_max_transition [expr {$eco_slew_share * $max_slew_limit}] \[current_design\]" \
        {set_propagated_clock [all_clocks]} [list read_spef $reports/extracted_slow.spef] \
        [list report_check_types -max_slew -violators -digits 4 -no_line_splits > $report]
    set script_channel [open $script w]
    puts $script_channel [join $lines \n]
    close $script_channel
    file delete $report
    exec openroad -exit -no_init -no_splash $script >& $reports/eco_slew_$mode.log
    if {![file exists $report]} { error "eco: openroad wrote no $report; see $reports/eco_slew_$mode.log" }
    set report_channel [open $report]
    set text [read $report_channel]
    close $report_channel
    puts $channel "slew violators of OpenROAD's timer, $mode mode, slow corner: [regexp -all {\(VIOLATED\)} $text]"
    foreach line [split $text \n] { add_over $line 1 }
}
file delete $reports/extracted.def {*}[glob -nocomplain $reports/extracted_*.spef]

dict for {inst growth} $over {
    if {![regexp {^(sg13g2_\w+)_(\d+)$} [[$inst getMaster] getName] -> function size]} {
        error "eco: [$inst getName] ([[$inst getMaster] getName]) has no size to grow"
    }
    set larger ""
    foreach step {2 4 8 16} {
        if {$step > $size && $step >= $size * $growth && [[ord::get_db] findMaster ${function}_$step] ne "NULL"} {
            set larger ${function}_$step
            break
        }
    }
    if {$larger eq ""} {
        foreach step {16 8 4 2} {
            if {$step > $size && [[ord::get_db] findMaster ${function}_$step] ne "NULL"} { set larger ${function}_$step; break }
        }
    }
    if {$larger ne ""} {
        lappend eco_fixes [list resize [$inst getName] $larger]
        continue
    }
    # A function with no larger size (the kit's XOR and XNOR gates have one) gets a buf_4 beside the
    # driver, in front of every load of its net.
    set output [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
    if {[llength $output] != 1} { error "eco: no larger size of [$inst getName] ([[$inst getMaster] getName]), and not one output" }
    set loads {}
    foreach iterm [[[lindex $output 0] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    if {[llength [[[lindex $output 0] getNet] getBTerms]] || ![llength $loads]} {
        error "eco: no larger size of [$inst getName] ([[$inst getMaster] getName]), and its net drives a port or nothing"
    }
    lassign [$inst getLocation] x y
    lappend eco_fixes [list buffer $loads sg13g2_buf_4 [list [microns $x] [microns $y]]]
}

# Clock pins over the slew aim on the same parasitics: the tree buffer that drives them takes the
# next size.
foreach entry [weak_clock_drivers] {
    lassign $entry cell master
    lappend eco_fixes [list resize [$cell getName] $master]
}

set touched {}
set resized {}
set added {}

# Fixes that change cells or wires of signal nets need the router again; a dropped supply cut does not.
set routed_kinds {buffer resize reroute}
set needs_route 0
foreach fix $eco_fixes {
    if {[lindex $fix 0] in $routed_kinds} { set needs_route 1 }
}

# Area back on the routed layout
# The routed rounds repair to the setup margin and reroute, and each reroute moves the slack, so a
# late round can leave larger cells that the final wires do not need. Run 16's fourth round changed
# 4,000 cells from +0.360 ns, and the layout ended at 1,598,024 um2 of cells, over the floorplan
# check's bar of 1,596,421 um2. The power recovery could not give it back here: it is taken back
# whole when the worst slack falls at all, and it fell by 1 to 2 ps through the nets whose routed
# wires it removed. So cells far from every setup limit take the next smaller size, largest saving
# first, until the cells are 600 um2 under the bar, so that few nets are routed again (1,062 nets for
# 3,596 um2 cost 24 ps of setup in a trial). A smaller driver only adds delay, so hold gets no worse.
# Each new size is timed at once, and a cell goes back to its size if its output's slew then exceeds
# half the 1.0 ns limit at any pin of its net or its slack falls under 0.6 ns. A cell's input nets are
# routed again with it, so a cell whose inputs already carry more than 0.4 ns of slew keeps its size:
# in a trial, a rerouted input net of a downsized gate read 1.043 ns. Drivers of macro pins and ports are left
# alone, since the macros' own slew limit (0.595 ns at the slow corner) is tighter.
set needs_route 1
remove_fillers
global_route -start_incremental
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }
set core [$block getCoreArea]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {![regexp {fill|tap|decap} [$master getName]]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set cell_bar [expr {($target_utilization + $utilization_tolerance / 100.0) * [microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set needed [expr {$cell_area - ($cell_bar - 600.0)}]
set downsize_slack 0.8
set downsize_slew 0.5
set downsize_input_slew 0.4
set candidates {}
if {$needed > 0} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(clk|hold|input|output|scan_)} $name]} continue
        if {![regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> function size] || $size < 2} continue
        if {[regexp {sdf|dfr|dll|lgcp|dlygate|antenna|tie} $function]} continue
        set smaller ""
        foreach step {1 2 4 8} {
            if {$step < $size && [[ord::get_db] findMaster ${function}_$step] ne "NULL"} { set smaller ${function}_$step }
        }
        if {$smaller eq ""} continue
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
        if {[llength $outputs] != 1} continue
        set net [[lindex $outputs 0] getNet]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set macro_load 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set macro_load 1 }
        }
        if {$macro_load} continue
        set input_slew 0.0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set input_slew [expr {max($input_slew, [get_property [get_pins $name/[[$iterm getMTerm] getName]] slew_max])}]
        }
        if {$input_slew > $downsize_input_slew} continue
        set pin $name/[[[lindex $outputs 0] getMTerm] getName]
        set slack [get_property [get_pins $pin] slack_max]
        if {$slack eq "" || $slack eq "INF" || $slack < $downsize_slack} continue
        set saving [expr {[master_area $master] - [master_area [[ord::get_db] findMaster $smaller]]}]
        lappend candidates [list $saving $inst $smaller $pin]
    }
}
set saved 0.0
set recovered 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$saved >= $needed} break
    lassign $candidate saving inst smaller pin
    set larger [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $smaller]
    set slew 0.0
    foreach iterm [[[$inst findITerm [lindex [split $pin /] end]] getNet] getITerms] {
        set load_pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $load_pin]} { set slew [expr {max($slew, [get_property $load_pin slew_max])}] }
    }
    set slack [get_property [get_pins $pin] slack_max]
    if {$slew > $downsize_slew || $slack < $downsize_slack - 0.2} {
        $inst swapMaster $larger
        continue
    }
    lappend resized [$inst getName]
    incr recovered
    set saved [expr {$saved + $saving}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} { lappend touched [[$iterm getNet] getName] }
    }
}
puts $channel [format "cell area %.0f um2 against the floorplan bar of %.0f um2: %d cells a size down (of %d with %.1f ns of setup slack), %.0f um2" \
    $cell_area $cell_bar $recovered [llength $candidates] $downsize_slack $saved]

set count 0
foreach fix $eco_fixes {
    lassign $fix kind target cell
    switch $kind {
        buffer {
            set pin [get_pins $target]
            set net [lindex [get_nets -of_objects $pin] 0]
            lappend touched [get_full_name $net]
            set place [lindex $fix 3]
            set inserted [insert_buffer -buffer_cell $cell -load_pins $pin \
                -buffer_name eco_buffer_$count -net_name eco_net_$count {*}[expr {[llength $place] ? [list -location $place] : {}}]]
            lappend touched [get_full_name [get_nets -of_objects [get_pins [get_full_name $inserted]/X]]]
        }
        resize {
            set inst [$block findInst $target]
            $inst swapMaster [[ord::get_db] findMaster $cell]
            lappend resized $target
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} { lappend touched [[$iterm getNet] getName] }
            }
        }
        reroute {
            if {[$block findNet $target] eq "NULL"} { error "eco_fixes: no net $target" }
            lappend touched $target
        }
        drop_cut {
            # the single-cut stack from a rail to its Metal5 strap nearest the point: its cuts on
            # Via1 to Via4 and its pads on Metal2 to Metal4
            lassign $target x y
            set net [$block findNet $cell]
            set dropped 0
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia]} {
                        set via [$box getTechVia]
                        if {$via eq "NULL"} { set via [$box getBlockVia] }
                        set layer [[$via getBottomLayer] getName]
                    } else {
                        set layer [[$box getTechLayer] getName]
                        if {$layer eq "Metal1"} continue
                    }
                    if {$layer ni {Metal1 Metal2 Metal3 Metal4}} continue
                    set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                    set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                    if {abs($centre_x - $x) < 0.6 && abs($centre_y - $y) < 0.6} {
                        odb::dbSBox_destroy $box
                        incr dropped
                    }
                }
            }
            if {!$dropped} { error "eco_fixes: no cut of $cell near $x $y" }
        }
        default { error "eco_fixes: unknown fix $kind" }
    }
    puts $channel "fix $count: $fix"
    incr count
}

if {$needs_route} {
    # Only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]] && [$inst getName] ni $resized && [$inst getName] ni $added} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    add_macro_guards
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

    # rerouted nets can break antenna rules again
    repair_routed_antennas $reports/eco_antennas.rpt
    remove_macro_guards
    puts $channel "antenna nets after repair [check_antennas -report_file $reports/eco_antennas.rpt]"
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    require_supply
    puts $channel "nets rerouted [llength [lsort -unique $touched]]"
}
if {![llength $eco_fixes]} { puts $channel "no fixes" }

# markers after the changes
detailed_route -check_only -output_drc $reports/eco_markers.rpt
set channel_markers [open $reports/eco_markers.rpt]
puts $channel "router markers: [regexp -all {violation type} [read $channel_markers]]"
close $channel_markers
close $channel

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
report_routed $summary $reports/final_paths.txt
