# libraries and settings that every stage reads

# The platform's views where it has them, as sign-off reads them, else the kit's
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(PLATFORM_DIR)
proc view {kind kit_folder name} {
    set path $::platform_dir/$kind/$name
    if {![file exists $path]} { set path $::kit_dir/$kit_folder/$kind/$name }
    return $path
}
set tech_lef [view lef sg13g2_stdcell sg13g2_tech.lef]
set cell_lef [view lef sg13g2_stdcell sg13g2_stdcell.lef]
set cell_lib [view lib sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib]
set macro_names {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set macro_lefs [lmap name $macro_names { view lef sg13g2_sram $name.lef }]
set macro_libs [lmap name $macro_names { view lib sg13g2_sram ${name}_slow_1p08V_125C.lib }]

# Steps that only the installed router has are hooks under neutral names, in the files that
# LAYOUT_HOOKS names. Without them the stage that needs one stops.
proc mend_route_notches {} { error "mend_route_notches: no hook defines it; see LAYOUT_HOOKS" }
proc align_track_grid {} { error "align_track_grid: no hook defines it; see LAYOUT_HOOKS" }
proc repair_hold_to_margin {margin} { error "repair_hold_to_margin: no hook defines it; see LAYOUT_HOOKS" }
if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) { source $hook }
}

set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# floorplan targets
set target_utilization 0.53
set aspect_ratio 1.3
set core_margin 10.0
# Outline frozen with the RTL: 4,813 sites by 470 rows, derived in the floorplan description
set die_size {2330.40 1799.28}
set core_box {10.08 11.34 2320.32 1787.94}
set utilization_tolerance 1.5
# buffers and sizes that placement and its repairs add to the synthesized cells
set layout_growth 0.08
set macro_halo 10.0

# routing layers
set signal_layers Metal1-Metal5
set pin_layer Metal4

proc read_libraries {} {
    foreach lib [concat [list $::cell_lib] $::macro_libs] { read_liberty $lib }
}

proc read_checkpoint {name} {
    read_libraries
    read_db $::results/$name.odb
}

proc read_constraints {} {
    set ::env(SDC_MODE) place
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# check_setup lists the first stage behind an asynchronous input as unconstrained, though its
# set_max_delay times it; such a pin has a path with a finite slack.
proc bounded_by_max_delay {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { return 0 }
    foreach path_end [find_timing_paths -to $pins -path_delay max] {
        if {[$path_end slack] < 1e10} { return 1 }
    }
    return 0
}

# Stops the flow on an unconstrained endpoint or a port without a delay. rst_n is bounded by
# set_max_delay instead of an input delay, because it is asynchronous. Before stitching, the scan
# data pins are still open and may be left out.
proc require_constrained {report {open_scan_pins 0}} {
    check_setup -verbose > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set free {}
    set section ""
    foreach line $lines {
        if {[regexp {^Warning: .*(missing set_\w+_delay|unconstrained endpoints)} $line -> section]} continue
        if {[regexp {^Warning} $line]} { set section ""; continue }
        set name [string trim $line]
        if {$section eq "" || $name eq "" || $name eq "rst_n"} continue
        if {$open_scan_pins && [string match */SCD $name]} continue
        if {[bounded_by_max_delay $name]} continue
        lappend free $name
    }
    if {[llength $free]} {
        error "[llength $free] endpoints or ports are not constrained, such as [lindex $free 0]; see $report"
    }
}

proc require_supply {} {
    global_connect
    foreach net {VDD VSS} { check_power_grid -net $net }
}

proc db_units {value} { expr {round($value * [[ord::get_db] getDbuPerMicron])} }
proc microns {value} { expr {double($value) / [[ord::get_db] getDbuPerMicron]} }

# macros by query, so names in the RTL can change without touching the scripts
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# port bits west to east; a bus line such as s0_data[0:15] lists its first placed bit first
proc read_pin_order {path} {
    set order {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend order "$name\[$bit\]" }
        } else {
            lappend order $line
        }
    }
    close $channel
    return $order
}
set pin_order_file [file dirname [info script]]/pin_order.txt

# The clock port behind a register's clock pin, through the tree's buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} { set input [$cell findITerm A0] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# flip-flops and their scan twins
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains 8
set synchronizer_patterns {*sync*}

