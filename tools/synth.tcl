# recon synthesis, run by the make include with the settings in env

foreach name {SYNTH_TOP SYNTH_FILES SYNTH_SDC SYNTH_OUT TECH_LEF STD_LIB MACRO_LIBS THREADS} {
    if {![info exists ::env($name)]} { error "synth.tcl: $name is not set" }
}
set out $::env(SYNTH_OUT)
file mkdir $out $out/reports

set_thread_count $::env(THREADS)

# libraries, slow corner first so that it sets the units
read_liberty $::env(STD_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)

# Every register of the source stays, with its own polarity, so that sign-off can pair it with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros

# Units keep their borders, so that cells carry their unit's path and the area can be read by unit.
set_keep_hierarchy -all -min_size 500

read_rtl -top $::env(SYNTH_TOP) {*}[split [string trim $::env(SYNTH_FILES)]]
link_design $::env(SYNTH_TOP)

# The clock gates are kit cells placed in the RTL, which the library marks as not for use.
unset_dont_use sg13g2_slgcp_1

set ::env(SDC_MODE) place
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

write_netlist -flat -paths $out/1_synth.v
report_design_area > $out/reports/synth_area.rpt
stat > $out/reports/synth_cells.rpt
report_wns -max > $out/reports/synth_timing.rpt
report_checks -path_count 20 -group_path_count 5 >> $out/reports/synth_timing.rpt
