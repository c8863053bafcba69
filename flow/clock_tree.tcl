# Clock tree

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/detail_place.odb
define_corners SS FF
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $dont_use
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}

# The platform prices clock wires at 51 ohm/um, where the trunks run on M5
# at 19. The higher figure would make the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# SRAM clock gates off the tree
# Each SRAM is clocked through a gate of its own. Left on, the gates and the
# SRAMs behind them would get a tree of their own, balanced apart from the
# registers. The gates go back on the register tree after it is built.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set driver [[[$inst findITerm clk] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "clock_tree: [$inst getName] is not clocked through a gate"
        }
        set gate [$driver getInst]
        lappend srams [list $inst $gate]
        [$gate findITerm CLK] disconnect
    }
}

# Register tree
# The gated branches are balanced against the free ones. The skew bound
# keeps the tree builder from spending skew on timing.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30 -max_slew 60
estimate_parasitics -placement

# Shared branches for gates that talk directly
# A hold check between two gated groups gets credit only for the tree that
# they share, and with 5% derates each side of an unshared 150 ps costs about
# 15 ps. Where the registers of one gate feed those of another directly or
# through one cell, both gates are hung on the same tree net. A move stays
# only if it cuts the hold TNS at FF and keeps the setup WNS at SS at 10 ps
# or what it was.
proc clock_sinks {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[string match *BUF* [[$inst getMaster] getName]] || [string match *INV* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[clock_sinks $output]
            }
        } else {
            lappend found $inst
        }
    }
    return $found
}

proc is_register {inst} {
    string match SDF* [[$inst getMaster] getName]
}

set gate_of [dict create]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![is_spare $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend gates $inst
        foreach sink [clock_sinks [[$inst findITerm GCLK] getNet]] {
            dict set gate_of $sink $inst
        }
    }
}

# The gate above a tree net, or NULL on the free tree. A gate's clock pin
# may move only between nets below the same gate, or the move would take
# its registers out from under a unit's gate.
proc gate_above {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return NULL
        }
    }
    return NULL
}

set links [dict create]
foreach gate $gates {
    foreach register [clock_sinks [[$gate findITerm GCLK] getNet]] {
        if {![is_register $register]} {
            continue
        }
        set net [[$register findITerm QN] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set load [$term getInst]
            if {[is_register $load]} {
                lappend loads $load
            } elseif {![[$load getMaster] isBlock] && [$load findITerm Y] ne "NULL" && [[$load findITerm Y] getNet] ne "NULL"} {
                foreach next [[[$load findITerm Y] getNet] getITerms] {
                    if {[$next isInputSignal] && [is_register [$next getInst]]} {
                        lappend loads [$next getInst]
                    }
                }
            }
        }
        foreach load [lsort -unique $loads] {
            if {[dict exists $gate_of $load] && [dict get $gate_of $load] ne $gate} {
                dict incr links [list $gate [dict get $gate_of $load]]
            }
        }
    }
}

