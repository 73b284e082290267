source [file dirname [info script]]/setup.tcl
read_scene_checkpoint 3_place
read_scene_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Clock gates beside their registers
# Placement leaves a gate near its enable logic, often some hundred microns from the registers that
# it clocks. The tree builder moves the gate to them while it builds, after laying the upper tree for
# the placed spot, and pads every other branch to that gated branch. Each gate therefore starts at
# the median of its loads. A macro's gate stays, because it gets a tap of its own below.
set gates_moved 0
set gate_travel 0.0
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set xs {}
    set ys {}
    set drives_macro 0
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} { set drives_macro 1 }
        lassign [$load getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {$drives_macro || ![llength $xs]} continue
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    lassign [$gate getLocation] old_x old_y
    set gate_travel [expr {$gate_travel + [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]}]
    $gate setLocation $x $y
    incr gates_moved
}
detailed_placement

# Liberty's fanout limit of 8 holds on clock nets too. With no skew on purpose the later repairs
# keep the tree as built.
# No sg13g2_buf_1 in the tree: a routed leaf net carried twice the wire that placement estimated,
# and a single-strength leaf then gave 180 ps of slew at the typical corner.
# A gated tree whose unit lies on both sides of a macro row routes its upper nets round the macros,
# with up to 0.5 pF of wire on a buf_8, so the tree has a cell at least every 300 um.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -distance_between_buffers 300
set_propagated_clock [all_clocks]

# Clock trunk
# The builder sizes the legs from the clk port to the first branch by load, and often takes buf_2
# for a 300 um leg, at 0.26 ns each at the slow corner. Every register lies behind them, so buf_16
# there takes insertion delay off the whole tree and leaves its skew as it is.
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set trunk {}
set net [[$block findBTerm clk] getNet]
while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set cell [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} break
    if {[$cell getMaster] ne $trunk_buffer} { $cell swapMaster $trunk_buffer }
    lappend trunk [$cell getName]
    set net [[$cell findITerm X] getNet]
}

# Leaf buffers one size down
# With the gates beside their registers the builder drives most leaf clusters from buf_8, 4,200 um2
# more than before. A leaf takes buf_4, and the slew pass below gives the next size back to any
# whose loads then miss the slew aim; the skew that this adds stays inside the clock aims.
set leaves_downsized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] ne "sg13g2_buf_8" || [$cell getName] in $trunk} continue
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set leaf 0; break }
    }
    if {$leaf} {
        $cell swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        incr leaves_downsized
    }
}
set leaves_restored 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set weak [weak_clock_drivers]
    if {![llength $weak]} break
    foreach entry $weak {
        lassign $entry cell master
        $cell swapMaster [[ord::get_db] findMaster $master]
        incr leaves_restored
    }
}
estimate_parasitics -placement

# Each macro's clock gate leads the registers around it, so the read path gains that much and the
# macros' input hold (up to 1.05 ns slow) needs fewer delay cells. The tree builder balances the
# gates with the registers, so each gate's clock pin moves to a tree net that is early enough at the
# slow corner, keeps the rising edge and drives fewer than 8 pins. A second pass corrects for the
# new wire.
set macro_lead 0.6
set lead_scene slow
proc rising_arrival {pin} {
    with_output_to_variable report [list report_arrival -scene $::lead_scene -digits 4 $pin]
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} { return [expr {($early + $late) / 2}] }
    return ""
}

set register_sum 0.0
set register_count 0
set sample 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] is_macro] || [incr sample] % 10} continue
    set arrival [rising_arrival $pin]
    if {$arrival eq ""} continue
    set register_sum [expr {$register_sum + $arrival}]
    incr register_count
}
set register_arrival [expr {$register_sum / $register_count}]

# A tap must hang on the free clk tree, through buffers and inverters alone. One behind another
# clock gate or the bus clock mux would gate the macro with that branch's enable or clock it from hclk.
proc on_free_tree {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] { return [expr {[$term getName] eq "clk"}] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} { return 0 }
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Macro rows as y spans, rows that touch across their keep-outs taken as one. A tap must serve the
# gate's own band, so that no tree net gains loads on both sides of a row.
set row_spans {}
foreach macro [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [find_macros *]] {
    set box [$macro getBBox]
    if {[llength $row_spans] && [$box yMin] <= [lindex $row_spans end 1] + [db_units [expr {2 * $macro_halo}]]} {
        lset row_spans end 1 [expr {max([lindex $row_spans end 1], [$box yMax])}]
        lset row_spans end 2 [concat [lindex $row_spans end 2] [list [list [$box xMin] [$box xMax]]]]
    } else {
        lappend row_spans [list [$box yMin] [$box yMax] [list [list [$box xMin] [$box xMax]]]]
    }
}
proc band_of {y} {
    set band 0
    foreach span $::row_spans {
        if {$y > [lindex $span 0]} { incr band }
    }
    return $band
}
proc net_bands {net} {
    lsort -unique [lmap iterm [$net getITerms] { band_of [lindex [[$iterm getInst] getLocation] 1] }]
}

