# Parasitics of a DEF from OpenROAD's own extraction, as sign-off reads the layout
foreach name {EXTRACT_TECH_LEF EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF} {
    if {![info exists ::env($name)]} { error "extract_open: $name is not set" }
}
read_lef $::env(EXTRACT_TECH_LEF)
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
