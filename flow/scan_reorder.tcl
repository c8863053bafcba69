# Scan chain order by clock leaf

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/clock_tree.odb

set block [ord::get_db_block]
set chain_count 16

# Each chain keeps its flops, but within it the flops that share a leaf of
# the clock tree now follow one another. A shift from one flop to the next
# then crosses a leaf boundary only once per group, and the hold check on
# SI sees the skew of one leaf buffer instead of that between two branches
# of the tree, which at FF with the 5% derates cost up to 45 ps per flop.

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    [[ord::get_db_block] findBTerm $name] getNet
}

# Wire between neighbours on a chain, in um
proc hop_length {chain} {
    set total 0
    lassign [center [lindex $chain 0]] at_x at_y
    foreach flop [lrange $chain 1 end] {
        lassign [center $flop] x y
        set total [expr {$total + abs($x - $at_x) + abs($y - $at_y)}]
        set at_x $x
        set at_y $y
    }
    expr {double($total) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# The flop whose SI a net reaches, through buffers and inverters, the clock
# inverters among them, which repair also uses on data nets. The walk has no
# depth limit, because repair can bury the next SI deep in the buffer tree
# of a flop with many functional loads.
proc next_flop {net} {
    set nets [list $net]
    for {set position 0} {$position < [llength $nets]} {incr position} {
        foreach iterm [[lindex $nets $position] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && $out ni $nets} {
                    lappend nets $out
                }
            }
        }
    }
    return ""
}

# The driver of a scan output
proc scan_out_driver {index} {
    foreach iterm [[port_net scan_out\[$index\]] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "scan_reorder: scan_out\[$index\] has no driver"
}

# Chains as stitched
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain {}
    set flop [next_flop [port_net scan_in\[$index\]]]
    while {$flop ne ""} {
        lappend chain $flop
        set flop [next_flop [[$flop findITerm QN] getNet]]
        if {[llength $chain] > 100000} {
            error "scan_reorder: chain $index loops"
        }
    }
    lappend chains $chain
}
set chained 0
set lengths {}
foreach chain $chains {
    incr chained [llength $chain]
    lappend lengths [llength $chain]
}
set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
        incr flop_count
    }
}
if {$chained != $flop_count} {
    error "scan_reorder: the chains hold $chained flops ($lengths), the design $flop_count"
}

# Reset synchronizer pairs stay together, first stage ahead. The first
# stage is the flop whose D comes from rst_n through buffers at most.
set reset_nets [list [port_net rst_n]]
for {set position 0} {$position < [llength $reset_nets] && $position < 16} {incr position} {
    foreach iterm [[lindex $reset_nets $position] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend reset_nets [[$inst findITerm Y] getNet]
        }
    }
}

set reordered {}
set length_before 0
set length_after 0
set crossings_before 0
set crossings_after 0
foreach chain $chains {
    set pairs {}
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
        set flop [lindex $chain $position]
        if {[[$flop findITerm D] getNet] in $reset_nets} {
            dict set pairs [$flop getName] [lindex $chain [expr {$position + 1}]]
        }
    }
    set seconds [dict values $pairs]
    set previous ""
    foreach flop $chain {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr crossings_before
        }
        set previous $leaf
    }

    # Units: a flop, or a synchronizer pair
    set units {}
    foreach flop $chain {
        if {$flop in $seconds} {
            continue
        }
        set unit [list $flop]
        if {[dict exists $pairs [$flop getName]]} {
            lappend unit [dict get $pairs [$flop getName]]
        }
        lassign [center $flop] x y
        lappend units [list $unit [[$flop findITerm CLK] getNet] $x $y]
    }

    # Nearest neighbour from the scan input, where a step to another leaf
    # costs as much as 20 um of wire. A leaf's flops are then taken together
    # before the chain moves on, and the hops stay short.
    set penalty [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
    set port_box [[lindex [[$block findBTerm scan_in\[[llength $reordered]\]] getBPins] 0] getBBox]
    set at_x [$port_box xMin]
    set at_y [$port_box yMin]
    set leaf ""
    set order {}
    while {[llength $units]} {
        set best 0
        set best_cost -1
        set position 0
        foreach entry $units {
            lassign $entry unit unit_leaf x y
            set cost [expr {abs($x - $at_x) + abs($y - $at_y) + ($unit_leaf eq $leaf ? 0 : $penalty)}]
            if {$best_cost < 0 || $cost < $best_cost} {
                set best $position
                set best_cost $cost
            }
            incr position
        }
        lassign [lindex $units $best] unit leaf at_x at_y
        set units [lreplace $units $best $best]
        lappend order {*}$unit
    }
    set previous ""
    foreach flop $order {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr crossings_after
        }
        set previous $leaf
    }
    if {[llength $order] != [llength $chain]} {
        error "scan_reorder: chain of [llength $chain] flops became [llength $order]"
    }
    set length_before [expr {$length_before + [hop_length $chain]}]
    set length_after [expr {$length_after + [hop_length $order]}]
    lappend reordered $order
}

# Stitch again
# Buffers that fed only SI pins are left without loads and go.
set index 0
foreach chain $reordered {
    set from [port_net scan_in\[$index\]]
    foreach flop $chain {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $from
        set from [[$flop findITerm QN] getNet]
    }
    set driver [scan_out_driver $index]
    set input [$driver findITerm A]
    $input disconnect
    $input connect $from
    lassign [center [lindex $chain end]] x y
    $driver setLocation $x $y
    incr index
}

set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [is_spare $inst]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            incr removed
            set again 1
        }
    }
}
puts [format "scan_reorder: leaf crossings %d before, %d after, hops %.0f um before, %.0f um after, %d idle buffers removed" \
    $crossings_before $crossings_after $length_before $length_after $removed]
detailed_placement

write_db $run/scan_reorder.odb
write_def $run/scan_reorder.def
