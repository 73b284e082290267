source [file dirname [info script]]/setup.tcl
read_checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "3_place"}]
if {[info exists ::env(PIN_ORDER)]} { set pin_order_file $::env(PIN_ORDER) }

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
    puts [format "check_floorplan %-4s %-20s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# utilization of cells and macros over the core, fill left out
set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock]} { lappend macros $inst }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
verdict utilization [expr {abs($utilization - 100 * $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% against %.0f%% +- %.1f" $utilization [expr {100 * $target_utilization}] $utilization_tolerance]

# die aspect, long side north
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {abs($aspect - $aspect_ratio) < 0.01}] [format "%.3f" $aspect]

# the frozen outline, to the database unit
set die_found [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_found [box_um $core]
set outline_ok [expr {[lmap value $die_found { db_units $value }] eq [lmap value [list 0 0 {*}$die_size] { db_units $value }] &&
    [lmap value $core_found { db_units $value }] eq [lmap value $core_box { db_units $value }]}]
verdict outline $outline_ok [format "die %.2f x %.2f um, core from %.2f %.2f to %.2f %.2f" \
    [microns [$die dx]] [microns [$die dy]] {*}$core_found]

# macros: legal orientation, inside the core, no overlap, a keep-out of rows round each
set rows [$block getRows]
verdict macro_count [expr {[llength $macros] == 12}] "[llength $macros] macros"
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    lassign [box_um [$inst getBBox]] left bottom right top
    verdict orientation [expr {$orient in {R0 MX MY R180}}] "$name $orient"
    verdict inside_core [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} &&
        $left >= [microns [$core xMin]] && $right <= [microns [$core xMax]] &&
        $bottom >= [microns [$core yMin]] && $top <= [microns [$core yMax]]}] "$name [$inst getPlacementStatus]"
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_um [$other getBBox]] other_left other_bottom other_right other_top
        if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
            verdict overlap 0 "$name overlaps [$other getName]"
        }
    }
    set crossing {}
    foreach row $rows {
        lassign [box_um [$row getBBox]] row_left row_bottom row_right row_top
        if {$row_left < $right + $macro_halo - 0.01 && $left - $macro_halo + 0.01 < $row_right &&
            $row_bottom < $top + $macro_halo - 0.01 && $bottom - $macro_halo + 0.01 < $row_top} {
            lappend crossing [$row getName]
        }
    }
    verdict keep_out [expr {[llength $crossing] == 0}] "$name rows within $macro_halo um: [llength $crossing]"

    # The signal pins lie on one edge; the area beyond it must be open for logic.
    set clock_pin [[$inst findITerm A_CLK] getBBox]
    set pin_y [microns [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]
    set facing [expr {$pin_y - $bottom < $top - $pin_y ? "south" : "north"}]
    set probe_y [expr {$facing eq "south" ? $bottom - $macro_halo - 5 : $top + $macro_halo + 5}]
    set probe_x [expr {($left + $right) / 2}]
    set open [expr {$probe_y > [microns [$core yMin]] && $probe_y < [microns [$core yMax]]}]
    foreach other $macros {
        lassign [box_um [$other getBBox]] other_left other_bottom other_right other_top
        if {$probe_x > $other_left && $probe_x < $other_right && $probe_y > $other_bottom && $probe_y < $other_top} { set open 0 }
    }
    verdict pins_face_logic $open "$name pins $facing"
}

