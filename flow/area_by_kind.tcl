# Standard-cell area of a checkpoint by kind of cell, as sign-off's cell area counts it (no fill,
# taps or macros). Kinds go by the names that each step gives its cells.
source [file dirname [info script]]/setup.tcl
read_checkpoint [expr {[info exists ::env(AREA_CHECKPOINT)] ? $::env(AREA_CHECKPOINT) : "6_final"}]

set kinds {logic flip-flops {clock gates} {clock tree} {repair buffers} {hold buffers} {port buffers} {antenna diodes} total}
set area [dict create]
set count [dict create]
foreach kind $kinds {
    dict set area $kind 0.0
    dict set count $kind 0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock] || [regexp {fill|tap|decap} $cell]} continue
    set name [$inst getName]
    if {[string match *antenna* $cell]} {
        set kind {antenna diodes}
    } elseif {[regexp {^(clkbuf|clkload|clock_repeater)} $name]} {
        set kind {clock tree}
    } elseif {[string match *lgcp* $cell]} {
        set kind {clock gates}
    } elseif {[string match hold* $name]} {
        set kind {hold buffers}
    } elseif {[regexp {^(input|output)[0-9]} $name]} {
        set kind {port buffers}
    } elseif {[regexp {^(rebuffer|split|fanout|load_slew|max_cap|max_length|wire|buffer|gain)} $name]} {
        set kind {repair buffers}
    } elseif {[regexp {sdf|dfr|dll} $cell]} {
        set kind flip-flops
    } else {
        set kind logic
    }
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    foreach key [list $kind total] {
        dict set area $key [expr {[dict get $area $key] + $size}]
        dict incr count $key
    }
}

set path $reports/area_by_kind.txt
set channel [open $path w]
foreach kind $kinds {
    puts $channel [format "%-16s %7d cells %12.0f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
close $channel
puts "area_by_kind: [format %.0f [dict get $area total]] um2 of standard cells; see $path"
