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

# Port budget reference
# The SDCs count every port budget from the register nearest the mean clock
# arrival, so a leaf that gains a sink can move the mean and pick another
# register, which steps every port's hold by the gap between the two.
set reference [lindex [at_mean_arrival clk] end]
set reference_name [expr {[string match -* $reference] ? "none" : [get_full_name $reference]}]
lappend summary port_reference $reference_name
foreach scene {SS FF} {
    lappend summary mean_arrival_[string tolower $scene]_ps [format %.3f [mean_clock_arrival clk $scene]]
}

# Clock arrival at a pin, midway between early and late
proc arrival_ps {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "eco2: no clock arrival at $pin in $scene"
    }
    expr {($early + $late) / 2.0}
}

# Clock nets routed again
# Each clock net in the list of rerouted nets, with the clock arrival at each
# of its loads at SS and FF.
set clock_nets {}
set clock_pins {}
if {[info exists ::env(FLOW_TIMING_REROUTED)]} {
    set in [open $::env(FLOW_TIMING_REROUTED)]
    gets $in
    while {[gets $in name] >= 0 && $name ne ""} {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        lappend clock_nets $name
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                lappend clock_pins [list $name $pin [format %.2f [arrival_ps $pin SS]] [format %.2f [arrival_ps $pin FF]]]
            }
        }
    }
    close $in
}
set out [open $reports/${tag}_clock_nets.txt w]
foreach entry $clock_pins {
    puts $out $entry
}
close $out
lappend summary clock_nets_rerouted [llength $clock_nets]

set out [open $run/$tag.summary w]
foreach {key value} $summary {
    puts $out "$key $value"
}
close $out

# Against the base layout
# The same script on the base layout's database gives the figures before the edit.
# A rerouted clock net that the edit did not touch must keep the arrival at
# each of its loads within the bound at SS and FF, because a neighbour move of
# the detailed route can wire a clock net anew and shift the hold of every
# path launched or caught below it. A clock net that the edit touched, such as
# the leaf of a new flop, is reported alone, since its paths are timed above.
set clock_misses {}
if {[info exists ::env(FLOW_TIMING_BASE)]} {
    set bound [expr {[info exists ::env(FLOW_CLOCK_STEP_PS)] ? $::env(FLOW_CLOCK_STEP_PS) : 1.0}]
    set in [open $::env(FLOW_TIMING_BASE).summary]
    set before [dict create {*}[read $in]]
    close $in
    set before_pins [dict create]
    set in [open [file dirname $::env(FLOW_TIMING_BASE)]/reports/[file tail $::env(FLOW_TIMING_BASE)]_clock_nets.txt]
    while {[gets $in line] >= 0} {
        dict set before_pins [lindex $line 1] [lrange $line 2 3]
    }
    close $in
    set touched {}
    if {[file exists $run/eco2_touched.txt]} {
        set in [open $run/eco2_touched.txt]
        set touched [split [string trim [read $in]] \n]
        close $in
    }
    set after [dict create {*}$summary]
    set out [open $reports/${tag}_clocks.rpt w]
    puts $out "Port budget reference (register nearest the mean clock arrival)"
    puts $out [format "%-8s %-64s %11s %11s" "" register "mean SS ps" "mean FF ps"]
    foreach {label figures} [list "base" $before ECO $after] {
        puts $out [format "%-8s %-64s %11s %11s" $label [dict get $figures port_reference] \
            [dict get $figures mean_arrival_ss_ps] [dict get $figures mean_arrival_ff_ps]]
    }
    puts $out "\nRerouted clock nets ([llength $clock_nets]): the load whose clock arrival moved most, in ps,\
        bound $bound ps on nets that the edit did not touch"
    puts $out [format "%-26s %-44s %9s %9s %9s %9s %6s %s" net load "SS before" "SS after" "FF before" "FF after" step verdict]
    foreach name $clock_nets {
        set worst {}
        set step -1
        set new_loads 0
        foreach entry $clock_pins {
            lassign $entry net pin ss ff
            if {$net ne $name} {
                continue
            }
            if {![dict exists $before_pins $pin]} {
                incr new_loads
                continue
            }
            lassign [dict get $before_pins $pin] ss_before ff_before
            set gap [expr {max(abs($ss - $ss_before), abs($ff - $ff_before))}]
            if {$gap > $step} {
                set step $gap
                set worst [list $pin $ss_before $ss $ff_before $ff]
            }
        }
        if {$step < 0} {
            error "eco2: rerouted clock net $name has no load with a figure on the base layout"
        }
        if {$name in $touched} {
            set verdict "touched by the edit, $new_loads new loads"
        } elseif {$step > $bound} {
            set verdict FAIL
            lappend clock_misses $name
        } else {
            set verdict ok
        }
        puts $out [format "%-26s %-44s %9.2f %9.2f %9.2f %9.2f %6.2f %s" $name {*}$worst $step $verdict]
    }
    close $out
    puts "eco2: port reference [dict get $before port_reference] (mean SS [dict get $before mean_arrival_ss_ps] ps)\
        -> [dict get $after port_reference] (mean SS [dict get $after mean_arrival_ss_ps] ps)"
    set out [open $run/$tag.summary a]
    puts $out "clock_nets_over_bound [llength $clock_misses]"
    close $out
}

if {[llength $clock_misses]} {
    error "eco2: rerouted clock nets [join $clock_misses {, }] moved a load's clock arrival by more than $bound ps\
        (see $reports/${tag}_clocks.rpt)"
}
if {$failing && ![info exists ::env(FLOW_TIMING_REPORT_ONLY)]} {
    error "eco2: $failing ends miss setup or hold (see $run/$tag.summary). Repair may take spare buffers (BUFx4) only."
}
