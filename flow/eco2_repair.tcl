# Hold repair of the ECO 2 layout with spare buffers alone

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/eco2_route.odb
source [file join [file dirname [info script]] eco2_corners.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(20.0 * $dbu)}]
set reports $run/reports
file mkdir $reports

# An end is repaired below this hold slack, in ps. The default of 0 mends
# misses only. A larger margin serves to try the step on a layout that
# meets hold.
set margin [expr {[info exists ::env(FLOW_REPAIR_MARGIN)] ? $::env(FLOW_REPAIR_MARGIN) : 0.0}]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Hold ends below a slack in any scene, each with its worst slack and its
# pin in the database (NULL for a port)
proc hold_ends {margin} {
    set ends [dict create]
    foreach scene $::scenes {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
                dict set ends $name [list $slack [sta::sta_to_db_pin $pin]]
            }
        }
    }
    return $ends
}

extract_wires $run/eco2_repair_before.spef
set ends_before [hold_ends $margin]

# Spares that the edit used, from its own list. This step writes the whole
# list anew, so an edit run again without a change of layout, which does not
# run this step again, leaves the repair's buffers on the list.
set in [open $run/spares_used_edit.txt]
set lines [split [string trim [read $in]] \n]
close $in
set used_names [lmap line $lines { lindex $line 0 }]

# Spare buffers
# Each end below the margin gets the nearest free spare BUFx4 within the
# reach in front of its pin. A port or a clock pin is not repaired here.
set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_c\d+_buf$} [$inst getName]] && [$inst getName] ni $used_names} {
        lappend free $inst
    }
}
set inserted {}
set touched {}
if {[dict size $ends_before]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M5 0.25
    set_global_routing_layer_adjustment M6-M7 0.10
    global_route -start_incremental
}
set index 0
dict for {name end} $ends_before {
    lassign $end slack iterm
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
        error "eco2_repair: hold end $name ($slack ps) is a port or has no net, which a spare buffer cannot mend here"
    }
    set inst [$iterm getInst]
    set best ""
    set best_distance -1
    foreach spare $free {
        lassign [center $spare] x y
        lassign [center $inst] end_x end_y
        set gap [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best_distance < 0 || $gap < $best_distance} {
            set best $spare
            set best_distance $gap
        }
    }
    if {$best eq "" || $best_distance > $reach} {
        error "eco2_repair: no free spare BUFx4 within 20 um of $name ($slack ps)"
    }
    set free [lsearch -all -inline -not -exact $free $best]
    set spare_name [$best getName]
    set tie_net [[$best findITerm A] getNet]
    $tie_net setDoNotTouch 0
    $best setDoNotTouch 0
    [$best findITerm A] disconnect
    $tie_net setDoNotTouch 1
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block eco2_hold_${index}_net]
    $iterm disconnect
    [$best findITerm A] connect $net
    [$best findITerm Y] connect $delayed
    $iterm connect $delayed
    lappend touched [$net getName] [$delayed getName] [$tie_net getName]
    lassign [$best getLocation] x y
    lappend inserted [list $spare_name eco2_hold_$index $name [format %.1f $slack] \
        [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] \
        [format %.2f [expr {double($best_distance) / $dbu}]]]
    incr index
}

# Routing of the nets that the buffers cut
if {[llength $inserted]} {
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $reports/eco2_repair_drc.rpt -verbose 1
    extract_wires $run/eco2_repair_after.spef
}
set ends_after [hold_ends 0.0]

# Hold slack of each repaired end, the worst over the scenes
proc end_slack {name} {
    set worst ""
    foreach scene $::scenes {
        foreach path [find_timing_paths -path_delay min -to [get_pins $name] -scenes $scene] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
set inserted [lmap entry $inserted {
    linsert $entry 4 [format %.1f [end_slack [lindex $entry 2]]]
}]

# The hold buffers join the list of used spares, each standing for
# eco2_hold_<n>.
set out [open $run/spares_used.txt w]
foreach line $lines {
    puts $out $line
}
foreach entry $inserted {
    puts $out [lrange $entry 0 1]
}
close $out

set out [open $reports/eco2_repair.rpt w]
puts $out "Hold ends below $margin ps before repair ([dict size $ends_before])"
dict for {name end} $ends_before {
    puts $out [format "%-60s %8.1f" $name [lindex $end 0]]
}
puts $out "\nSpare buffers inserted ([llength $inserted]): spare, what it stands for, end, hold slack before and after in ps, x and y in um, distance in um"
foreach entry $inserted {
    puts $out $entry
}
puts $out "\nHold misses after repair ([dict size $ends_after])"
dict for {name end} $ends_after {
    puts $out [format "%-60s %8.1f" $name [lindex $end 0]]
}
close $out

write_db $run/eco2_repair.odb

set out [open $run/eco2_repair.summary w]
puts $out "hold_ends_repaired [dict size $ends_before]"
puts $out "spare_buffers [llength $inserted]"
puts $out "hold_misses_after [dict size $ends_after]"
close $out