# A synchronizer stage by name, or by form: a flop whose output feeds only one other flop's D pin.
# Scan pins and the scan output buffer do not count.
proc is_synchronizer_stage {inst} {
    foreach pattern $::synchronizer_patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return 0 }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        set load [$iterm getInst]
        set to_port 0
        foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]]} { set to_port 1 }
        }
        if {!$to_port} { lappend loads $iterm }
    }
    if {[llength [$net getBTerms]] || [llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    expr {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in [dict values $::scan_twins]}
}

# Timing after the clock tree: slow 1.08 V 125 C with max RC and fast 1.32 V -40 C with min RC, in
# the placement mode, the fast corner in shift mode for the hold of shift paths, and both corners in
# the at-speed capture mode, whose paths through the test mux and the observers no other mode times.
set fast_cell_lib [view lib sg13g2_stdcell sg13g2_stdcell_fast_1p32V_m40C.lib]
set fast_macro_libs [lmap name $macro_names { view lib sg13g2_sram ${name}_fast_1p32V_m55C.lib }]
set scenes {
    slow       place slow
    fast       place fast
    shift_fast shift fast
    capture_slow capture slow
    capture_fast capture fast
}
# Extraction at the slow and fast corners sits about 11% above and below the nominal wire values.
set rc_scale {slow 1.11 fast 0.89}

proc read_scene_checkpoint {name} {
    foreach lib [concat [list $::cell_lib] $::macro_libs [list $::fast_cell_lib] $::fast_macro_libs] { read_liberty $lib }
    read_db $::results/$name.odb
}

proc read_scene_constraints {} {
    foreach mode {place shift capture} {
        set ::env(SDC_MODE) $mode
        read_sdc -mode $mode $::env(SDC_FILE)
    }
    set libraries [dict create \
        slow [concat [list $::cell_lib] $::macro_libs] \
        fast [concat [list $::fast_cell_lib] $::fast_macro_libs]]
    foreach {scene mode corner} $::scenes {
        if {$scene ni [lmap known [sta::scenes] { $known name }]} {
            define_scene $scene -mode $mode -liberty [dict get $libraries $corner]
        }
        set_corner_rc $scene [dict get $::rc_scale $corner]
    }
    foreach mode {place shift capture} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode place
}

# The platform's wire values, scaled for one scene
proc set_corner_rc {scene scale} {
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
        set scaled {}
        set previous ""
        foreach word $arguments {
            if {$previous in {-resistance -capacitance}} { set word [expr {$word * $scale}] }
            lappend scaled $word
            set previous $word
        }
        $command {*}$scaled -corner $scene
    }
    close $channel
}

# setup and hold of every scene, for the stage reports
proc report_scenes {path} {
    set channel [open $path a]
    foreach {scene mode corner} $::scenes {
        set setup [worst_slack -scene $scene -max]
        set hold [worst_slack -scene $scene -min]
        set tns [total_negative_slack -scene $scene -max]
        puts $channel [format "%-11s setup %7.3f ns  tns %9.3f ns  hold %7.3f ns" $scene $setup $tns $hold]
    }
    close $channel
}

# Global routing capacity kept back per layer: Metal2 is crowded by the cells' pins and slows the
# detailed router most, Metal1 holds the rails and the pins themselves.
set layer_adjustments {
    Metal1 0.8
    Metal2 0.65
    Metal3 0.5
    Metal4 0.15
    Metal5 0.15
}
set antenna_diode sg13g2_antennanp

# Metal1 keep-out round each macro while routing. The router ran Metal1 0.21 um from a macro's
# Metal1 cover, which its own checker passes and the kit's rule M1.e (0.22 um beside wide metal)
# does not. The guard ends well inside the halo, so no cell pin lies near it, and it is removed
# once routing is done, because it draws nothing in the GDS.
set macro_guard 1.0
proc add_macro_guards {} {
    foreach macro [find_macros *] {
        set box [$macro getBBox]
        create_obstruction -layer Metal1 -region [list \
            [expr {[microns [$box xMin]] - $::macro_guard}] [expr {[microns [$box yMin]] - $::macro_guard}] \
            [expr {[microns [$box xMax]] + $::macro_guard}] [expr {[microns [$box yMax]] + $::macro_guard}]]
    }
}
proc remove_macro_guards {} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal1"} { odb::dbObstruction_destroy $obstruction }
    }
}