proc hold_tns {} {
    estimate_parasitics -placement
    list [sta::total_negative_slack -min -scene FF] [sta::worst_slack -max -scene SS]
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
lassign [hold_tns] tns setup
set setup_floor [expr {min($setup, 10.0)}]
puts [format "clock_tree: before shared branches, hold TNS %.1f ps (FF), setup WNS %.1f ps (SS)" $tns $setup]
set pairs {}
dict for {pair count} $links {
    lappend pairs [list $count {*}$pair]
}
foreach entry [lsort -integer -decreasing -index 0 $pairs] {
    lassign $entry count launch capture
    if {$count < 32} {
        break
    }
    set launch_term [$launch findITerm CLK]
    set capture_term [$capture findITerm CLK]
    set launch_feed [$launch_term getNet]
    set capture_feed [$capture_term getNet]
    set result [format "clock_tree: %s -> %s, %d registers" [$launch getName] [$capture getName] $count]
    if {$launch_feed eq $capture_feed} {
        puts "$result, already on one net"
        continue
    }
    if {[gate_above $launch_feed] ne [gate_above $capture_feed]} {
        puts "$result, below different gates"
        continue
    }
    set best {}
    foreach {term feed} [list $launch_term $capture_feed $capture_term $launch_feed] {
        set old [$term getNet]
        $term disconnect
        $term connect $feed
        lassign [hold_tns] trial_tns trial_setup
        if {$trial_tns > $tns && $trial_setup >= $setup_floor && (![llength $best] || $trial_tns > [lindex $best 2])} {
            set best [list $term $feed $trial_tns $trial_setup]
        }
        $term disconnect
        $term connect $old
    }
    if {[llength $best]} {
        lassign $best term feed tns setup
        $term disconnect
        $term connect $feed
        puts [format "%s, %s moved to %s: hold TNS %.1f ps, setup WNS %.1f ps" $result [[$term getInst] getName] [$feed getName] $tns $setup]
    } else {
        puts "$result, left as built"
    }
}
lassign [hold_tns] tns setup
puts [format "clock_tree: after shared branches, hold TNS %.1f ps (FF), setup WNS %.1f ps (SS)" $tns $setup]

# Earlier clock for the worst launches
# The worst setup paths run from a few gated groups whose clock arrives after
# that of the registers they feed. For each gate that launches one of the 20
# worst paths at SS, we try its clock pin on each tree net above it and on the
# nets that feed the gates of the registers it reaches. A move stays only if
# it raises the setup WNS at SS by 1 ps or more and keeps the hold TNS at FF.
proc worst_setup_paths {count} {
    set found {}
    foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[get_property $start direction] eq "output" && [get_property $end direction] eq "input"} {
            lappend found [list [get_full_name [get_property $start instance]] [get_full_name [get_property $end instance]] [get_property $path slack]]
        }
    }
    return $found
}

proc tree_nets_above {net} {
    set found {}
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
        lappend found $net
    }
    return $found
}

set launches [dict create]
foreach path [worst_setup_paths 20] {
    lassign $path start end slack
    set start_inst [$block findInst $start]
    set end_inst [$block findInst $end]
    if {$start_inst eq "NULL" || $end_inst eq "NULL" || ![dict exists $gate_of $start_inst]} {
        continue
    }
    set gate [dict get $gate_of $start_inst]
    if {![dict exists $launches $gate]} {
        dict set launches $gate {}
    }
    if {[dict exists $gate_of $end_inst] && [dict get $gate_of $end_inst] ne $gate} {
        dict lappend launches $gate [[[dict get $gate_of $end_inst] findITerm CLK] getNet]
    }
}
dict for {gate captures} $launches {
    set term [$gate findITerm CLK]
    set old [$term getNet]
    set candidates [lsort -unique [concat [tree_nets_above $old] $captures]]
    set best {}
    foreach feed $candidates {
        if {$feed eq $old || [gate_above $feed] ne [gate_above $old]} {
            continue
        }
        $term disconnect
        $term connect $feed
        lassign [hold_tns] trial_tns trial_setup
        puts [format "clock_tree: early launch %s on %s: setup WNS %.1f ps, hold TNS %.1f ps" [$gate getName] [$feed getName] $trial_setup $trial_tns]
        if {$trial_setup >= $setup + 1.0 && $trial_tns >= $tns && (![llength $best] || $trial_setup > [lindex $best 1])} {
            set best [list $feed $trial_setup $trial_tns]
        }
        $term disconnect
        $term connect $old
    }
    if {[llength $best]} {
        lassign $best feed setup tns
        $term disconnect
        $term connect $feed
        puts [format "clock_tree: early launch %s moved to %s: setup WNS %.1f ps, hold TNS %.1f ps" [$gate getName] [$feed getName] $setup $tns]
    } else {
        puts [format "clock_tree: early launch %s left on %s" [$gate getName] [$old getName]]
    }
}
lassign [hold_tns] tns setup
puts [format "clock_tree: after early launches, hold TNS %.1f ps (FF), setup WNS %.1f ps (SS)" $tns $setup]

# Arrival of a rising clock edge at a pin, late side, in one scene
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "clock_tree: no clock arrival at [get_full_name $pin]"
    }
    return $late
}

