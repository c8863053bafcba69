# Leakage recovery by LVT to RVT swaps

set leakage_stall_rtl [file normalize [file join [file dirname [info script]] .. rtl bank_arb.v]]

# Logic leakage at SS in mW, SRAMs left out
proc logic_leakage {} {
    with_output_to_variable text { report_power -scene SS -format json -digits 6 }
    foreach group {Total Macro} {
        set pattern [format {"%s":\s*\{[^\}]*"leakage":\s*([-0-9.e+]+)} $group]
        if {![regexp $pattern $text -> watts]} {
            error "leakage: no $group leakage in report_power"
        }
        dict set leakage $group $watts
    }
    expr {1e3 * ([dict get $leakage Total] - [dict get $leakage Macro])}
}

# RVT logic cells, counted as slvt_count counts
proc rvt_count {} {
    set rvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_R $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            incr rvt
        }
    }
    return $rvt
}

# Cells that keep their Vt
# Clock cells set the skew, and the metal-only ECO takes the spares by their
# masters. The stall path is kept whole, from the arbiter's stall registers
# through their combinational fanout to the registers and gates it reaches,
# since it must close in one cycle with no exception.
proc leakage_kept_cells {} {
    set block [ord::get_db_block]
    set kept [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_spare $inst] || [regexp {^(ICG|HB|TIEHI|TIELO)} $master]} {
            dict set kept [$inst getName] 1
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                dict set kept [$inst getName] 1
                break
            }
        }
    }

    set rtl [open $::leakage_stall_rtl]
    set stall_names [regexp -all -inline {\moutput\s+reg\s+(\w+_stall)\M} [read $rtl]]
    close $rtl
    set front {}
    foreach {match name} $stall_names {
        foreach cell [get_cells -quiet [list u_arb.$name u_arb.$name\$*]] {
            lappend front [sta::sta_to_db_inst $cell]
        }
    }
    if {[llength $front] == 0} {
        error "leakage: no stall registers of u_arb found"
    }
    set sources $front
    set stall [dict create]
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            if {[dict exists $stall $inst]} {
                continue
            }
            dict set stall $inst 1
            dict set kept [$inst getName] 1
            if {$inst ni $sources && [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {![$term isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lappend next [$load getInst]
                    }
                }
            }
        }
        set front $next
    }
    puts "leakage: [dict size $kept] cells keep their Vt, [dict size $stall] of them on the stall path"
    return $kept
}

# Worst setup slack of any path through the cell, over every scene
proc cell_setup_slack {inst} {
    set slack 1e30
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    return $slack
}

# On the worst path of each end under the setup bound, swapped cells go
# back slowest first until their gain covers the end's deficit. An RVT cell
# is about a quarter slower than its LVT twin at SS, so a fifth of its delay
# is counted as the gain, and a register at either end counts 5 ps for its
# clock-to-output or setup time. The next pass of timing catches what these
# estimates leave. A path with no swapped cell on it lost its slack through
# the capture clock, whose lighter RVT loads bring the edge earlier, so the
# swapped loads on the capture clock path go back.
proc setup_givebacks {bound swapped} {
    set cells {}
    foreach end [find_timing_paths -path_delay max -scenes SS -slack_max $bound -group_path_count 100000] {
        set points [get_property $end points]
        set gains [dict create]
        set previous_inst NULL
        set previous_arrival 0
        foreach point $points {
            set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
            set arrival [get_property $point arrival]
            if {$inst ne "NULL" && $inst eq $previous_inst && [dict exists $swapped $inst]} {
                dict set gains $inst [expr {0.2 * ($arrival - $previous_arrival)}]
            }
            set previous_inst $inst
            set previous_arrival $arrival
        }
        foreach point [list [lindex $points 0] [lindex $points end]] {
            set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
            if {$inst ne "NULL" && [dict exists $swapped $inst] && ![dict exists $gains $inst]} {
                dict set gains $inst 5.0
            }
        }
        if {[dict size $gains] == 0} {
            lappend cells {*}[net_neighbours [clock_path_pins $end]]
            continue
        }
        set deficit [expr {$bound - [get_property $end slack]}]
        foreach {inst gain} [lsort -real -decreasing -stride 2 -index 1 $gains] {
            if {$deficit <= 0} {
                break
            }
            lappend cells $inst
            set deficit [expr {$deficit - $gain}]
        }
    }
    return $cells
}

# Pins of the capture clock path, none for an end at a port or a
# set_max_delay
proc clock_path_pins {end} {
    set path [$end target_clk_path]
    expr {$path eq "NULL" ? {} : [$path pins]}
}

# Every cell on the nets of these pins
proc net_neighbours {pins} {
    set cells {}
    foreach pin $pins {
        foreach neighbour [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            set inst [sta::sta_to_db_inst [$neighbour instance]]
            if {$inst ne "NULL"} {
                lappend cells $inst
            }
        }
    }
    return $cells
}

# Hold gives back every swapped cell on the nets of a path under its scene's
# floor, clock paths included. An RVT load has less input capacitance, so a
# swap beside the path speeds up the launch clock or the data and costs
# hold, although no swapped cell lies on the path itself.
proc hold_givebacks {floors} {
    set cells {}
    dict for {scene floor} $floors {
        foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {$floor - 1e-3}] \
                         -group_path_count 1000] {
            lappend cells {*}[net_neighbours [concat [[$end path] pins] [clock_path_pins $end]]]
        }
    }
    return $cells
}