# Antenna repair after a routing pass: diodes and another pass until no net breaks a rule. The stage
# stops if some remain, because sign-off would fail them. Returns the nets found and the passes run.
proc repair_routed_antennas {report {rounds 6}} {
    set antennas [check_antennas -report_file $report]
    set found $antennas
    for {set round 0} {$antennas > 0 && $round < $rounds} {incr round} {
        # Bridges first. From the third pass on, what is left gets diodes alone, since the router can
        # route a bridged net long again but a diode at the gate holds whatever the route.
        if {$round < 2} {
            repair_antennas $::antenna_diode -ratio_margin 20
        } else {
            repair_antennas $::antenna_diode -ratio_margin 20 -diode_only
        }
        detailed_route -output_drc [file rootname $report]_drc.rpt -verbose 1
        set antennas [check_antennas -report_file $report]
    }
    if {$antennas > 0} { error "$antennas nets still break an antenna rule after $rounds rounds; see $report" }
    list $found $round
}

# The single-cut stacks from the rails to Metal5 stand every 5 um from where each rail starts, so
# most of them and their minimum-area patches on Metal2 to Metal4 lie off the Metal2 tracks. The
# router's pin access, fixed before routing, ran signal wires within 0.21 um of such patches, and
# of patches on a track that a cell pin reaches within 0.2 um and 0.8 um of the rail. Each stack moves to the
# nearest Metal2 track on which its Metal1 and Metal5 pads stay on the rail and the strap and, once
# cells are placed, no signal pin ends that near; a stack with no such track within 1.44 um goes.
proc place_stacks_on_tracks {net_name {avoid_pins 0}} {
    set block [ord::get_db_block]
    set pad [db_units 0.145]
    set pitch [db_units 0.48]
    set offset [db_units 0.24]
    set window [db_units 0.8]
    set reach [db_units 0.2]

    # signal pin shapes on Metal1 by Metal2 track
    set columns [dict create]
    if {$avoid_pins} {
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            set transform [$inst getTransform]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach geometry [$mpin getGeometry] {
                        if {[[$geometry getTechLayer] getName] ne "Metal1"} continue
                        set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                        $transform apply $rect
                        set first [expr {int(ceil(double([$rect xMin] - $reach - $offset) / $pitch))}]
                        set last [expr {int(floor(double([$rect xMax] + $reach - $offset) / $pitch))}]
                        for {set track $first} {$track <= $last} {incr track} {
                            dict lappend columns $track [list [$rect yMin] [$rect yMax]]
                        }
                    }
                }
            }
        }
    }

    # stacks, their patches, and the rails and straps that they join
    set net [$block findNet $net_name]
    set segments [dict create]
    set stacks [dict create]
    set patches [dict create]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                if {[$box getDX] > [db_units 0.5]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                if {[[$via getBottomLayer] getName] ni {Metal1 Metal2 Metal3 Metal4}} continue
                dict lappend stacks [$box getViaXY] $box
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {Metal2 Metal3 Metal4}} {
                dict lappend patches [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $box
            } elseif {$layer in {Metal1 Metal5}} {
                dict lappend segments "$layer [expr {([$box yMin] + [$box yMax]) / 2}]" [list [$box xMin] [$box xMax]]
            }
        }
    }

    set kept 0
    set moved 0
    set dropped 0
    dict for {origin boxes} $stacks {
        lassign $origin x y
        set patch_boxes [expr {[dict exists $patches $origin] ? [dict get $patches $origin] : {}}]
        dict unset patches $origin
        set nearest [expr {int(round(double($x - $offset) / $pitch))}]
        set side [expr {$x >= $offset + $pitch * $nearest ? 1 : -1}]
        set target ""
        foreach step [list 0 $side [expr {-$side}] [expr {2 * $side}] [expr {-2 * $side}] [expr {3 * $side}] [expr {-3 * $side}]] {
            set track [expr {$nearest + $step}]
            set candidate [expr {$offset + $pitch * $track}]
            set fits 1
            foreach layer {Metal1 Metal5} {
                set inside 0
                if {[dict exists $segments "$layer $y"]} {
                    foreach span [dict get $segments "$layer $y"] {
                        if {$candidate - $pad >= [lindex $span 0] && $candidate + $pad <= [lindex $span 1]} { set inside 1; break }
                    }
                }
                if {!$inside} { set fits 0 }
            }
            if {$fits && [dict exists $columns $track]} {
                foreach span [dict get $columns $track] {
                    if {[lindex $span 0] < $y + $window && [lindex $span 1] > $y - $window} { set fits 0; break }
                }
            }
            if {$fits} { set target $candidate; break }
        }
        if {$target eq ""} {
            foreach box [concat $boxes $patch_boxes] { odb::dbSBox_destroy $box }
            incr dropped
            continue
        }
        if {$target == $x} { incr kept; continue }
        set shift [expr {$target - $x}]
        foreach box $patch_boxes {
            set wire [$box getSWire]
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            set corners [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $wire $layer {*}$corners $shape
        }
        foreach box $boxes {
            set via [$box getBlockVia]
            set wire [$box getSWire]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $wire $via $target $y $shape
        }
        incr moved
    }
    set loose 0
    dict for {centre boxes} $patches { incr loose [llength $boxes] }
    if {$loose} { error "$loose patches of $net_name belong to no stack" }
    format "stacks of %s: %d kept, %d moved, %d dropped" $net_name $kept $moved $dropped
}

