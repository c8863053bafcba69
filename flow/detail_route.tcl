# Detailed routing and antennas

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/global_route.odb
define_corners SS FF
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $dont_use

set reports $run/reports
file mkdir $reports
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/route_drc.rpt -verbose 1

# Antennas
# The kit's LEF has no antenna rules, so the check is kept for the record.
# A violation would be bridged by the router, which needs no diode cell.
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $reports/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/antenna.rpt]
}
set summary [open $run/detail_route.summary w]
puts $summary "antenna_violations $antennas"
close $summary

write_db $run/detail_route.odb
write_def $run/detail_route.def
