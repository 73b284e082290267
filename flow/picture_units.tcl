# Placement picture with the standard cells coloured by unit and the macros outlined
source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# A unit is the top level of an instance's name, and the second level inside a lane. Cells of the
# top level and those that placement and the clock tree added have no unit.
proc unit_of {name} {
    set levels [lrange [split $name .] 0 end-1]
    if {[string match u_lane* [lindex $levels 0]] && [llength $levels] > 1} {
        return [join [lrange $levels 0 1] .]
    }
    return [lindex $levels 0]
}

set units {}
set loose 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} {
        incr loose
        continue
    }
    dict lappend units $unit $inst
}
if {![dict size $units]} { error "picture_units: no instance name has a unit in $::env(PICTURE_DEF)" }

set rows {}
foreach unit [lsort [dict keys $units]] {
    set xs {}
    set ys {}
    set area 0.0
    foreach inst [dict get $units $unit] {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    set count [llength $xs]
    set x [microns [lindex [lsort -integer $xs] [expr {$count / 2}]]]
    set y [microns [lindex [lsort -integer $ys] [expr {$count / 2}]]]
    lappend rows [list $unit $count $area $x $y]
}

# The GUI's eight highlight groups give the eight largest units colours of known names, for the
# legend. The others keep the cells' grey and are named where their cells lie. The module view
# would colour them too, but its colours can neither be chosen nor read, and they tint the groups.
set highlight_colors {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set color_names {green yellow cyan magenta red {dark green} purple blue}
set highlighted [lsort [lmap row [lrange [lsort -integer -decreasing -index 1 $rows] 0 7] { lindex $row 0 }]]

puts [format "%-20s %8s %12s %20s  %s" unit cells "area (um2)" "median x, y (um)" colour]
foreach row $rows {
    lassign $row unit count area x y
    set group [lsearch -exact $highlighted $unit]
    puts [format "%-20s %8d %12.0f %9.0f, %9.0f  %s" $unit $count $area $x $y \
        [expr {$group < 0 ? "grey, named on the picture" : "[lindex $color_names $group] ([lindex $highlight_colors $group])"}]]
}
puts [format "%-20s %8d %12s %20s  %s" "(no unit)" $loose "" "" "grey"]

# Labels need the GUI, so the picture is drawn in an offscreen one.
set label_size [expr {[info exists ::env(PICTURE_LABEL_SIZE)] ? $::env(PICTURE_LABEL_SIZE) : 13}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
gui::show {
    foreach control {Layers/* Nets/* Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages Blockages/*} {
        gui::set_display_controls $control visible false
    }
    foreach unit $::highlighted {
        select -type Inst -name "$unit.*" -highlight [lsearch -exact $::highlighted $unit]
    }
    gui::clear_selections

    # the legend above the die, and the other units named where their cells lie
    set die [[ord::get_db_block] getDieArea]
    set top [microns [$die yMax]]
    set step [expr {[microns [$die dx]] / 4}]
    foreach unit $::highlighted color $::highlight_colors index {0 1 2 3 4 5 6 7} {
        set x [expr {[microns [$die xMin]] + ($index % 4 + 0.5) * $step}]
        set y [expr {$top + 30 + 45 * (1 - $index / 4)}]
        gui::add_label $x $y $unit center $color $::label_size
    }
    foreach row $::rows {
        lassign $row unit count area x y
        if {$count < 100 || $unit in $::highlighted} continue
        gui::add_label [expr {$x + 1.5}] [expr {$y - 1.5}] $unit center black $::label_size
        gui::add_label $x $y $unit center white $::label_size
    }
    foreach macro [find_macros *] {
        set box [$macro getBBox]
        gui::add_label [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
            [lindex [split [$macro getName] .] 2] center white [expr {$::label_size - 2}]
    }
    save_image -width $::width -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [expr {$top + 110}]] \
        $::env(PICTURE_PNG)
    gui::hide
} false
if {![file exists $::env(PICTURE_PNG)]} { error "picture_units: no picture written" }