# Clock slew: the latest rise or fall slew of a pin at the slow corner, and the next size of a tree
# buffer. The constraints limit clock paths to 0.25 ns; we aim at 0.2 ns, since sign-off holds the
# registers' clock pins to 150 ps at the typical corner.
set clock_slew_aim 0.2
set next_buffer_size {1 2 2 4 4 8 8 16}
proc late_slew {pin} {
    with_output_to_variable report [list report_slews -scenes slow -digits 4 $pin]
    set number {\d+\.\d+}
    if {![regexp "\\^ ($number):($number) v ($number):($number)" $report -> rise_early rise_late fall_early fall_late]} {
        error "slew of [get_full_name $pin] not read"
    }
    expr {max($rise_late, $fall_late)}
}

# Tree buffers with a pin over the aim
proc weak_clock_drivers {} {
    set weak {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {![regexp {^sg13g2_buf_(1|2|4|8)$} [[$cell getMaster] getName] -> size]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[late_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] > $::clock_slew_aim} {
                lappend weak [list $cell sg13g2_buf_[dict get $::next_buffer_size $size]]
                break
            }
        }
    }
    return $weak
}

# Limits of slew and capacitance are repaired with a margin, because sign-off's extraction reads
# up to 8% more load than the flow's estimates. The constraints' own 1.0 ns bound on data pins is
# repaired to without one, since sign-off's parasitics in the routed repair cover it: with the
# margin, 6,215 slew buffers drew 8.7 mW at the functional peak.
set design_margins {-slew_margin 20 -cap_margin 20 -spare_tight_limits}

proc set_global_routing {} {
    set_routing_layers -signal $::signal_layers
    foreach {layer share} $::layer_adjustments { set_global_routing_layer_adjustment $layer $share }
}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Routed parasitics as sign-off reads them: OpenROAD's extraction, run in an openroad process of its
# own with the kit's rules and cut resistances, written once and read for each scene with the
# capacitance of its corner. Sign-off's corner files differ only in their C_UNIT (1.12 pF slow, 0.88
# pF fast), so resistance is not scaled. The router's own extraction, with the platform's rules,
# reads long nets at about half and short ones at about a sixth of that resistance.
set flow_dir [file dirname [info script]]
set signoff_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef_scale {slow 1.12 fast 0.88}

proc extract_signoff {spef def} {
    set log [file rootname $spef].log
    file delete $spef
    write_def $def
    exec env EXTRACT_TECH_LEF=$::tech_lef EXTRACT_LEFS=[join [concat [list $::cell_lef] $::macro_lefs]] \
        EXTRACT_DEF=$def EXTRACT_RULES=$::signoff_rules EXTRACT_SPEF=$spef \
        openroad -exit -no_init -no_splash [file join $::flow_dir extract_open.tcl] >& $log
    if {![file exists $spef]} { error "extract_signoff: openroad wrote no $spef; see $log" }
}

# Each scene takes the corner that ends its name (slow, fast). With keep, the DEF and each corner's
# SPEF stay in the reports folder as extracted.def and extracted_CORNER.spef.
proc read_extraction {{keep 0}} {
    set def [file join $::reports extracted.def]
    set nominal [file join $::reports extracted.spef]
    extract_signoff $nominal $def
    set written {}
    foreach scene [lmap one [sta::scenes] { $one name }] {
        set corner [lindex [split $scene _] end]
        if {![dict exists $::spef_scale $corner]} { error "read_extraction: scene $scene names no corner of [dict keys $::spef_scale]" }
        set spef [file join $::reports extracted_$corner.spef]
        if {$corner ni $written} {
            exec python3 [file join $::flow_dir scale_spef.py] $nominal $spef [dict get $::spef_scale $corner]
            lappend written $corner
        }
        read_spef -corner $scene $spef
    }
    file delete $nominal
    if {!$keep} { file delete $def {*}[lmap corner $written { file join $::reports extracted_$corner.spef }] }
}

