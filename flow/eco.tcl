# Timing on the routed design and repair of what fails

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
# The first round starts from the routed database. A second round starts
# from the first one's result and mends what the first left, since a mended
# end's nets are only timed on extracted wires once they are routed again.
set round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
set tag [expr {$round == 1 ? "eco" : "eco_round$round"}]
read_db $run/[expr {$round == 1 ? "detail_route" : "eco"}].odb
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
if {[info exists ::env(FLOW_ECO_HOOK)] && $::env(FLOW_ECO_HOOK) ne ""} {
    source $::env(FLOW_ECO_HOOK)
}
set reports $run/reports
file mkdir $reports
set block [ord::get_db_block]

# Extraction
# Each scene reads the SPEF with its own read_spef -corner, because a single
# read for all scenes leaves the fast corner's hold off sign-off's.
proc extract_and_time {} {
    global platform run
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $run/eco.spef
    foreach scene {SS FF shift_SS shift_FF} {
        read_spef -corner $scene $run/eco.spef
    }
    source [file join [file dirname [info script]] port_budgets.tcl]

    # Outputs that drive nothing (the full adders' CON) have no wire and stay
    # unannotated. Any other driver without parasitics stops the stage.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found \d+ unannotated} $text]} {
        error "eco: no annotation report after extraction"
    }
    set missing {}
    foreach pin [regexp -all -inline {\S+/\S+} $text] {
        set net [get_nets -of_objects [get_pins $pin]]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        if {[llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
            lappend missing $pin
        }
    }
    if {$missing ne {}} {
        error "eco: [llength $missing] loaded drivers without parasitics, such as [lrange $missing 0 4]"
    }
    if {[sta::worst_slack -max -scene SS] > 1e29 || [sta::worst_slack -min -scene FF] > 1e29} {
        error "eco: no timed endpoint"
    }
}

# Hold counts as failing below 2.5 ps, so that sign-off reads at least 2 ps
# at every corner and a metal ECO's step of about 1 ps at the port-budget
# reference cannot break it.
set ::hold_target 2.5

proc failing_ends {path_delay scene} {
    set limit [expr {$path_delay eq "min" ? $::hold_target : 0}]
    with_output_to_variable text {
        report_checks -path_delay $path_delay -scenes $scene -format end -slack_max $limit -group_path_count 100000 -digits 1
    }
    regexp -all {\((VIOLATED|MET)\)} $text
}

# Failing ends and limits, with the worst slacks in ps
proc timing_state {} {
    dict create \
        setup_fail_ss [failing_ends max SS] \
        setup_fail_shift_ss [failing_ends max shift_SS] \
        hold_fail_ss [failing_ends min SS] \
        hold_fail_ff [failing_ends min FF] \
        hold_fail_shift_ss [failing_ends min shift_SS] \
        hold_fail_shift_ff [failing_ends min shift_FF] \
        max_slew [sta::max_slew_violation_count] \
        max_cap [sta::max_capacitance_violation_count] \
        setup_wns_ss_ps [format %.1f [sta::worst_slack -max -scene SS]] \
        setup_wns_shift_ss_ps [format %.1f [sta::worst_slack -max -scene shift_SS]] \
        hold_wns_ss_ps [format %.1f [sta::worst_slack -min -scene SS]] \
        hold_wns_ff_ps [format %.1f [sta::worst_slack -min -scene FF]] \
        hold_wns_shift_ff_ps [format %.1f [sta::worst_slack -min -scene shift_FF]]
}

proc violation_count {state} {
    expr {[dict get $state setup_fail_ss] + [dict get $state setup_fail_shift_ss]
          + [dict get $state hold_fail_ss] + [dict get $state hold_fail_ff]
          + [dict get $state hold_fail_shift_ss] + [dict get $state hold_fail_shift_ff]
          + [dict get $state max_slew] + [dict get $state max_cap]}
}

proc report_violators {file} {
    set out [open $file w]
    foreach {check path_delay scene} {Setup max SS Setup max shift_SS Hold min SS Hold min FF Hold min shift_SS Hold min shift_FF} {
        with_output_to_variable text {
            report_checks -path_delay $path_delay -scenes $scene -format end -slack_max 0 -group_path_count 1000 -digits 1
        }
        puts $out "$check at $scene\n$text"
    }
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 1 }
    puts $out "Slew and capacitance\n$text"
    close $out
}

# Placement and connections, to find what repair changed
proc layout_snapshot {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    list $cells $nets
}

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

proc destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc write_summary {lines} {
    global run tag
    set out [open $run/$tag.summary w]
    foreach {key value} $lines {
        puts $out "$key $value"
    }
    close $out
}

extract_and_time
set before [timing_state]
report_violators $reports/${tag}_before.rpt
set summary {}
dict for {key value} $before {
    lappend summary before_$key $value
}

# Nothing to repair
# The routed database goes on untouched, byte for byte. The copies take the
# time of now, because file copy keeps the source's and make would then see
# them older than their stamp.
if {[violation_count $before] == 0} {
    if {$round == 1} {
        foreach kind {odb def} {
            file copy -force $run/detail_route.$kind $run/eco.$kind
            file mtime $run/eco.$kind [clock seconds]
        }
    }
    set out [open $reports/${tag}_changes.rpt w]
    puts $out "no violations, no change"
    close $out
    write_summary [list result "no violations, no change" {*}$summary]
    exit
}

