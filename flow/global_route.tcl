source [file dirname [info script]]/setup.tcl
read_scene_checkpoint 4_cts
set ::clock_tree_built 1
read_scene_constraints
set_global_routing

# Routed length of clock nets. The tree builder spaces its cells by straight-line distance, but the
# router takes a net whose loads lie on both sides of a macro row through the gap between two
# macros, up to 1.5 mm further. Each load whose path along the net's guides is longer than the
# limit gets a chain of repeaters spread evenly along that path, one for each further 700 um;
# loads whose last repeater would stand close together share it.
proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The guide box nearest a point, the one that holds it if any
proc nearest_guide {boxes x y} {
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        set box [lindex $boxes $i]
        set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
        if {$best < 0 || $dx + $dy < $best_distance} {
            set best $i
            set best_distance [expr {$dx + $dy}]
        }
    }
    return $best
}

# Paths from the driver to each load along the guides, as lists of points and their lengths
proc guide_paths {net} {
    set boxes {}
    set levels {}
    foreach guide [$net getGuides] {
        lappend boxes [$guide getBox]
        lappend levels [[$guide getLayer] getRoutingLevel]
    }
    set count [llength $boxes]
    set driver [$net getFirstOutput]
    lassign [pin_point $driver] x y
    set start [nearest_guide $boxes $x $y]
    if {$start < 0} { error "clock repeaters: [$net getName] has no guides" }

    # The guides of one net form a tree, so a search from the driver finds each box once.
    set entry [dict create $start [list [list $x $y]]]
    set stack [list $start]
    while {[llength $stack]} {
        set i [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set a [lindex $boxes $i]
        for {set j 0} {$j < $count} {incr j} {
            if {[dict exists $entry $j]} continue
            set b [lindex $boxes $j]
            if {abs([lindex $levels $i] - [lindex $levels $j]) > 1} continue
            set x1 [expr {max([$a xMin], [$b xMin])}]
            set x2 [expr {min([$a xMax], [$b xMax])}]
            set y1 [expr {max([$a yMin], [$b yMin])}]
            set y2 [expr {min([$a yMax], [$b yMax])}]
            if {$x1 > $x2 || $y1 > $y2} continue
            set point [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
            dict set entry $j [concat [dict get $entry $i] [list $point]]
            lappend stack $j
        }
    }

    set paths {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_point $iterm] x y
        set end [nearest_guide $boxes $x $y]
        if {![dict exists $entry $end]} { error "clock repeaters: a load of [$net getName] is cut off from its driver in the guides" }
        set best [dict get $entry $end]
        lappend best [list $x $y]
        set length 0
        set previous [lindex $best 0]
        foreach point [lrange $best 1 end] {
            set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            set previous $point
        }
        lappend paths [list $iterm $best $length]
    }
    return $paths
}

# The point nearest a given length along a path at which a cell can stand: inside the core and
# clear of the macros, since the router's detours run along a macro's edge.
# Steps go along x first, as the guides do.
proc repeater_point {points target keepouts core} {
    set half $target
    set step [db_units 5]
    set best {}
    set best_miss 0
    set walked 0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        lassign $previous x0 y0
        lassign $point x1 y1
        foreach {from to axis} [list $x0 $x1 x $y0 $y1 y] {
            set run [expr {abs($to - $from)}]
            set sign [expr {$to > $from ? 1 : -1}]
            for {set done 0} {$done <= $run} {incr done $step} {
                if {$axis eq "x"} {
                    set x [expr {$x0 + $sign * $done}]
                    set y $y0
                } else {
                    set x $x1
                    set y [expr {$y0 + $sign * $done}]
                }
                set miss [expr {abs($walked + $done - $half)}]
                if {[llength $best] && $miss >= $best_miss} continue
                lassign $core cx1 cy1 cx2 cy2
                if {$x < $cx1 || $x > $cx2 || $y < $cy1 || $y > $cy2} continue
                set clear 1
                foreach keepout $keepouts {
                    lassign $keepout kx1 ky1 kx2 ky2
                    if {$x >= $kx1 && $x <= $kx2 && $y >= $ky1 && $y <= $ky2} { set clear 0; break }
                }
                if {!$clear} continue
                set best [list $x $y]
                set best_miss $miss
            }
            set walked [expr {$walked + $run}]
        }
        set previous $point
    }
    return $best
}