# Pins over their slew limit at each scene, as lines "slew_violators SCENE COUNT" with the pins below
proc report_slew_violators {path} {
    set channel [open $path a]
    foreach scene [lmap one [sta::scenes] { $one name }] {
        with_output_to_variable text [list report_check_types -max_slew -violators -scenes $scene -digits 3]
        puts $channel "slew_violators $scene [regexp -all {\(VIOLATED\)} $text]"
        puts $channel [string trim $text]
    }
    close $channel
}

# Timing of the routed layout on sign-off's parasitics: each scene's setup and hold, the limits and
# the worst paths.
proc report_routed {summary paths} {
    read_extraction
    report_scenes $summary
    report_slew_violators $summary
    report_clock_skew >> $summary
    report_check_types -max_capacitance -max_fanout -violators >> $summary
    report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $paths
    report_checks -path_delay min -scenes slow -group_path_count 10 -format end >> $paths
    report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $paths
    report_checks -path_delay min -scenes shift_fast -group_path_count 10 -format end >> $paths
    report_checks -path_delay max -scenes capture_slow -group_path_count 10 -format end >> $paths
    report_checks -path_delay min -scenes capture_fast -group_path_count 10 -format end >> $paths
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $paths
    report_checks -path_delay min -scenes slow -fields {slew cap fanout} -digits 3 >> $paths
    report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 >> $paths
    report_checks -path_delay max -scenes capture_slow -fields {slew cap fanout} -digits 3 >> $paths
}

# Chains of repair buffers, each driving only the next: repair_timing can string dozens on a side
# path and then fail on it. Reports the longest chains, so that a stage can take them out.
proc buffer_chains {} {
    set chains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set driver [[$input getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} continue
        set members [list $inst]
        set current $inst
        while 1 {
            set output [lindex [lmap iterm [$current getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
            set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] != 1 || ![string match rebuffer* [[[lindex $loads 0] getInst] getName]]} break
            set current [[lindex $loads 0] getInst]
            lappend members $current
        }
        if {[llength $members] > 3} { lappend chains $members }
    }
    lsort -decreasing -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} $chains
}

# Stage units stay on their own side of every macro row. The repairs after placement now and then
# move a unit's inverters or buffers across a row, next to the loads they drive, and the crossing
# check refuses such a unit. Each stray cell goes back to its unit's side, just beyond the row's
# keep-out, for the caller to legalize. A repair cell whose driver and loads all belong to one stage
# unit counts as that unit's.
proc stage_unit {name} {
    set path [split $name .]
    if {[llength $path] < 3} { return "" }
    set unit [join [lrange $path 0 1] .]
    if {[regexp {^u_lane[01]\.u_(input|ped|nv|solver|xp)$} $unit]} { return $unit }
    return ""
}

proc keep_units_in_bands {} {
    set block [ord::get_db_block]
    set rows {}
    foreach macro [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [find_macros *]] {
        set box [$macro getBBox]
        if {[llength $rows] && [$box yMin] <= [lindex $rows end 1] + [db_units [expr {2 * $::macro_halo}]]} {
            lset rows end 1 [expr {max([lindex $rows end 1], [$box yMax])}]
        } else {
            lappend rows [list [$box yMin] [$box yMax]]
        }
    }

    set members [dict create]
    set repair_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
        set unit [stage_unit [$inst getName]]
        if {$unit ne ""} {
            dict lappend members $unit $inst
        } elseif {![string match *.* [$inst getName]]} {
            lappend repair_cells $inst
        }
    }
    foreach inst $repair_cells {
        set units {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                dict set units [stage_unit [[$other getInst] getName]] 1
            }
        }
        set unit [lindex [dict keys $units] 0]
        if {[dict size $units] == 1 && $unit ne ""} { dict lappend members $unit $inst }
    }

    set clearance [db_units [expr {$::macro_halo + 1}]]
    set moved {}
    dict for {unit cells} $members {
        foreach row $rows {
            lassign $row low high
            set below {}
            set above {}
            foreach inst $cells {
                set y [lindex [$inst getLocation] 1]
                if {$y < $low} { lappend below $inst } elseif {$y > $high} { lappend above $inst }
            }
            if {![llength $below] || ![llength $above]} continue
            if {[llength $below] >= [llength $above]} {
                foreach inst $above {
                    $inst setLocation [lindex [$inst getLocation] 0] [expr {$low - $clearance - [[$inst getMaster] getHeight]}]
                    lappend moved [$inst getName]
                }
            } else {
                foreach inst $below {
                    $inst setLocation [lindex [$inst getLocation] 0] [expr {$high + $clearance}]
                    lappend moved [$inst getName]
                }
            }
        }
    }
    return $moved
}
