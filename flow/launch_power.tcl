# Power of every instance of the final layout under one activity: pin densities from a file, or a VCD

foreach lib $::env(POWER_LIBS) { read_liberty $lib }

# The layout database is read once from the final DEF and kept, since the layout's own database
# may have a newer schema than this build reads.
if {[info exists ::env(POWER_DEF)]} {
    foreach lef $::env(POWER_LEFS) { read_lef $lef }
    read_def $::env(POWER_DEF)
    write_db $::env(POWER_DB)
    exit
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF

# interface of the integration notes
set inputs [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.010 [all_outputs]

# The inputs are held still, so that only the listed or dumped activity counts. A global
# activity would override every pin's own figure.
set_power_activity -input -density 0 -duty 0
if {[info exists ::env(POWER_VCD)]} {
    # The power tool gives the clock tree ahead of the gates its clock's own activity, whatever the
    # dump holds, so the clock's period is the window's length, which holds one pulse. The mode
    # decides whether hclk's registers run on clk.
    create_clock -name clk -period $::env(POWER_PERIOD) [get_ports clk]
    set_case_analysis $::env(POWER_TEST_MODE) [get_ports test_mode]
    read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
    report_activity_annotation
} else {
    set pins [dict create]
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        foreach pin [get_pins -quiet -of_objects $inst] {
            dict set pins "$name/[get_property $pin lib_pin_name]" $pin
        }
    }
    set stream [open $::env(POWER_ACTIVITY)]
    set unknown 0
    while {[gets $stream line] >= 0} {
        lassign $line density duty key
        if {![dict exists $pins $key]} {
            incr unknown
            continue
        }
        set_power_activity -pins [dict get $pins $key] -density $density -duty $duty
    }
    close $stream
    puts "ACTIVITY PINS NOT FOUND $unknown"
}

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
puts "POWER TABLE WRITTEN"
