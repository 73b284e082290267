# Static drop of both rails at one cycle's instance powers, fed at the block's supply pins, for our drop check

read_db $::env(DROP_DB)
set block [ord::get_db_block]

set_pdnsim_net_voltage -net VDD -voltage $::env(DROP_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0

# Instances without a line draw nothing, since the inputs are held still.
set_power_activity -input -density 0 -duty 0
set stream [open $::env(DROP_POWERS)]
set count 0
while {[gets $stream line] >= 0} {
    # split, not lassign, so that the escaped brackets of a name stay as the layout has them
    lassign [split $line " "] name watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "DROP INSTANCE NOT FOUND $name"
        exit 1
    }
    set_pdnsim_inst_power -inst $name -power $watts
    incr count
}
close $stream
puts "DROP POWERS $count"

file mkdir $::env(DROP_OUT)/ir
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(DROP_OUT)/ir/$net.voltage.csv \
        -enable_em -em_outfile $::env(DROP_OUT)/ir/$net.current.csv
}
puts "DROP WRITTEN"