proc add_clock_repeaters {limit cell} {
    set block [ord::get_db_block]
    set limit_dbu [db_units $limit]
    set merge_dbu [db_units 50]
    set added {}
    set margin [db_units 4]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set area [$block getCoreArea]
    set core [list [expr {[$area xMin] + $margin}] [expr {[$area yMin] + $margin}] \
        [expr {[$area xMax] - $margin}] [expr {[$area yMax] - $margin}]]
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} { lappend clock_nets $net }
    }
    foreach net $clock_nets {
        set span 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set span [expr {$span + max([$box dx], [$box dy])}]
        }
        if {$span <= $limit_dbu} continue
        set groups {}
        foreach path [lsort -real -decreasing -index 2 [guide_paths $net]] {
            lassign $path iterm points length
            if {$length <= $limit_dbu} continue
            set stages [expr {max(1, int(ceil($length / double([db_units 700]))) - 1)}]
            set chain {}
            for {set k $stages} {$k >= 1} {incr k -1} {
                set point [repeater_point $points [expr {$length * $k / double($stages + 1)}] $keepouts $core]
                if {[llength $point]} { lappend chain $point }
            }
            if {![llength $chain]} {
                lappend added "none on [$net getName]: no free place along its path"
                continue
            }
            lassign [lindex $chain 0] x y
            set placed 0
            for {set g 0} {$g < [llength $groups]} {incr g} {
                lassign [lindex $groups $g] gx gy pins
                if {abs($gx - $x) + abs($gy - $y) <= $merge_dbu} {
                    lset groups $g 2 [concat $pins [list $iterm]]
                    set placed 1
                    break
                }
            }
            if {!$placed} { lappend groups [list $x $y [list $iterm] $chain] }
        }

        # Each chain is built from the loads back towards the driver.
        foreach group $groups {
            lassign $group x y pins chain
            set load_pins [lmap iterm $pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
            foreach point $chain {
                lassign $point x y
                set name clock_repeater_[llength $added]
                set repeater [insert_buffer -buffer_cell $cell -load_pins $load_pins \
                    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net]
                set inst [$block findInst [get_full_name $repeater]]
                [[$inst findITerm X] getNet] setSigType CLOCK
                lappend added [format "%s on %s for %d loads at %.1f %.1f" [$inst getName] [$net getName] \
                    [llength $load_pins] [microns $x] [microns $y]]
                set load_pins [get_pins [$inst getName]/A]
            }
        }
    }
    return $added
}

# No wires in the die margin beside a macro that stands on the core's edge. The global router
# counted tracks there that the detailed router did not use, so the guides led clock nets past the
# macro's end that the router then took round the whole macro row (up to 1.5 mm longer).
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set near [db_units 1]
set margin_layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} { [$block getTech] findLayer $name }]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margins {}
    if {[$box xMin] - [$core xMin] <= $near} { lappend margins [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]] }
    if {[$core xMax] - [$box xMax] <= $near} { lappend margins [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]] }
    if {[$box yMin] - [$core yMin] <= $near} { lappend margins [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]] }
    foreach margin $margins {
        foreach layer $margin_layers { odb::dbObstruction_create $block $layer {*}$margin }
    }
}

# Routing must close without overflow: global_route stops the stage otherwise.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
set summary $reports/global_route.txt
file delete $summary
report_scenes $summary

# Repeaters on detoured clock nets, then timing on routed estimates, and the cells that moved are
# routed again.
global_route -start_incremental
set repeaters [add_clock_repeaters 900 sg13g2_buf_8]
set channel [open $summary a]
puts $channel "clock repeaters: [llength [lsearch -all -inline $repeaters clock_repeater*]]"
foreach line $repeaters { puts $channel "  $line" }
close $channel

# GLOBAL_ROUTE_PATHS=1 stops here, ahead of the repair, and writes the worst setup paths before and
# after the design repair, which inserts buffers for slew and fanout only.
proc write_repair_paths {name} {
    set path $::reports/global_route_paths_$name.txt
    report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {input_pins} -digits 3 > $path
    set channel [open $path a]
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1] {
        foreach {side pin} [list start [get_property $path_end startpoint] end [get_property $path_end endpoint]] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                puts $channel "location $side [get_full_name $pin] port"
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            puts $channel [format "location %s %s %.1f %.1f" $side [get_full_name $pin] [microns $x] [microns $y]]
        }
    }
    close $channel
}
if {[info exists ::env(GLOBAL_ROUTE_PATHS)]} {
    write_repair_paths before_design_repair
    repair_design {*}$design_margins
    write_repair_paths before_timing_repair
    exit
}

# Setup by sizing and pin swaps alone. With buffering allowed, the repair met the crossings of the
# template row by rebuffering (1,250 buffers in release 1.4) and by moving the solvers' own inverters
# across the row. The second sizing pass takes back what the hold buffers cost, where a design
# repair at this point found a mode missing and rebuffered it (790 buffers).
repair_design {*}$design_margins
repair_timing -setup -setup_margin 0.05 -sequence sizeup,sizedown,swap

# Hold to the routed stage's margin, without padding for ends that meet it: the routed rounds time
# hold again on extracted wires. At 0.1 ns this stage added 3,500 um2 of delay cells in trial 15f.
repair_hold_to_margin 0.05
repair_timing -setup -setup_margin 0.05 -sequence sizeup,sizedown,swap
set strays [keep_units_in_bands]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
set channel [open $summary a]
puts $channel "unit cells returned to their side of a macro row: [llength $strays] $strays"
close $channel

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
report_checks -path_delay max -scenes capture_slow -group_path_count 10 -format end >> $paths
report_checks -path_delay min -scenes capture_fast -group_path_count 10 -format end >> $paths
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $paths

write_db $results/5_1_global_route.odb
