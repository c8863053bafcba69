# Placement reports

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/detail_place.odb
define_corners SS FF
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement

# Timing
set reports $run/reports
file mkdir $reports
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {capacitance slew fanout} -digits 1 > $reports/setup_ss.rpt
report_checks -path_delay max -scenes SS -group_path_count 200 -format end -digits 1 > $reports/setup_ss_ends.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $reports/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

# Area and cells
report_design_area > $reports/area.rpt
report_cell_usage -verbose > $reports/cells.rpt
set cells 0
set spare_cells 0
set flops 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
        continue
    }
    if {[is_spare $inst]} {
        incr spare_cells
        continue
    }
    incr cells
    if {[string match SDFH* $name]} {
        incr flops
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}

set summary [open $run/detail_place.summary w]
puts $summary [format "cells %d\nspare_cells %d\nflops %d\nslvt_pct %.1f\nsetup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ff_ps %.1f" \
    $cells $spare_cells $flops [expr {100.0 * $slvt / ($cells + $spare_cells)}] \
    [sta::worst_slack -max -scene SS] [sta::total_negative_slack -max -scene SS] [sta::worst_slack -min -scene FF]]
close $summary

# Overflow estimate
# A global route in this session gives the overflow; its wires are not saved.
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
