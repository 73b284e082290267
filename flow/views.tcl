# Timing models and parasitics of the final layout at one corner; abstract and constraints at typical
source [file dirname [info script]]/setup.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

set corner_libraries [dict create \
    slow [concat [list $cell_lib] $macro_libs] \
    typ  [concat [list [view lib sg13g2_stdcell sg13g2_stdcell_typ_1p20V_25C.lib]] \
        [lmap name $macro_names { view lib sg13g2_sram ${name}_typ_1p20V_25C.lib }]] \
    fast [concat [list $fast_cell_lib] $fast_macro_libs]]
if {![dict exists $corner_libraries $corner]} { error "views: no corner $corner" }

# One corner a session: with several loaded, the fast model takes the slow clock-to-output.
set libraries [dict get $corner_libraries $corner]
foreach lib $libraries { read_liberty $lib }
read_db $results/6_final.odb
set design [[ord::get_db_block] getName]

# The models are written without the SDC's driving cell, which would count into every arc.
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
set model_sdc $views/model_constraints.$corner.sdc
set channel [open $model_sdc w]
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $channel $line
}
close $channel

set ::clock_tree_built 1
set modes {func bist shift capture}
foreach mode $modes {
    set ::env(SDC_MODE) $mode
    read_sdc -mode $mode $model_sdc
    define_scene $mode -mode $mode -liberty $libraries
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# The hand-off parasitics are sign-off's extraction at this corner.
set spef $views/${design}_$corner.spef
set nominal $views/extracted_$corner.spef
extract_signoff $nominal $views/extracted_$corner.def
if {[dict exists $spef_scale $corner]} {
    exec python3 [file join $flow_dir scale_spef.py] $nominal $spef [dict get $spef_scale $corner]
    file delete $nominal
} else {
    file rename -force $nominal $spef
}
file delete $views/extracted_$corner.def $views/extracted_$corner.log
read_spef $spef

foreach mode $modes {
    set_mode $mode
    write_timing_model -scene $mode -library_name ${design}_${mode}_$corner \
        $views/${design}_${mode}_$corner.lib
    puts [format "views %-5s %-4s setup %7.3f ns  hold %7.3f ns" $mode $corner \
        [worst_slack -scene $mode -max] [worst_slack -scene $mode -min]]
}

# Clock insertion delay at the registers and the macros, in functional mode, for the top level's tree
set_mode func
# The test observers' registers get no clock here, since test_mode holds their gate shut.
set unclocked 0
proc rising_arrivals {pins} {
    set found [dict create]
    foreach pin $pins {
        with_output_to_variable report { report_arrival -scene func -digits 4 $pin }
        if {![regexp {\((\w+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> clock early late]} {
            if {[string match *.u_observer.signature* [get_full_name $pin]]} {
                incr ::unclocked
                continue
            }
            error "views: no rising clock arrival at [get_full_name $pin]"
        }
        dict lappend found $clock [list $early $late]
    }
    return $found
}
set latency [open $views/clock_latency_$corner.txt w]
# The macros are clocked early on purpose, so they are reported apart from the flip-flops. The
# spread is that of the late arrivals, which carry one derate.
set macro_pins [lmap macro [find_macros *] { get_pins [$macro getName]/A_CLK }]
set macro_names [lmap pin $macro_pins { get_full_name $pin }]
set flop_pins [lmap pin [all_registers -clock_pins -edge_triggered] { expr {[get_full_name $pin] in $macro_names ? [continue] : $pin} }]
foreach {kind pins} [list flip-flops $flop_pins macros $macro_pins] {
    dict for {clock values} [rising_arrivals $pins] {
        set early [lmap value $values { lindex $value 0 }]
        set late [lmap value $values { lindex $value 1 }]
        set line [format "views clock %-4s %-5s %-10s %5d pins  insertion %.3f to %.3f ns  late spread %.3f ns" $corner $clock \
            $kind [llength $values] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
            [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
        puts $line
        puts $latency $line
    }
}
set line [format "views clock %-4s test observer registers, unclocked in functional mode: %d" $corner $unclocked]
puts $line
puts $latency $line
close $latency

# the abstract, and each mode's full constraints as the block was timed with them
if {$corner eq "typ"} {
    write_abstract_lef $views/$design.lef
    foreach mode $modes {
        set ::env(SDC_MODE) $mode
        read_sdc -mode ${mode}_handoff $::env(SDC_FILE)
        set_mode ${mode}_handoff
        set_propagated_clock [all_clocks]
        write_sdc -mode ${mode}_handoff $views/${design}_$mode.sdc
    }
}
file delete $model_sdc
