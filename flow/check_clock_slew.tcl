# Slew at every pin of the clock tree, at each mode and corner, against the SDC's clock-path limit
source [file dirname [info script]]/setup.tcl
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "6_final"}]
set limit_sdc [expr {[info exists ::env(LIMIT_SDC)] ? $::env(LIMIT_SDC) : $::env(SDC_FILE)}]

set channel [open $limit_sdc]
set text [read $channel]
close $channel
if {![regexp {set_max_transition\s+([0-9.]+)\s+-clock_path} $text -> limit]} {
    puts "check_clock_slew FAIL no clock-path max transition in $limit_sdc"
    error "check_clock_slew: no limit to check against"
}

read_scene_checkpoint $checkpoint
set ::clock_tree_built 1
set libraries [dict create \
    slow [concat [list $cell_lib] $macro_libs] \
    fast [concat [list $fast_cell_lib] $fast_macro_libs]]
foreach mode {func bist shift} {
    set ::env(SDC_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
extract_parasitics -ext_model_file $extraction_rules

# every pin on a net of the clock network: ports, buffers, gates, the test mux and the sinks
set pins {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
if {[llength $pins] < 1000} {
    puts "check_clock_slew FAIL only [llength $pins] clock pins found"
    error "check_clock_slew: the clock network was not found"
}

set failures 0
foreach mode {func bist shift} {
    foreach corner {slow fast} {
        set scene ${mode}_$corner
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            with_output_to_variable report [list report_slews -scenes $scene -digits 4 $pin]
            set slews [regexp -all -inline {\d+\.\d+} $report]
            if {![llength $slews]} continue
            set slew [tcl::mathfunc::max {*}$slews]
            if {$slew > $limit} { incr over }
            if {$slew > $worst} { set worst $slew; set worst_pin $name }
        }
        puts [format "check_clock_slew %-4s %-11s worst %.3f ns at %s, %d of %d pins over %.3f ns" \
            [expr {$over ? "FAIL" : "ok"}] $scene $worst $worst_pin $over [llength $pins] $limit]
        if {$over} { incr failures }
    }
}
if {$failures} { error "check_clock_slew: $failures scenes over the limit" }
puts "check_clock_slew: all passed"