# signal pins: all on the north edge, on Metal1 to Metal5, west to east in the frozen order
set order [read_pin_order $pin_order_file]
set placed {}
set layers_ok 1
set edge_ok 1
set unplaced 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    set boxes [expr {[llength $pins] == 1 ? [[lindex $pins 0] getBoxes] : {}}]
    if {![llength $boxes]} { incr unplaced; continue }
    foreach box $boxes {
        if {[$box yMax] != [$die yMax]} { set edge_ok 0 }
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < 1 || $level > 5} { set layers_ok 0 }
    }
    set box [lindex $boxes 0]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [$term getName]]
}
set west_to_east [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 1 }]
verdict pin_edge [expr {$edge_ok && !$unplaced}] "[llength $placed] signal pins on the north edge, $unplaced without a single placed pin"
verdict pin_layers $layers_ok "signal pins on Metal1 to Metal5"
set first_difference [lsearch -exact [lmap a $west_to_east b $order { expr {$a eq $b} }] 0]
verdict pin_order [expr {$west_to_east eq $order}] \
    [expr {$first_difference < 0 ? "[llength $order] pins as frozen" : "pin [expr {$first_difference + 1}] is [lindex $west_to_east $first_difference], frozen [lindex $order $first_difference]"}]

# routing layers of the flow, and nothing on TopMetal2
verdict routing_layers [expr {$signal_layers eq "Metal1-Metal5"}] $signal_layers
set top_metal2 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 } }
    }
}

# signal wiring of a routed layout, each path and via by its top layer
set routed 0
set above_metal5 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } else {
            continue
        }
        if {[$layer getRoutingLevel] > 5} { incr above_metal5 }
        if {[$layer getName] eq "TopMetal2"} { incr top_metal2 }
    }
}
verdict signal_wiring [expr {$above_metal5 == 0}] "$routed nets routed, $above_metal5 wire shapes above Metal5"
verdict no_top_metal2 [expr {$top_metal2 == 0}] "$top_metal2 shapes"

# supply pins: exactly the ten TopMetal1 taps, VDD west of VSS, centred on (k + 0.5) W / 5 of the south edge
set die_width [microns [$die dx]]
set taps {}
set supply_ok 1
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box yMin] != [$die yMin]} { set supply_ok 0 }
            lappend taps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [[$term getNet] getName]]
        }
    }
}
set taps [lsort -real -index 0 $taps]
if {[llength $taps] != 10} { set supply_ok 0 }
for {set k 0} {$k < 5 && [llength $taps] == 10} {incr k} {
    lassign [lindex $taps [expr {2 * $k}]] power_x power_net
    lassign [lindex $taps [expr {2 * $k + 1}]] ground_x ground_net
    set centre [expr {($k + 0.5) * $die_width / 5}]
    if {$power_net ne "VDD" || $ground_net ne "VSS" || abs(($power_x + $ground_x) / 2 - $centre) > 0.5} { set supply_ok 0 }
}
verdict supply_pins $supply_ok "[llength $taps] taps on TopMetal1 along the south edge"

# scan chains traced from scan_in to scan_out, through buffers, delay cells and inverter pairs
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[loads_through_buffers [$out getNet]] }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach term [$net getBTerms] { if {[string match "scan_out*" [$term getName]]} { lappend found $term } }
    return $found
}


set scan_masters [dict values $scan_twins]
set total_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr total_flops }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ending ""
    set last ""
    while {$length <= $total_flops} {
        set next [lsearch -all -inline -glob [lmap load [loads_through_buffers $net] {
            expr {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD" ? $load : [string match *dbBTerm* $load] ? $load : ""}
        }] ?*]
        if {[llength $next] != 1} { set ending "[llength $next] scan loads after $length flops"; break }
        set load [lindex $next 0]
        if {[string match *dbBTerm* $load]} { set ending [$load getName]; break }
        set last [$load getInst]
        set net [[$last findITerm Q] getNet]
        incr length
    }
    lappend lengths $length
    incr chained $length
    set domain [expr {$last eq "" ? "" : [clock_root $last]}]
    verdict chain_$chain [expr {$ending eq "scan_out\[$chain\]" && $last ne "" && ![is_synchronizer_stage $last] && $domain eq "clk"}] \
        "$length flops, ends at $ending after [expr {$last eq "" ? "-" : [$last getName]}] on [expr {$domain eq "" ? "no clock" : $domain}]"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict chain_balance [expr {$spread <= 1 && $chained == $total_flops}] "lengths $lengths, $chained of $total_flops flops"

if {$failures} { error "check_floorplan: $failures checks failed" }
puts "check_floorplan: all checks passed"
