source [file dirname [info script]]/setup.tcl
read_checkpoint 2_3_macros

# Every flip-flop becomes its scan twin with the enable on scan_en; the chains are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue

    # The twin has more pins, so swapMaster refuses it: rebuild the instance under the same name.
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $inst_name]
    foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} { error "$plain flip-flops have no scan twin" }
puts "scan_swap: $swapped flip-flops"

write_db $results/2_4_scan.odb
