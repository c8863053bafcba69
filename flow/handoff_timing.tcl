# Hand-off timing reports of one mode at one corner, under the standalone SDC

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
read_db $run/final.odb
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}
foreach file [dict get $corner_libs $corner] {
    read_liberty $file
}
source [file join [file dirname [info script]] rc.tcl]
read_spef $run/final.spef
read_sdc $::env(FLOW_SDC)

# Setup is reported at SS and hold at FF.
set check [dict get {SS setup FF hold} $corner]
set delay [dict get {setup max hold min} $check]
set reports $out/reports
file mkdir $reports
set name ${mode}_${corner}_$check
set title "sicd $mode mode, $check at $corner, extracted wires, [file tail $::env(FLOW_SDC)] (written by make handoff, flow/handoff_timing.tcl)"

# Interfaces
# Every port but the clock belongs to exactly one interface, so that a new
# port cannot go unreported.
set interfaces {
    smp_in      from {smp_tdata* smp_tuser smp_tlast smp_tvalid}
    smp_tready  to   smp_tready
    soft_out    to   {soft_tdata* soft_tuser* soft_tlast soft_tvalid}
    soft_tready from soft_tready
    renc_in     from {renc_tdata* renc_tlast renc_tvalid}
    renc_tready to   renc_tready
    scan_in     from scan_in*
    scan_en     from scan_en
    scan_out    to   scan_out*
    rst_n       from rst_n
}
set covered {}
foreach {interface side patterns} $interfaces {
    foreach port [get_ports $patterns] {
        lappend covered [get_full_name $port]
    }
}
set expected [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]
if {[lsort $covered] ne [lsort $expected]} {
    foreach port [lsort -unique [concat $covered $expected]] {
        set count [llength [lsearch -all -exact $covered $port]]
        if {$count != 1 || $port ni $expected} {
            puts "handoff_timing: $port is in $count interfaces"
        }
    }
    exit 1
}

# Worst paths
set channel [open $reports/$name.rpt w]
puts $channel $title
close $channel
report_worst_slack -$delay -digits 1 >> $reports/$name.rpt
report_tns -$delay -digits 1 >> $reports/$name.rpt
report_checks -path_delay $delay -group_path_count 20 -fields {capacitance slew fanout} -digits 1 >> $reports/$name.rpt

# Port paths by interface
set channel [open $reports/${name}_ports.rpt w]
puts $channel $title
close $channel
foreach {interface side patterns} $interfaces {
    set ports [get_ports $patterns]
    set channel [open $reports/${name}_ports.rpt a]
    puts $channel "\n==== $interface ($side [join $patterns])\n"
    close $channel
    report_checks -$side $ports -path_delay $delay -format end -group_path_count 1000 -endpoint_path_count 1 -digits 1 >> $reports/${name}_ports.rpt
    report_checks -$side $ports -path_delay $delay -format full_clock_expanded -fields {slew fanout} -digits 1 >> $reports/${name}_ports.rpt
}

# Clock at the port registers
# A register's latency is taken midway between its early and late arrival, as
# the port budgets take the mean over all registers.
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "handoff_timing: no rising clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

# A clock gate's enable is a port register too (soft_tready steers one), and
# its clock input is no register clock pin.
proc register_clock_pin {pin} {
    set instance [get_property $pin instance]
    set clocks [get_pins -of_objects $instance -filter "is_register_clock == 1"]
    if {![llength $clocks]} {
        set clocks [get_pins -of_objects $instance -filter "direction == input && is_clock == 1"]
    }
    if {[llength $clocks] != 1} {
        error "handoff_timing: [get_full_name $pin] has [llength $clocks] clock pins"
    }
    lindex $clocks 0
}

# Mean over the registers that the tree clocks, without the SRAMs and the
# clock gates
set tree_latencies {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [llength [get_pins -quiet -of_objects $instance -filter "direction == output && is_clock == 1"]]} {
        continue
    }
    lassign [clock_arrival $pin] early late
    lappend tree_latencies [expr {($early + $late) / 2}]
}
set mean [expr {[tcl::mathop::+ {*}$tree_latencies] / [llength $tree_latencies]}]

