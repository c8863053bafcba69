# Global routing and repair on its wires

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/clock_repair.odb
define_corners SS FF
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
source [file join [file dirname [info script]] shift_mode.tcl]
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $dont_use
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}

# Layers
# Signals on M2 to M7 (M1 holds only the cells' own pins), clock trunks from
# M4 up. M8 and M9 carry the supply mesh alone. The lower layers keep a
# quarter of their tracks back for pin access. M6 and M7 keep less, because
# over the bank row the SRAM grid's via stacks already take most of their
# tracks, and the buses that cross the banks there overflowed at a quarter.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

set reports $run/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Timing on the routes
estimate_parasitics -global_routing
source [file join [file dirname [info script]] port_budgets.tcl]
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Cells that repair adds or moves are routed again at the end of the edits.
# FLOW_SKIP_REPAIR=1 leaves the repair out, which gives the post-route ECO a
# routed design with real violations to close.
source [file join [file dirname [info script]] slvt_share.tcl]
source [file join [file dirname [info script]] leakage.tcl]
if {![info exists ::env(FLOW_SKIP_REPAIR)] || $::env(FLOW_SKIP_REPAIR) ne "1"} {
    global_route -start_incremental
    repair_design
    repair_timing -setup
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
    repair_timing -hold -hold_margin -0.1
    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
    detailed_placement
    if {[limit_slvt_share 0.32]} {
        repair_timing -setup -skip_vt_swap
        detailed_placement
    }
    check_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

    # Leakage recovery
    # LVT cells with setup slack to spare become their RVT twins, which keep
    # the footprint and pins, so placement and routes stay as they are. Every
    # path keeps 10 ps of setup slack at SS on the global routes.
    estimate_parasitics -global_routing
    recover_leakage 10
}

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {capacitance slew fanout} -digits 1 > $reports/global_route_setup_ss.rpt
report_checks -path_delay max -scenes SS -group_path_count 500 -format end -digits 1 > $reports/global_route_setup_ends.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $reports/global_route_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
report_clock_skew -scenes SS > $reports/global_route_skew.rpt
report_clock_skew -hold -scenes FF >> $reports/global_route_skew.rpt
lassign [slvt_count] logic slvt
set spares [spare_count]
set summary [open $run/global_route.summary w]
puts $summary [format "cells %d\nspare_cells %d\nslvt_pct %.1f\nrvt_pct %.1f\nleakage_ss_mw %.4f\nsetup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ff_ps %.1f" \
    [expr {$logic - $spares}] $spares [expr {100.0 * $slvt / $logic}] [expr {100.0 * [rvt_count] / $logic}] [logic_leakage] \
    [sta::worst_slack -max -scene SS] [sta::total_negative_slack -max -scene SS] [sta::worst_slack -min -scene FF]]
close $summary

write_db $run/global_route.odb
write_def $run/global_route.def
