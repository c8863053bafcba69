# Power at SS on the global routes, with the activity of a testbench run

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/global_route.odb
define_corners SS
foreach file [dict get $corner_libs SS] {
    read_liberty -corner SS $file
}
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -global_routing

# Activity
set start [clock milliseconds]
read_vcd -mode func -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts [format "power_estimate: read_vcd %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set pins 0
set annotated 0
foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)\s*$} $annotation] {
    incr pins $count
    if {$source eq "vcd"} {
        set annotated $count
    }
}
if {$pins == 0} {
    error "power_estimate: report_activity_annotation counts no pins"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
if {$annotated_pct < $::env(POWER_MIN_ANNOTATED_PCT)} {
    error [format "power_estimate: the dump under %s gives %d of %d pins their activity (%.1f%%, at least %s%% needed)" \
        $::env(POWER_SCOPE) $annotated $pins $annotated_pct $::env(POWER_MIN_ANNOTATED_PCT)]
}

# Power
set start [clock milliseconds]
with_output_to_variable report { report_power -scene SS -digits 4 }
puts [format "power_estimate: report_power %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Internal, switching, leakage and total of one group of the report, in mW
proc group_power {report group} {
    set number {([-+0-9.eE]+)}
    if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $report -> internal switching leakage total]} {
        error "power_estimate: report_power gives no $group row"
    }
    lmap watts [list $internal $switching $leakage $total] { expr {$watts * 1e3} }
}
lassign [group_power $report Total] internal switching leakage total
if {!($total > 0)} {
    error "power_estimate: report_power gives a total of $total mW"
}
set macro [lindex [group_power $report Macro] 3]
set clock_tree [lindex [group_power $report Clock] 3]
set sequential [lindex [group_power $report Sequential] 3]
set combinational [lindex [group_power $report Combinational] 3]

# SRAM estimates of the limits
# The SRAM views carry the power of their pins and their leakage, with no
# energy for the array itself, so each SRAM adds the figure that the limits
# give it, as sign-off does.
set estimates [dict create {*}$::env(POWER_MACRO_MW)]
set sram_mw 0.0
set terms {}
foreach master $macro_masters {
    set count [llength [get_cells -quiet -filter "ref_name == $master" *]]
    if {$count == 0} {
        continue
    }
    if {![dict exists $estimates $master]} {
        error "power_estimate: the limits give no power for $master"
    }
    set sram_mw [expr {$sram_mw + $count * [dict get $estimates $master]}]
    lappend terms "$count x $master at [dict get $estimates $master] mW"
}
append report [format "SRAM estimates (limits)  %.3f mW: %s\n" $sram_mw [join $terms ", "]]
append report [format "Total with SRAM estimates  %.3f mW\n" [expr {$total + $sram_mw}]]
puts $report
file mkdir $run/reports
set out [open $run/reports/[file rootname [file tail $::env(POWER_SUMMARY)]].rpt w]
puts -nonewline $out $report
close $out

set summary [open $::env(POWER_SUMMARY) w]
puts $summary [format "total_mw %.3f\nmacro_mw %.3f\nlogic_mw %.3f\nclock_mw %.3f\nsequential_mw %.3f\ncombinational_mw %.3f\nleakage_mw %.3f\ninternal_mw %.3f\nswitching_mw %.3f\nsram_estimates_mw %.3f\nannotated_pct %.2f" \
    [expr {$total + $sram_mw}] [expr {$macro + $sram_mw}] [expr {$total - $macro}] $clock_tree $sequential $combinational \
    $leakage $internal $switching $sram_mw $annotated_pct]
close $summary