set port_rows {}
set clock_rows {}
set register_rows {}
foreach {interface side patterns} $interfaces {
    set ends [find_timing_paths -$side [get_ports $patterns] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
        lappend port_rows [format "%-12s %-4s %6d %10s  %s" $interface $side 0 - "no timed path"]
        lappend clock_rows [format "%-12s %9d %6d %9s %9s %9s %10s" $interface 0 0 - - - -]
        continue
    }

    # Worst path of the interface
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    set path "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
    lappend port_rows [format "%-12s %-4s %6d %10.1f  %s" $interface $side [llength $ends] [get_property $worst slack] $path]

    # Registers that the paths end or start at
    set pins {}
    foreach end $ends {
        set register_pin [get_property $end [dict get {from endpoint to startpoint} $side]]
        dict set pins [get_full_name [register_clock_pin $register_pin]] 1
    }
    set latencies {}
    set gates 0
    foreach pin [lsort -dictionary [dict keys $pins]] {
        lassign [clock_arrival [get_pins $pin]] early late
        set latency [expr {($early + $late) / 2}]
        if {[get_property [get_pins $pin] is_register_clock]} {
            lappend latencies $latency
            set kind ""
        } else {
            incr gates
            set kind " (clock gate)"
        }
        lappend register_rows [format "%-12s %8.1f %8.1f %+8.1f  %s%s" $interface $early $late [expr {$latency - $mean}] $pin $kind]
    }
    if {![llength $latencies]} {
        lappend clock_rows [format "%-12s %9d %6d %9s %9s %9s %10s" $interface 0 $gates - - - -]
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set offset [expr {abs($high - $mean) > abs($low - $mean) ? $high - $mean : $low - $mean}]
    lappend clock_rows [format "%-12s %9d %6d %9.1f %9.1f %9.1f %+10.1f" $interface [llength $latencies] $gates $low $high [expr {$high - $low}] $offset]
}

set port_table [list \
    [format "%-12s %-4s %6s %10s  %s" interface side ends "worst ps" "worst path"] \
    {*}$port_rows]
set clock_table [list \
    "Latency is midway between the early and the late arrival, offset is from the" \
    [format "mean of all registers (%.1f ps), and skew is the spread of latencies." $mean] \
    "Clock gates whose enable is a port path are counted apart and listed in the" \
    "full report." \
    "" \
    [format "%-12s %9s %6s %9s %9s %9s %10s" interface registers gates "min ps" "max ps" "skew ps" "offset ps"] \
    {*}$clock_rows]

set channel [open $reports/${mode}_${corner}_clock.rpt w]
puts $channel "sicd $mode mode at $corner, clock at the port registers (written by make handoff, flow/handoff_timing.tcl)\n"
puts $channel [join $clock_table \n]
puts $channel [format "\n%-12s %8s %8s %8s  %s" interface early late offset "clock pin"]
puts $channel [join $register_rows \n]
close $channel
report_clock_latency -digits 1 >> $reports/${mode}_${corner}_clock.rpt
report_clock_skew -$check -digits 1 >> $reports/${mode}_${corner}_clock.rpt

# Summary, the excerpt that goes next to the committed views
with_output_to_variable worst_slack { report_worst_slack -$delay -digits 1 }
with_output_to_variable total_slack { report_tns -$delay -digits 1 }
set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
with_output_to_variable worst_path {
    report_checks -to [get_property $worst endpoint] -path_delay $delay -group_path_count 1 -digits 1
}
file mkdir $out/timing
set channel [open $out/timing/$name.rpt w]
puts $channel $title
puts $channel ""
puts $channel [string trim $worst_slack]
puts $channel [string trim $total_slack]
puts $channel "\nPort paths by interface\n"
puts $channel [join $port_table \n]
puts $channel "\nClock at the port registers\n"
puts $channel [join $clock_table \n]
puts $channel "\nWorst path\n"
puts $channel [string trim $worst_path]
close $channel
