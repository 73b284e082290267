source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_fixes.tcl
if {[info exists ::env(ECO_FIXES)]} { source $::env(ECO_FIXES) }
read_scene_checkpoint 5_3_fill
set ::clock_tree_built 1
read_scene_constraints
set_global_routing
set block [ord::get_db_block]
set summary $reports/eco.txt
set channel [open $summary w]

# Fixes that change cells or wires of signal nets need the router again; a dropped supply cut does not.
set routed_kinds {buffer resize reroute port_buffers}
set needs_route 0
foreach fix $eco_fixes {
    if {[lindex $fix 0] in $routed_kinds} { set needs_route 1 }
}
if {$needs_route} {
    remove_fillers
    global_route -start_incremental
}

set touched {}
set resized {}
set added {}
set count 0
foreach fix $eco_fixes {
    lassign $fix kind target cell
    switch $kind {
        buffer {
            set pin [get_pins $target]
            set net [get_nets -of_objects $pin]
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
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
            }
        }
        port_buffers {
            # a buffer between every signal port and its logic, as sign-off asks of a block's ports
            set before [dict create]
            foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
            buffer_ports -inputs -outputs -buffer_cell $target
            foreach inst [$block getInsts] {
                if {[dict exists $before [$inst getName]]} continue
                lappend added [$inst getName]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
                }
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
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

    # rerouted nets can break antenna rules again
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
    for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
        repair_antennas $antenna_diode -ratio_margin 10
        detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
        set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
    }
    puts $channel "antenna nets after repair $antennas"
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    require_supply
    puts $channel "nets rerouted [llength [lsort -unique $touched]]"
}
if {![llength $eco_fixes]} { puts $channel "no fixes listed" }

# The Metal1 blockages over the macros' halos only steered the router away from rule M1.e. They
# draw nothing in the GDS, so they go before the last check, where cells at a halo's edge would
# otherwise count as too close to them.
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal1"} { odb::dbObstruction_destroy $obstruction }
}

# Markers that the router left, for the next list of fixes
detailed_route -check_only -output_drc $reports/eco_markers.rpt
set channel_markers [open $reports/eco_markers.rpt]
puts $channel "router markers: [regexp -all {violation type} [read $channel_markers]]"
close $channel_markers
close $channel

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
report_routed $summary $reports/final_paths.txt
