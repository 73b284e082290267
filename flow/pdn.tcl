source [file dirname [info script]]/setup.tcl
read_checkpoint 2_4_scan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The supply enters only at the ten TopMetal1 taps on the south edge, so TopMetal1 carries it north
# in twelve strap pairs per tap pitch (63% of the layer) and Metal5 spreads it sideways. Each pair
# has its VDD strap 1 um west and its VSS strap 1 um east of the pair's centre, and one pair sits on
# every tap.
set tap_width 10.0
set tap_gap 4.0
set tap_pitch [expr {$die_width / 5}]
set pair_pitch [expr {$tap_pitch / 12}]
set strap_width 12.0
set first_centre [expr {fmod($tap_pitch / 2 - 1.0 - $strap_width / 2, $pair_pitch)}]

# Metal5 carries the current sideways between the TopMetal1 straps: a 1.38 um strap over every rail,
# of the rail's own net, with single cuts down to the rail every 5 um. Under 1.4 um a strap needs no
# second cut in its vias (MINIMUMCUT), and the single cuts leave Metal2 to Metal4 open for signals
# that cross.
set row_height 3.78
set lateral_width 1.38
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $lateral_width -spacing [expr {$row_height - $lateral_width}] \
    -pitch [expr {2 * $row_height}] -offset $row_height
# the router's strap offset counts to the strap's centre
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing 2.0 -pitch $pair_pitch \
    -offset [expr {$first_centre - $core_left}] -extend_to_boundary

# Six-column stacks from Metal1 to TopMetal1 keep a narrow footprint on the signal layers.
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 5 Metal3 5 Metal4 5}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 6
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids: Metal5 straps across the macros' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -starts_with POWER -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 25.2 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# stacks on the Metal2 tracks
set stack_report [open $reports/pdn_stacks.txt w]
foreach net {VDD VSS} { puts $stack_report [place_stacks_on_tracks $net] }
close $stack_report

# Supply pins: one VDD and one VSS tap on TopMetal1 at x = (k + 0.5) W / 5 on the south edge, nothing else
set tap_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} side {-1 1} {
    set net [$block findNet $net_name]
    $net setSpecial
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} { set term [odb::dbBTerm_create $net $net_name] }
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    for {set k 0} {$k < 5} {incr k} {
        set centre [expr {($k + 0.5) * $tap_pitch + $side * ($tap_gap + $tap_width) / 2}]
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $tap_layer [db_units [expr {$centre - $tap_width / 2}]] 0 \
            [db_units [expr {$centre + $tap_width / 2}]] [db_units $tap_width]
        $pin setPlacementStatus FIRM
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_5_pdn.odb
