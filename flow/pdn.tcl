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

# Core grid: Metal1 rails, sparse Metal5 straps, TopMetal1 straps with the five tap pairs widened
set tap_width 10.0
set tap_gap 4.0
set strap_width 4.0
set tap_pitch [expr {$die_width / 5}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -spacing 31.82 -pitch 75.6 -offset 40.48
add_pdn_stripe -grid core -layer TopMetal1 -width $tap_width -spacing $tap_gap -pitch $tap_pitch \
    -offset [expr {$tap_pitch / 2 - $tap_gap / 2 - $tap_width - $core_left}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $tap_gap -pitch $tap_pitch \
    -offset [expr {$tap_pitch - $tap_gap / 2 - $strap_width - $core_left}] -number_of_straps 4
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids: Metal5 straps across the macros' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -starts_with POWER -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 25.2 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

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
