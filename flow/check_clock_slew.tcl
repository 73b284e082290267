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
foreach mode {func bist shift capture} {
    set ::env(SDC_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
read_extraction

# every pin on a net of the clock network (buffers, gates, the test mux and the sinks), or the pins
# that CLOCK_PINS lists
set pins {}
if {[info exists ::env(CLOCK_PINS)]} {
    set channel [open $::env(CLOCK_PINS)]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} { lappend pins $line }
    }
    close $channel
    set least 1
} else {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set least 1000
}
if {[llength $pins] < $least} {
    puts "check_clock_slew FAIL only [llength $pins] clock pins found"
    error "check_clock_slew: the clock network was not found"
}

# One line a pin, its name followed by the rise and fall slews, each as early:late. A pin that the
# timer can't find or whose line does not read so is counted and fails the check.
set failures 0
foreach mode {func bist shift capture} {
    foreach corner {slow fast} {
        set scene ${mode}_$corner
        set worst 0.0
        set worst_pin ""
        set over 0
        set unfound {}
        set unread {}
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                lappend unfound $name
                continue
            }
            if {[catch { with_output_to_variable report [list report_slews -scenes $scene -digits 4 $pin] } message]} {
                lappend unread "$name ($message)"
                continue
            }
            # the timer's own notes may land between the lines of a report
            set lines [lsearch -all -inline -not -regexp [split [string trim $report] \n] {^$|^\[(INFO|WARNING) [A-Z]+-[0-9]+\]}]
            set number {\d+\.\d+}
            if {[llength $lines] != 1 || ![regexp "^\\S+ \\^ ($number):($number) v ($number):($number)\$" \
                [string trim [lindex $lines 0]] -> rise_early rise_late fall_early fall_late]} {
                lappend unread "$name ([string range [join $lines { | }] 0 80])"
                continue
            }
            set slew [tcl::mathfunc::max $rise_early $rise_late $fall_early $fall_late]
            if {$slew > $limit} { incr over }
            if {$slew > $worst} { set worst $slew; set worst_pin $name }
        }
        set read [expr {[llength $pins] - [llength $unfound] - [llength $unread]}]
        set ok [expr {!$over && ![llength $unfound] && ![llength $unread]}]
        puts [format "check_clock_slew %-4s %-11s worst %.3f ns at %s, %d of %d pins over %.3f ns, %d not found, %d not read" \
            [expr {$ok ? "ok" : "FAIL"}] $scene $worst $worst_pin $over $read $limit [llength $unfound] [llength $unread]]
        foreach name [lrange $unfound 0 2] { puts "check_clock_slew FAIL $scene not found: $name" }
        foreach entry [lrange $unread 0 2] { puts "check_clock_slew FAIL $scene not read: $entry" }
        if {!$ok} { incr failures }
    }
}
if {$failures} { error "check_clock_slew: $failures scenes over the limit or with pins not checked" }
puts "check_clock_slew: all passed"
