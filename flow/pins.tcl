source [file dirname [info script]]/setup.tcl
read_checkpoint 2_1_floorplan

set order [read_pin_order $pin_order_file]

set block [ord::get_db_block]
if {[llength $order] != [llength [$block getBTerms]]} {
    error "pin_order.txt lists [llength $order] pins, the netlist has [llength [$block getBTerms]]"
}

# Groups and the fraction of the core width that each is centred on: lane 0 over its input stage,
# lane 1 just west of the centre line, records over the arbiter, then AHB-Lite and the clock, reset
# and test pins at the east end.
set groups {
    lane0   {^s0_}  0.25
    lane1   {^s1_}  0.44
    records {^rec_} 0.58
    bus     {^h}    0.77
    control {.}     0.93
}
set pitch 2.88
set group_gap 20.0

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set width [expr {$core_right - $core_left}]
set top [microns [[$block getDieArea] yMax]]

set members {}
foreach pin $order {
    foreach {group pattern centre} $groups {
        if {[regexp $pattern $pin]} { dict lappend members $group $pin; break }
    }
}

# Start each group at its centre unless the group before it reaches further.
set starts {}
set next $core_left
foreach {group pattern centre} $groups {
    set length [expr {$pitch * ([llength [dict get $members $group]] - 1)}]
    set start [expr {max($core_left + $centre * $width - $length / 2, $next)}]
    dict set starts $group $start
    set next [expr {$start + $length + $group_gap}]
}
set overrun [expr {$next - $group_gap - $core_right}]
if {$overrun > 0} {
    dict for {group start} $starts { dict set starts $group [expr {$start - $overrun}] }
}

# The order file and the groups must agree, so that west to east stays as frozen.
set placed_order {}
foreach {group pattern centre} $groups { lappend placed_order {*}[dict get $members $group] }
if {$placed_order ne $order} { error "pin groups do not follow pin_order.txt" }

set report [open $reports/pins.txt w]
foreach {group pattern centre} $groups {
    set x [dict get $starts $group]
    foreach pin [dict get $members $group] {
        place_pin -pin_name $pin -layer $pin_layer -location [list $x $top] -force_to_die_boundary
        puts $report [format "%-14s %9.2f" $pin $x]
        set x [expr {$x + $pitch}]
    }
}
close $report

write_db $results/2_2_pins.odb
