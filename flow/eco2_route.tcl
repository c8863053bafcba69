# Detailed routing of the nets that the ECO 2 edit touched

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/eco2_edit.odb
set block [ord::get_db_block]
set reports $run/reports
file mkdir $reports

proc wire_snapshot {} {
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set wires [$net getName] [list [$wire getLength] [$wire count]]
        }
    }
    return $wires
}

# Detailed routing
# Only the nets that lost their wires in the edit are routed. The router can
# stop on a pin without an access point (DRT-1231) on a net that the edit
# never touched. Those nets lose their wires too and the route runs again.
set route_command [list detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/eco2_drc.rpt -verbose 1]
for {set attempt 1} {1} {incr attempt} {
    if {![catch $route_command message]} {
        break
    }
    if {$attempt == 3 || ![string match *DRT-1231* $message]} {
        error $message
    }
    set blocked {}
    foreach word [regexp -all -inline {[^\s'"]+/[^\s'"]+} $message] {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend blocked [[$iterm getNet] getName]
        }
    }
    if {$blocked eq {}} {
        error "eco2: DRT-1231 names no pin that could be found: $message"
    }
    puts "eco2: routing again after DRT-1231 on [llength $blocked] nets"
    global_route -start_incremental
    foreach name $blocked {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}
set antennas [check_antennas -report_file $reports/eco2_antenna.rpt]

# Nets routed again, against the base layout's wires
set wires_before [dict create]
set in [open $run/eco2_wires_before.txt]
while {[gets $in line] >= 0} {
    dict set wires_before [lindex $line 0] [lrange $line 1 2]
}
close $in
set rerouted {}
dict for {name shape} [wire_snapshot] {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shape} {
        lappend rerouted $name
    }
}
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
set out [open $reports/eco2_rerouted.rpt w]
puts $out "Nets rerouted ([llength $rerouted])"
puts $out [join [lsort $rerouted] \n]
puts $out "\nNets of two or more pins without a wire ([llength $unrouted])"
puts $out [join [lsort $unrouted] \n]
close $out

write_db $run/eco2_route.odb
write_def $run/eco2_route.def

set out [open $run/eco2_route.summary w]
puts $out "nets_rerouted [llength $rerouted]"
puts $out "nets_unrouted [llength $unrouted]"
puts $out "antenna_violations $antennas"
close $out
