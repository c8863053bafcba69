# Timing of the ECO 2 layout on extracted wires, at SS, TT and FF in both modes

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $::env(FLOW_TIMING_DB)
set tag $::env(FLOW_TIMING_TAG)

source [file join [file dirname [info script]] eco2_corners.tcl]
set reports $run/reports
file mkdir $reports
extract_wires $run/$tag.spef

proc failing_ends {path_delay scene} {
    with_output_to_variable text {
        report_checks -path_delay $path_delay -scenes $scene -format end -slack_max 0 -group_path_count 100000 -digits 1
    }
    regexp -all {\(VIOLATED\)} $text
}

# Figures by scene
set summary {}
set failing 0
foreach scene $scenes {
    set name [string tolower $scene]
    set setup_fail [failing_ends max $scene]
    set hold_fail [failing_ends min $scene]
    incr failing [expr {$setup_fail + $hold_fail}]
    lappend summary setup_wns_${name}_ps [format %.1f [sta::worst_slack -max -scene $scene]] setup_fail_$name $setup_fail \
        hold_wns_${name}_ps [format %.1f [sta::worst_slack -min -scene $scene]] hold_fail_$name $hold_fail
}
lappend summary max_slew [sta::max_slew_violation_count] max_cap [sta::max_capacitance_violation_count]
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {capacitance slew fanout} -digits 1 > $reports/${tag}_setup_ss.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $reports/${tag}_hold_ff.rpt

# Paths of the change
# Every pin of a used spare and of the points that moved, with the shift
# into and out of each new flop.
set out [open $reports/${tag}_change.rpt w]
close $out
if {[file exists $run/spares_used.txt]} {
    set in [open $run/spares_used.txt]
    set used [lmap line [split [string trim [read $in]] \n] { lindex $line 0 }]
    close $in
    foreach name $used {
        set inst [[ord::get_db_block] findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                foreach scene {SS FF shift_FF} {
                    report_checks -through $pin -path_delay min_max -scenes $scene -digits 1 >> $reports/${tag}_change.rpt
                }
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                report_checks -to [get_pins [$inst getName]/SI] -path_delay min -scenes {FF shift_FF} -digits 1 >> $reports/${tag}_change.rpt
            }
        }
    }
}

set out [open $run/$tag.summary w]
foreach {key value} $summary {
    puts $out "$key $value"
}
close $out
if {$failing && ![info exists ::env(FLOW_TIMING_REPORT_ONLY)]} {
    error "eco2: $failing ends miss setup or hold (see $run/$tag.summary). Repair may take spare buffers (BUFx4) only."
}
