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

set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# floorplan targets
set target_utilization 0.53
set aspect_ratio 1.3
set core_margin 10.0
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