# SRAM clock gates
# Each SRAM's gate goes in its pin channel, beside the clock pin, fed from an
# ungated tree net. The net is the one that brings the SRAM's edge closest
# to 30 ps (FF) before the registers' mean, of the twelve nearest nets that
# arrive 40 ps before the aim or earlier and the six earliest trunk nets,
# since the path through the gate and up the channel takes about 60 ps. The launching flop's clock-to-output then covers part of
# the 50 ps hold at the SRAM inputs, and the paths from the arbiter's
# registers into the SRAMs can spare the setup that it costs. The clock pins
# sit at the north edge, 84 um up the channels, so the wire to them counts
# and each choice is timed rather than estimated.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set target [expr {[mean_clock_arrival clk FF] - 30}]

proc gated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [gated $net]} {
        continue
    }
    set arrival [clock_arrival [get_pins [get_full_name [$driver getInst]]/Y] FF]
    lappend taps [list $net {*}[center [$driver getInst]] $arrival]
}

set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(1.3 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set gate_names {}
foreach entry $srams {
    lassign $entry inst gate
    set pin [$inst findITerm clk]
    lassign [center $pin] pin_x pin_y
    set inst_box [$inst getBBox]
    set gate_width [$gate_master getWidth]
    if {$pin_x - [$inst_box xMin] < [$inst_box xMax] - $pin_x} {
        set x [expr {[$inst_box xMin] - $halo - $gate_width}]
    } else {
        set x [expr {[$inst_box xMax] + $halo}]
    }
    # The RTL's gate is the smallest. Here it drives the macro's pin as the
    # BUFx4 of release 1.4 did, so it takes a size that can.
    if {![$gate swapMaster $gate_master]} {
        error "clock_tree: [$gate getName] could not take [$gate_master getName]"
    }
    $gate setLocation $x [expr {$pin_y - 2 * $row}]
    $gate setPlacementStatus PLACED
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    lappend gate_names [$gate getName]

    set ranked {}
    foreach tap $taps {
        lassign $tap tap_net tap_x tap_y arrival
        if {$arrival < $target - 40} {
            lappend ranked [list [expr {abs($tap_x - $x) + abs($tap_y - $pin_y)}] $tap_net]
        }
    }
    set candidates {}
    foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 11] {
        lappend candidates [lindex $candidate 1]
    }
    foreach tap [lrange [lsort -real -index 3 $taps] 0 5] {
        lappend candidates [lindex $tap 0]
    }
    set clock_pin [$gate findITerm CLK]
    set best {}
    foreach tap_net [lsort -unique $candidates] {
        $clock_pin connect $tap_net
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins [$inst getName]/clk] FF]
        if {![llength $best] || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
            set best [list $tap_net $arrival]
        }
        $clock_pin disconnect
    }
    if {![llength $best]} {
        error "clock_tree: no tree net arrives early enough for [$inst getName]"
    }
    lassign $best tap_net arrival
    $clock_pin connect $tap_net
    puts [format "clock_tree: %s gated from %s at %.1f ps (FF), aim %.1f" [$inst getName] [$tap_net getName] $arrival $target]
}
global_connect
detailed_placement
foreach name $gate_names {
    set_dont_touch [get_cells $name]
}

# Report
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set register_ff [mean_clock_arrival clk FF]
set register_ss [mean_clock_arrival clk SS]
set late {}
foreach entry $srams {
    set pin [get_pins [[lindex $entry 0] getName]/clk]
    set ahead [expr {$register_ff - [clock_arrival $pin FF]}]
    puts [format "clock_tree: %s clock %.1f ps before the registers (FF), %.1f (SS), through %s" \
        [[lindex $entry 0] getName] $ahead [expr {$register_ss - [clock_arrival $pin SS]}] [[[lindex $entry 1] getMaster] getName]]
    if {$ahead < 0} {
        lappend late [[lindex $entry 0] getName]
    }
}
# An SRAM clocked after the registers needs hold buffers on its inputs,
# which the gates were placed to avoid, so the stage stops.
if {[llength $late]} {
    error "clock_tree: [llength $late] SRAMs are clocked after the registers' mean at FF: $late"
}
puts [format "clock_tree: register mean %.1f ps (FF), %.1f ps (SS)" $register_ff $register_ss]
report_clock_skew -scenes SS
report_clock_skew -scenes FF

write_db $run/clock_tree.odb
write_def $run/clock_tree.def