# A net whose loads lie below and above a row, with one of the row's macros between them in x
proc crosses_row {net} {
    set points [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getLocation] : [continue]} }]
    if {![llength $points]} { return 0 }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] left right low high
    foreach span $::row_spans {
        lassign $span bottom top macros
        if {$low >= $bottom || $high <= $top} continue
        foreach macro $macros {
            if {$left < [lindex $macro 1] && $right > [lindex $macro 0]} { return 1 }
        }
    }
    return 0
}

set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr fanout }
    }
    if {$driver eq "" || $fanout >= 8} continue
    if {![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
    if {![on_free_tree $net]} continue
    set arrival [rising_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {$arrival eq ""} continue
    lappend taps [list $net $arrival {*}[[$driver getInst] getLocation]]
}

# Whether a tree net lies behind a cell, so that moving the cell onto it would close a loop
proc behind {cell net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        if {[$driver getInst] eq $cell} { return 1 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# The tree builder clusters by distance, so a few nets of the free tree take loads on both sides of
# a macro row and are routed round it. Each load outside its driver's band moves to a tap in its own
# band whose arrival is nearest that of its net. Where that tap is later than the net by more than
# 0.15 ns, the load instead takes the latest tap of its band that is not later than its net, through
# a chain of buf_8 spread from the tap to the load that brings it to its net's arrival. In run 17 a
# subtree root of lane 0 took a tap 0.67 ns late, the only one of its band near its arrival, and 106
# port registers of lane 0's input band ended 0.58 to 0.80 ns after the registers' mean.
set band_late_limit 0.15
set pad_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set pad_stage 0.13
set pad_wire 0.0002
set padded_loads {}
set moved_loads 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![on_free_tree $net] || ![crosses_row $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set band [band_of [lindex [[$driver getInst] getLocation] 1]]
    set arrival [rising_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        set load_band [band_of $load_y]
        if {$load_band == $band} continue
        set best ""
        set early ""
        foreach tap $taps {
            lassign $tap tap_net tap_arrival x y
            if {$tap_net eq $net || [llength [$tap_net getITerms]] > 8 || [net_bands $tap_net] ne [list $load_band]} continue
            if {[behind [$iterm getInst] $tap_net]} continue
            set distance [microns [expr {abs($x - $load_x) + abs($y - $load_y)}]]
            set cost [expr {abs($tap_arrival - $arrival) + 0.0005 * $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $tap_net $tap_arrival] }
            if {$tap_arrival <= $arrival} {
                set early_cost [expr {$arrival - $tap_arrival + 0.0005 * $distance}]
                if {$early eq "" || $early_cost < [lindex $early 0]} { set early [list $early_cost $tap_net $tap_arrival $x $y $distance] }
            }
        }
        if {$best eq ""} { error "clock_tree: no tap in band $load_band for [[$iterm getInst] getName]" }
        $iterm disconnect
        if {[lindex $best 2] - $arrival > $band_late_limit && $early ne ""} {
            lassign $early cost source tap_arrival tap_x tap_y distance
            set stages [expr {max(0, int(round(($arrival - $tap_arrival - $pad_wire * $distance) / $pad_stage)))}]
            for {set stage 1} {$stage <= $stages} {incr stage} {
                set name clkbuf_band_[llength $padded_loads]_$stage
                set cell [odb::dbInst_create $block $pad_buffer $name]
                $cell setLocation [expr {round($tap_x + ($load_x - $tap_x) * $stage / double($stages))}] \
                    [expr {round($tap_y + ($load_y - $tap_y) * $stage / double($stages))}]
                $cell setPlacementStatus PLACED
                set output [odb::dbNet_create $block clknet_band_[llength $padded_loads]_$stage]
                $output setSigType CLOCK
                [$cell findITerm A] connect $source
                [$cell findITerm X] connect $output
                set source $output
            }
            $iterm connect $source
            lappend padded_loads [format "%s from %.3f ns, %d buf_8" [[$iterm getInst] getName] $tap_arrival $stages]
        } else {
            $iterm connect [lindex $best 1]
        }
        incr moved_loads
    }
}
estimate_parasitics -placement

set gates {}
foreach macro [find_macros *] {
    set gate [[[[$macro findITerm A_CLK] getNet] getFirstOutput] getInst]
    while {[regexp {^sg13g2_(buf|inv)_} [[$gate getMaster] getName]]} {
        set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
    }
    set inside [expr {[rising_arrival [get_pins [$macro getName]/A_CLK]] - [rising_arrival [get_pins [$gate getName]/CLK]]}]
    lappend gates [list $gate $macro [expr {$register_arrival - $macro_lead - $inside}]]
}

proc move_to_tap {gate target} {
    lassign [$gate getLocation] gate_x gate_y
    set band [band_of $gate_y]
    set best ""
    foreach tap $::taps {
        lassign $tap net arrival x y
        if {[llength [$net getITerms]] > 8} continue
        if {[net_bands $net] ne [list $band]} continue
        set distance [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
        set cost [expr {abs($arrival - $target) + 0.0005 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival] }
    }
    if {$best eq ""} { error "clock_tree: no tap in the band of [$gate getName]" }
    lassign $best cost net arrival
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    return $arrival
}

# Each pass asks the tap for the target less the wire and load delay that the last tap showed.
set wire_delays {}
foreach entry $gates {
    lassign $entry gate macro target
    dict set wire_delays $gate 0.0
}
for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach entry $gates {
        lassign $entry gate macro target
        if {$pass > 0} {
            set error [expr {[rising_arrival [get_pins [$gate getName]/CLK]] - $target}]
            if {abs($error) < 0.05} continue
        }
        dict set tap_arrivals $gate [move_to_tap $gate [expr {$target - [dict get $wire_delays $gate]}]]
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
    foreach entry $gates {
        lassign $entry gate macro target
        dict set wire_delays $gate [expr {[rising_arrival [get_pins [$gate getName]/CLK]] - [dict get $tap_arrivals $gate]}]
    }
}

# A gate that had a leaf buffer to itself leaves that buffer with no load when it moves to a tap
# (three in release 1.3's tree). Tree buffers and inverters whose output net has no sink go with
# their nets, and so does a driver that they leave unloaded in turn.
proc remove_unloaded_clock_buffers {} {
    set block [ord::get_db_block]
    set removed {}
    while 1 {
        set found {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} continue
            set sinks 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr sinks }
            }
            if {!$sinks} { lappend found $cell $net }
        }
        if {![llength $found]} break
        foreach {cell net} $found {
            lappend removed [$cell getName]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
        }
    }
    return $removed
}
set unloaded [remove_unloaded_clock_buffers]
estimate_parasitics -placement

set lead_report [open $reports/macro_clock_lead.txt w]
puts $lead_report [format "register mean arrival %.3f ns at the slow corner" $register_arrival]
foreach entry $gates {
    lassign $entry gate macro target
    if {![on_free_tree [[$gate findITerm CLK] getNet]]} { error "clock gate [$gate getName] is off the free clk tree" }
    set lead [expr {$register_arrival - [rising_arrival [get_pins [$macro getName]/A_CLK]]}]
    puts $lead_report [format "%-36s lead %.3f ns  tap %s" [$macro getName] $lead [[[$gate findITerm CLK] getNet] getName]]
}
close $lead_report

# Port registers near the mean arrival
# Port budgets count from the registers' mean arrival, so a flip-flop on a port path that is clocked
# late or early loses that much of its budget. Release 1.5's functional port skew (0.217 ns) was a
# chain end on a late leaf. Each clk flip-flop on a functional port path that lies more than the aim
# from the flip-flops' mean moves to a leaf of its own clock source (the free tree or its gate's
# subtree) in its band whose arrival is nearer the mean, and goes back if the move did not bring it
# nearer. Clock gates stay where the macro step and the builder left them.
set port_skew_aim 0.10
proc clock_source {net} {
    set inverters 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] { return [list [$term getName] $inverters] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master -> kind]} { return [list [$cell getName] $inverters] }
        if {$kind eq "inv"} { incr inverters }
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}
proc is_flop {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![regexp {gcp_} [$master getName]]}
}
set flop_sum 0.0
set flop_count 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set arrival [rising_arrival [get_pins [$inst getName]/CLK]]
    if {$arrival eq ""} continue
    set flop_sum [expr {$flop_sum + $arrival}]
    incr flop_count
}
set flop_arrival [expr {$flop_sum / $flop_count}]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
    set fanout [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    if {$fanout >= 8} continue
    set arrival [rising_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {$arrival eq ""} continue
    lappend leaves [list $net $arrival [clock_source $net] {*}[[$driver getInst] getLocation]]
}
set port_inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] in {test_mode scan_en rst_n hresetn} ? [continue] : $port} }]
set port_registers {}
foreach inst [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set odb_inst [$block findInst [get_full_name $inst]]
    if {$odb_inst eq "NULL" || ![is_flop $odb_inst]} continue
    if {$odb_inst ni $port_registers} { lappend port_registers $odb_inst }
}
set port_moves {}
foreach inst $port_registers {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set source [clock_source $net]
    if {[lindex $source 0] eq ""} continue
    set arrival [rising_arrival [get_pins [$inst getName]/CLK]]
    if {$arrival eq "" || abs($arrival - $flop_arrival) <= $port_skew_aim} continue
    set driver [$net getFirstOutput]
    set wire [expr {$arrival - [rising_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]}]
    lassign [$inst getLocation] x y
    set band [band_of $y]
    set best ""
    foreach leaf $leaves {
        lassign $leaf leaf_net leaf_arrival leaf_source leaf_x leaf_y
        if {$leaf_net eq $net || $leaf_source ne $source || [llength [$leaf_net getITerms]] > 8} continue
        if {[net_bands $leaf_net] ne [list $band]} continue
        set distance [microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
        if {$distance > 150} continue
        set cost [expr {abs($leaf_arrival + $wire - $flop_arrival) + 0.0005 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $leaf_net] }
    }
    if {$best eq "" || [lindex $best 0] > abs($arrival - $flop_arrival) - 0.03} continue
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    lappend port_moves [list $inst $arrival $net]
}
estimate_parasitics -placement
set port_report [open $reports/port_registers.txt w]
puts $port_report [format "flip-flop mean arrival %.3f ns, %d clk flip-flops on port paths" $flop_arrival [llength $port_registers]]
set kept 0
foreach move $port_moves {
    lassign $move inst before old_net
    set after [rising_arrival [get_pins [$inst getName]/CLK]]
    set verdict kept
    if {$after eq "" || abs($after - $flop_arrival) >= abs($before - $flop_arrival)} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $old_net
        set verdict "moved back"
    } else {
        incr kept
    }
    puts $port_report [format "%-60s %.3f -> %.3f ns  %s" [$inst getName] $before $after $verdict]
}
puts $port_report "moved and kept: $kept of [llength $port_moves]"
close $port_report
estimate_parasitics -placement

