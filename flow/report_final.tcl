# Timing on extracted wires and the final figures

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/final.odb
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

# ASAP7 has one set of extraction rules, read into each scene.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/final.spef
foreach scene {SS FF shift_SS shift_FF} {
    read_spef -corner $scene $run/final.spef
}
source [file join [file dirname [info script]] port_budgets.tcl]

set reports $run/reports
file mkdir $reports
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {capacitance slew fanout} -digits 1 > $reports/final_setup_ss.rpt
report_checks -path_delay max -scenes SS -group_path_count 500 -format end -digits 1 > $reports/final_setup_ends.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $reports/final_hold_ff.rpt
report_checks -path_delay min -scenes FF -group_path_count 500 -format end -digits 1 > $reports/final_hold_ends.rpt
report_checks -path_delay min -scenes {shift_SS shift_FF} -group_path_count 20 -digits 1 > $reports/final_hold_shift.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -scenes SS > $reports/final_clock.rpt
report_clock_skew -hold -scenes FF >> $reports/final_clock.rpt
report_clock_latency -scenes SS >> $reports/final_clock.rpt
report_clock_latency -scenes FF >> $reports/final_clock.rpt
report_design_area > $reports/final_area.rpt

# Skew between registers, as the spread of their latencies at each corner
proc register_skew {scene} {
    set low 1e30
    set high -1e30
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set low [expr {min($low, $early)}]
            set high [expr {max($high, $late)}]
        }
    }
    expr {$high - $low}
}

# Hold buffers by the unit of the register or port that they delay. A
# string of buffers counts once for each buffer, at the end of the string.
proc hold_load_unit {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net NULL
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                set net [$term getNet]
            }
        }
        if {$net eq "NULL"} {
            return "open"
        }
        set next ""
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                set next [$term getInst]
                break
            }
        }
        if {$next eq ""} {
            return [expr {[llength [$net getBTerms]] ? "port" : "open"}]
        }
        set name [$next getName]
        if {[string match input* $name]} {
            return "input port buffers"
        }
        if {[string match _* $name]} {
            return "unnamed logic cells"
        }
        if {![string match hold* $name]} {
            set parts [split [regsub -all {\\?\[[0-9]+\\?\]} $name {}] .]
            if {[lindex $parts 0] in {u_canc u_desp u_search u_seq} && [llength $parts] > 2} {
                return [join [lrange $parts 0 1] .]
            }
            return [lindex $parts 0]
        }
        set inst $next
    }
    return "loop"
}
set hold_buffers 0
set hold_units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        dict incr hold_units [hold_load_unit $inst]
    }
}
set out [open $reports/final_hold_buffers.rpt w]
puts $out "Hold buffers by the unit of their load ($hold_buffers)"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $hold_units] {
    puts $out [format "%6d  %s" $count $unit]
}
close $out
source [file join [file dirname [info script]] slvt_share.tcl]
source [file join [file dirname [info script]] leakage.tcl]
lassign [slvt_count] logic slvt
set spares [spare_count]
set summary [open $run/final.summary w]
puts $summary [format "cells %d\nspare_cells %d\nhold_buffers %d\nslvt_pct %.1f\nrvt_pct %.1f\nleakage_ss_mw %.4f\nsetup_wns_ss_ps %.1f\nsetup_tns_ss_ps %.1f\nhold_wns_ss_ps %.1f\nhold_wns_ff_ps %.1f\nhold_tns_ff_ps %.1f\nhold_wns_shift_ps %.1f\nlatency_ss_ps %.1f\nlatency_ff_ps %.1f\nregister_spread_ss_ps %.1f\nregister_spread_ff_ps %.1f" \
    [expr {$logic - $spares}] $spares $hold_buffers [expr {100.0 * $slvt / $logic}] \
    [expr {100.0 * [rvt_count] / $logic}] [logic_leakage] \
    [sta::worst_slack -max -scene SS] [sta::total_negative_slack -max -scene SS] \
    [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF] [sta::total_negative_slack -min -scene FF] \
    [expr {min([sta::worst_slack -min -scene shift_SS], [sta::worst_slack -min -scene shift_FF])}] \
    [mean_clock_arrival clk SS] [mean_clock_arrival clk FF] [register_skew SS] [register_skew FF]]
close $summary