lassign [layout_snapshot] cells_before nets_before
set wires_before [wire_snapshot]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -start_incremental

# Sizing
# Buffers and logic changes stay out of the first pass, so that most fixes
# keep every cell where it stands. Setup repair aims 5 ps past zero, because
# the changed cells' nets are routed again and can take a few ps back.
set setup_margin 5
set setup_fail [expr {[dict get $before setup_fail_ss] + [dict get $before setup_fail_shift_ss]}]
if {$setup_fail > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -skip_last_gasp
    set setup_fail [expr {[failing_ends max SS] + [failing_ends max shift_SS]}]
}

# Buffering
if {$setup_fail > 0 || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    repair_design
    repair_timing -setup -setup_margin $setup_margin
}

# Hold
# The hold buffers are freed for this repair alone, as behind the clock tree.
# Sign-off checks hold at every corner, so the slow one counts too. The ECO
# hook can limit the repair to the ends that miss and aim them past zero,
# since a margin on every end padded 919 ends for one miss on route 8 and a
# mended end gave back 1.9 ps when routed again on route 9.
set missed_hold_options [expr {[info exists ::missed_hold_options] ? $::missed_hold_options : {}}]
if {[failing_ends min SS] + [failing_ends min FF] + [failing_ends min shift_SS] + [failing_ends min shift_FF] > 0} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
    repair_timing -hold -hold_margin $::hold_target {*}$missed_hold_options
    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
}

source [file join [file dirname [info script]] slvt_share.tcl]
limit_slvt_share 0.32

# Legalisation of the changed cells
# Every cell that repair left alone is locked, so the placer can only move
# the new and resized ones.
lassign [layout_snapshot] cells_repaired
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
        continue
    }
    if {[dict get $cells_before $name] eq [dict get $cells_repaired $name]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Changes
lassign [layout_snapshot] cells_after nets_after
set added {}
set resized {}
set moved {}
set touched {}
dict for {name state} $cells_after {
    lassign $state master x y
    if {![dict exists $cells_before $name]} {
        lappend added [format "%-60s %-28s %9.3f %9.3f" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        lappend touched $name
        continue
    }
    lassign [dict get $cells_before $name] old_master old_x old_y
    if {$master ne $old_master} {
        lappend resized [format "%-60s %-28s %s" $name $old_master $master]
        # A swap between Vt flavours keeps the footprint and pins, so its
        # wires need not be taken off.
        if {[regsub {_(SL|R)$} $master _L] ne [regsub {_(SL|R)$} $old_master _L]} {
            lappend touched $name
        }
    }
    if {$x != $old_x || $y != $old_y} {
        lappend moved [format "%-60s %9.3f %9.3f -> %9.3f %9.3f" $name \
            [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        lappend touched $name
    }
}
set removed {}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed [format "%-60s %s" $name [lindex $state 0]]
    }
}

# Nets whose pins changed or moved lose their wires and are routed again.
set cleared [dict create]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set cleared $name 1
    }
}
foreach name [lsort -unique $touched] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set cleared [$net getName] 1
        }
    }
}
destroy_wires [dict keys $cleared]
global_route -end_incremental -congestion_report_file $reports/congestion_${tag}.rpt

# Detailed routing
# The router can stop on a pin without an access point (DRT-1231) on a net
# that repair never touched. Those nets lose their wires too and the route
# runs again.
set route_command [list detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/${tag}_drc.rpt -verbose 1]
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
        error "eco: DRT-1231 names no pin that could be found: $message"
    }
    puts "eco: routing again after DRT-1231 on [llength $blocked] nets"
    global_route -start_incremental
    destroy_wires $blocked
    global_route -end_incremental
}

set antennas [check_antennas -report_file $reports/${tag}_antenna.rpt]

# Wiring can change beyond the nets cleared here, so every net whose wires
# differ afterwards counts as rerouted.
set wires_after [wire_snapshot]
set rerouted {}
dict for {name shape} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shape} {
        lappend rerouted $name
    }
}

# Change report
set out [open $reports/${tag}_changes.rpt w]
puts $out "Added cells ([llength $added]): name, master, x and y in um"
puts $out [join $added \n]
puts $out "\nRemoved cells ([llength $removed]): name, master"
puts $out [join $removed \n]
puts $out "\nResized cells ([llength $resized]): name, old master, new master"
puts $out [join $resized \n]
puts $out "\nMoved cells ([llength $moved]): name, old and new x and y in um"
puts $out [join $moved \n]
puts $out "\nRerouted nets ([llength $rerouted])"
puts $out [join [lsort $rerouted] \n]
close $out

# Timing after
extract_and_time
set after [timing_state]
report_violators $reports/${tag}_after.rpt
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {capacitance slew fanout} -digits 1 > $reports/${tag}_setup_ss.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $reports/${tag}_hold_ff.rpt

lappend summary cells_added [llength $added] cells_removed [llength $removed] \
    cells_resized [llength $resized] cells_moved [llength $moved] \
    nets_cleared [dict size $cleared] nets_rerouted [llength $rerouted] \
    antenna_violations $antennas
dict for {key value} $after {
    lappend summary after_$key $value
}
set result [expr {[violation_count $after] == 0 ? "repaired, no violations left" : "repaired, [violation_count $after] violations left"}]
write_summary [list result $result {*}$summary]

write_db $run/eco.odb
write_def $run/eco.def
