# Parasitics of a DEF from OpenROAD's own extraction, as sign-off reads the layout
foreach name {EXTRACT_TECH_LEF EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF} {
    if {![info exists ::env($name)]} { error "extract_open: $name is not set" }
}
read_lef $::env(EXTRACT_TECH_LEF)
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The kit's cut resistances in ohms, which sign-off sets on the layers before it extracts
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_resistances {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} { error "extract_open: no layer $layer in $::env(EXTRACT_TECH_LEF)" }
    $cut setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
