source [file dirname [info script]]/setup.tcl
read_checkpoint $::env(CROSSING_CHECKPOINT)
set block [ord::get_db_block]

# A bad input for the check: one register of lane 0's normal-vector unit moved north across the
# template row, under the template macro
if {[info exists ::env(CROSSING_PLANT)]} {
    set template [$block findInst u_lane0.u_tables.u_tmpl.u_macro]
    foreach inst [$block getInsts] {
        if {[string match u_lane0.u_nv.*_DFF_* [$inst getName]]} {
            $inst setLocation [[$template getBBox] xMin] [expr {[[$template getBBox] yMax] + [db_units 20]}]
            puts "planted [$inst getName] above the template row"
            break
        }
    }
}

# Macro rows as y spans with their macros' x spans: rows that touch across their keep-outs form one
set spans {}
foreach macro [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [find_macros *]] {
    set box [$macro getBBox]
    lassign [list [microns [$box yMin]] [microns [$box yMax]]] low high
    set extent [list [microns [$box xMin]] [microns [$box xMax]]]
    if {[llength $spans] && $low <= [lindex $spans end 1] + 2 * $::macro_halo} {
        lset spans end 1 [expr {max([lindex $spans end 1], $high)}]
        lset spans end 2 [concat [lindex $spans end 2] [list $extent]]
    } else {
        lappend spans [list $low $high [list $extent]]
    }
}

proc unit_of {name} {
    set path [split $name .]
    if {[llength $path] > 2} { return [join [lrange $path 0 1] .] }
    if {[llength $path] > 1} { return [lindex $path 0] }
    return "(top)"
}

# The five stage units of each lane must lie on one side of every row.
set stage_units {}
foreach lane {0 1} {
    foreach unit {u_input u_ped u_nv u_solver u_xp} { lappend stage_units u_lane$lane.$unit }
}

set report [open $::env(CROSSING_REPORT) w]
puts $report "checkpoint $::env(CROSSING_CHECKPOINT)"
set index 0
foreach span $spans {
    incr index
    puts $report [format "row %d y %.2f %.2f" $index {*}[lrange $span 0 1]]
}

# Cells of each stage unit below and above each row
array set side {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of [$inst getName]]
    if {$unit ni $stage_units} continue
    lassign [$inst getLocation] x y
    set y [microns $y]
    set index 0
    foreach span $spans {
        incr index
        if {$y < [lindex $span 0]} { incr side($unit,$index,below) }
        if {$y > [lindex $span 1]} { incr side($unit,$index,above) }
    }
}
set split_units 0
foreach unit $stage_units {
    set index 0
    foreach span $spans {
        incr index
        set below [expr {[info exists side($unit,$index,below)] ? $side($unit,$index,below) : 0}]
        set above [expr {[info exists side($unit,$index,above)] ? $side($unit,$index,above) : 0}]
        if {$below && $above} {
            incr split_units
            puts $report [format "split %-18s row %d below %6d above %6d" $unit $index $below $above]
        }
    }
}
puts $report "split_units $split_units"

# Signal nets with pins on both sides of a row, by the unit of their driver, with their half perimeter
array set crossing {}
array set length {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set driver ""
    set low 1e9
    set high -1e9
    set xlow 1e9
    set xhigh -1e9
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
        set xlow [expr {min($xlow, $x)}]
        set xhigh [expr {max($xhigh, $x)}]
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set low [expr {min($low, $y)}]
            set high [expr {max($high, $y)}]
            set xlow [expr {min($xlow, $x)}]
            set xhigh [expr {max($xhigh, $x)}]
        }
        if {[$bterm getIoType] eq "INPUT"} { set driver "(port)" }
    }
    if {$high < $low} continue
    set low [microns $low]
    set high [microns $high]
    set unit [expr {$driver eq "" ? "(none)" : $driver eq "(port)" ? "(port)" : [unit_of $driver]}]
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    set index 0
    foreach span $spans {
        incr index
        if {$low < [lindex $span 0] && $high > [lindex $span 1]} {
            set key $index,$kind,$unit
            incr crossing($key)
            set hpwl [expr {$high - $low + [microns [expr {$xhigh - $xlow}]]}]
            set length($key) [expr {([info exists length($key)] ? $length($key) : 0) + $hpwl}]
        }
    }
}
puts $report [format "%-4s %-7s %-28s %8s %12s" row kind unit nets hpwl_um]
set totals {}
foreach key [lsort -dictionary [array names crossing]] {
    lassign [split $key ,] index kind unit
    puts $report [format "%-4s %-7s %-28s %8d %12.0f" $index $kind $unit $crossing($key) $length($key)]
    dict incr totals "$index $kind" $crossing($key)
}
dict for {key count} $totals { puts $report "total row [lindex $key 0] [lindex $key 1] $count" }
close $report

# Clock nets whose loads lie below and above a row. Where one of the row's macros lies between them
# in x, the net must pass round that macro, which the tree must never need; a net whose loads all lie
# in the open channel between two macros of the row is listed apart.
set report [open $::env(CROSSING_REPORT) a]
set split_clock 0
set channel_clock 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver "(port)"
    set ys {}
    set xs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend ys [microns $y]
        lappend xs [microns $x]
    }
    if {![llength $ys]} continue
    lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] left right low high
    set index 0
    foreach span $spans {
        incr index
        lassign $span bottom top extents
        if {$low >= $bottom || $high <= $top} continue
        set kind clock_channel
        foreach extent $extents {
            if {$left < [lindex $extent 1] && $right > [lindex $extent 0]} { set kind clock_split }
        }
        if {$kind eq "clock_split"} { incr split_clock } else { incr channel_clock }
        puts $report [format "%s row %d net %s driver %s loads %d x %.0f %.0f y %.0f %.0f" $kind $index [$net getName] \
            $driver [llength $ys] $left $right $low $high]
    }
}
puts $report "clock_split_nets $split_clock"
puts $report "clock_channel_nets $channel_clock"
close $report

# Verdict: no stage unit on both sides of a row, and no clock net round a row's macros
if {$split_units || $split_clock} {
    error "crossing: $split_units stage units on both sides of a macro row, $split_clock clock nets round a row's macros; see $::env(CROSSING_REPORT)"
}
puts "crossing: no stage unit on both sides of a macro row, no clock net round a row's macros, $channel_clock clock nets in the channels"