# Drivers of the nets that break a slew or capacitance limit
proc electrical_violators {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set cells {}
    foreach word [regexp -all -inline {\S+/\S+} $text] {
        set pin [get_pins -quiet $word]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [$driver instance]]
            if {$inst ne "NULL"} {
                lappend cells $inst
            }
        }
    }
    return $cells
}

proc timing_figures {} {
    dict create \
        setup_ss [sta::worst_slack -max -scene SS] \
        hold_ss [sta::worst_slack -min -scene SS] \
        hold_ff [sta::worst_slack -min -scene FF] \
        hold_shift_ss [sta::worst_slack -min -scene shift_SS] \
        hold_shift_ff [sta::worst_slack -min -scene shift_FF] \
        slew [sta::max_slew_violation_count] \
        cap [sta::max_capacitance_violation_count]
}

# LVT cells go to their RVT twins in rounds. Each round takes the cells by
# the setup slack of their worst path, and cells that share that path (the
# same slack) take at most one swap for each step of slack above the bound,
# so that a long path is not pushed under it at once. After each round the
# checks are timed again, and swaps go back to LVT, for good, until no path
# lies under the setup bound, no hold path under the hold figures that the
# stage started from, and no net breaks a slew or capacitance limit that
# held before.
proc recover_leakage {bound {step 10.0} {rounds 40}} {
    set db [ord::get_db]
    set leakage_before [logic_leakage]
    set start [timing_figures]
    set hold_floors [dict create]
    foreach scene {SS FF shift_SS shift_FF} {
        set floor [sta::worst_slack -min -scene $scene]
        if {$floor < 1e29} {
            dict set hold_floors $scene $floor
        }
    }
    puts [format "leakage: before, logic leakage %.4f mW at SS, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
        $leakage_before [dict get $start setup_ss] [dict get $start hold_ff]]

    set kept [leakage_kept_cells]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $name] || [dict exists $kept [$inst getName]]
            || [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        # The kit's RVT XOR2 and XNOR2 at FF add a non-unate arc that the SS
        # view lacks. The flow passes it by and sign-off reads it, so these
        # stay LVT to keep hold at FF the same in both.
        if {[regexp {^X(N)?OR2} $name]} {
            continue
        }
        set twin [$db findMaster [regsub {_L$} $name _R]]
        if {$twin ne "NULL"} {
            lappend candidates [list $inst [$inst getMaster] $twin]
        }
    }
    puts "leakage: [llength $candidates] LVT cells can take an RVT twin"

    set swapped [dict create]
    set refused [dict create]
    set total_swapped 0
    set total_back 0
    for {set round 1} {$round <= $rounds} {incr round} {
        # Cells by the slack of their worst path, widest first within a path
        set paths [dict create]
        foreach candidate $candidates {
            set inst [lindex $candidate 0]
            if {[dict exists $swapped $inst] || [dict exists $refused $inst]} {
                continue
            }
            set slack [cell_setup_slack $inst]
            if {$slack < $bound + $step || $slack > 1e29} {
                continue
            }
            dict lappend paths [format %.3f $slack] [list [[lindex $candidate 1] getWidth] $candidate]
        }
        set picked {}
        dict for {slack members} $paths {
            set allowance [expr {int(($slack - $bound) / $step)}]
            foreach member [lrange [lsort -integer -decreasing -index 0 $members] 0 [expr {$allowance - 1}]] {
                lappend picked [lindex $member 1]
            }
        }
        if {[llength $picked] == 0} {
            break
        }
        set this_round [dict create]
        foreach candidate $picked {
            lassign $candidate inst lvt rvt
            if {[$inst swapMaster $rvt]} {
                dict set swapped $inst $candidate
                dict set this_round $inst 1
            }
        }

        # Swaps back until every check holds
        set back 0
        while {1} {
            set suspects [setup_givebacks $bound $swapped]
            lappend suspects {*}[hold_givebacks $hold_floors]
            if {[sta::max_slew_violation_count] > [dict get $start slew]
                || [sta::max_capacitance_violation_count] > [dict get $start cap]} {
                lappend suspects {*}[electrical_violators]
            }
            set returned 0
            foreach inst [lsort -unique $suspects] {
                if {![dict exists $swapped $inst]} {
                    continue
                }
                lassign [dict get $swapped $inst] inst lvt rvt
                $inst swapMaster $lvt
                dict unset swapped $inst
                dict set refused $inst 1
                incr returned
            }
            if {$returned == 0} {
                break
            }
            incr back $returned
        }
        incr total_swapped [dict size $this_round]
        incr total_back $back
        puts [format "leakage: round %d, %d swapped, %d swapped back, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
            $round [dict size $this_round] $back [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene FF]]
    }

    set end [timing_figures]
    set leakage_after [logic_leakage]
    puts [format "leakage: after, %d cells swapped, %d swapped back, %d RVT cells" $total_swapped $total_back [dict size $swapped]]
    puts [format "leakage: logic leakage %.4f mW at SS before, %.4f mW after (%.1f%% less)" \
        $leakage_before $leakage_after [expr {100.0 * (1 - $leakage_after / $leakage_before)}]]
    foreach key {setup_ss hold_ss hold_ff hold_shift_ss hold_shift_ff slew cap} {
        puts [format "leakage: %-14s %10.1f before %10.1f after" $key [dict get $start $key] [dict get $end $key]]
    }
}
