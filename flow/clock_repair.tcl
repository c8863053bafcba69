# Timing repair behind the clock tree

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/scan_reorder.odb
define_corners SS FF
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}

# The port delays count from the registers' mean arrival once the tree is
# built, so the constraints are read with the flag set.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
source [file join [file dirname [info script]] shift_mode.tcl]
source [file join [file dirname [info script]] rc.tcl]
set_wire_rc -clock -layer M5
set_dont_use $dont_use
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}
estimate_parasitics -placement
source [file join [file dirname [info script]] port_budgets.tcl]
report_worst_slack -max
report_worst_slack -min

# Setup at SS, then hold at FF
repair_design
repair_timing -setup

# The dont-use list bars every cell under x1 drive, the hold buffers (HB*)
# among them. They are freed for hold repair alone, where one of them does
# the work of several BUFx2. Repair stops at zero, because a 3 ps margin
# cost about 2,000 more buffers (runs/clock_structure.rst), and a 2.5 ps one
# 2,500 on the first layout of release 1.5. The post-route ECO stage lifts
# the few ends that sign-off reads under 2.5 ps.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin -0.1
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
detailed_placement

# SLVT share
source [file join [file dirname [info script]] slvt_share.tcl]
if {[limit_slvt_share 0.32]} {
    estimate_parasitics -placement
    repair_timing -setup -skip_vt_swap
    detailed_placement
}
check_placement

# Reports
estimate_parasitics -placement
set reports $run/reports
file mkdir $reports
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {capacitance slew fanout} -digits 1 > $reports/clock_repair_setup_ss.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $reports/clock_repair_hold_ff.rpt
report_clock_skew -scenes SS > $reports/clock_repair_skew.rpt
report_clock_skew -hold -scenes FF >> $reports/clock_repair_skew.rpt
report_clock_latency -scenes SS >> $reports/clock_repair_skew.rpt
report_clock_latency -scenes FF >> $reports/clock_repair_skew.rpt
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
lassign [slvt_count] logic slvt
set spares [spare_count]
set summary [open $run/clock_repair.summary w]
puts $summary [format "cells %d\nspare_cells %d\nhold_buffers %d\nslvt_pct %.1f\nsetup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ff_ps %.1f\nlatency_ss_ps %.1f\nlatency_ff_ps %.1f" \
    [expr {$logic - $spares}] $spares $hold_buffers [expr {100.0 * $slvt / $logic}] \
    [sta::worst_slack -max -scene SS] [sta::total_negative_slack -max -scene SS] [sta::worst_slack -min -scene FF] \
    [mean_clock_arrival clk SS] [mean_clock_arrival clk FF]]
close $summary

write_db $run/clock_repair.odb
write_def $run/clock_repair.def