# Port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_scene_constraints
estimate_parasitics -placement
set summary $reports/clock_tree.txt
file delete $summary
report_scenes $summary

# Hold at the fast corner and in test mode, with the 0.1 ns that IHP's SRAMs want in hand. Setup is
# left to global route: a setup repair here was undone whole in every release up to 1.4, because
# the full timing after it was worse than before it, and by sizing alone it kept 26,000 um2 of
# larger cells that the routed layout did not need.
repair_design {*}$design_margins
repair_timing -hold -hold_margin 0.1
set strays [keep_units_in_bands]
detailed_placement

# The tree meets the clock-path limit where the tree builder placed its buffers, but the repairs
# and legalization after it move the sinks, so tree buffers over the slew aim take the next size.
set upsized 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set weak [weak_clock_drivers]
    if {![llength $weak]} break
    foreach entry $weak {
        lassign $entry cell master
        $cell swapMaster [[ord::get_db] findMaster $master]
        incr upsized
    }
}
if {$upsized} { detailed_placement }
check_placement -verbose
require_supply

estimate_parasitics -placement
report_scenes $summary
set channel [open $summary a]
puts $channel "tree buffers upsized for clock slew: $upsized"
puts $channel "tree loads moved into their own band: $moved_loads"
puts $channel "of them through a chain from an earlier tap: [llength $padded_loads] $padded_loads"
puts $channel "unloaded tree buffers removed: [llength $unloaded] [lsort $unloaded]"
puts $channel "unit cells returned to their side of a macro row: [llength $strays] $strays"
puts $channel "leaf buffers to buf_4: $leaves_downsized, given the next size back for slew: $leaves_restored"
puts $channel [format "clock gates moved to their loads: %d, %.0f um in all" $gates_moved $gate_travel]
puts $channel "clock trunk in sg13g2_buf_16: [llength $trunk] $trunk"
puts $channel "port flip-flops moved to a leaf nearer the mean: $kept"
close $channel
report_clock_skew >> $summary
report_clock_latency >> $summary
report_design_area >> $summary
set paths $reports/clock_tree_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $paths
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $paths
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -format end >> $paths
report_checks -path_delay max -scenes capture_slow -group_path_count 10 -format end >> $paths
report_checks -path_delay min -scenes capture_fast -group_path_count 10 -format end >> $paths
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $paths
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 >> $paths

write_db $results/4_cts.odb
