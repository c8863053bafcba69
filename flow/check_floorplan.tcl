# Placed design against the floorplan and scan plan

source [file join [file dirname [info script]] libraries.tcl]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc pass {message} {
    puts "pass: $message"
}

foreach path [list $::env(FLOW_DEF) $::env(FLOW_NETLIST) $::env(FLOW_SPARES)] {
    if {![file readable $path]} {
        puts "FAIL: cannot read $path"
        exit 1
    }
}
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(FLOW_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Utilization
# The synthesized cells, each flop at its scan twin's size, and the SRAMs
# must fill 55 to 57% of the core.
set netlist [open $::env(FLOW_NETLIST)]
set cell_area 0.0
set macro_area 0.0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> cell]} {
        continue
    }
    regsub {^DFFHQN(x\d_ASAP7_75t_\w+)$} $cell {SDFH\1} cell
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
close $netlist
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
if {$cell_area == 0 || $macro_area == 0} {
    fail "no cells or SRAMs found in $::env(FLOW_NETLIST)"
} elseif {$utilization < 55.0 || $utilization > 57.0} {
    fail [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
} else {
    pass [format "utilization %.1f%%" $utilization]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.5) > 0.01} {
    fail [format "die aspect %.3f, not 1.5" $aspect]
} else {
    pass [format "die aspect %.3f" $aspect]
}

# SRAM places and orientations
set banks {}
set others {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        if {![regexp {u_bank(\d+)} [$inst getName] -> index]} {
            fail "bank [$inst getName] has no index"
            continue
        }
        lappend banks [list $index $inst]
    } else {
        lappend others $inst
    }
}
if {[llength $banks] != 8 || [llength $others] != 2} {
    fail "expected 8 banks and 2 other SRAMs, found [llength $banks] and [llength $others]"
}
set previous_right -1
foreach entry [lsort -integer -index 0 $banks] {
    lassign $entry index inst
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set wanted [expr {$index % 2 ? "MY" : "R0"}]
    if {$orient ne $wanted} {
        fail "[$inst getName] is $orient, not $wanted"
    }
    if {[$core yMax] - [$box yMax] > 0.3 * $dbu} {
        fail "[$inst getName] is not on the north edge"
    }
    if {[$box xMin] < $previous_right} {
        fail "[$inst getName] is out of order in the bank row"
    }
    if {$index % 2 == 1 && [$box xMin] != $previous_right} {
        fail "[$inst getName] does not abut its even neighbour"
    }
    set previous_right [$box xMax]
}
foreach inst $others {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        fail "[$inst getName] is [$inst getOrient], so its pins do not face west"
    }
    if {[$core xMax] - [$box xMax] > 0.3 * $dbu} {
        fail "[$inst getName] is not on the east edge"
    }
}
if {$failures == 0} {
    pass "SRAM places and orientations"
}

# Keep-outs
# Every SRAM has a halo of 1 um at least, and no cell stands in it.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < 1.0 || [um [$halo yMin]] < 1.0 || [um [$halo xMax]] < 1.0 || [um [$halo yMax]] < 1.0} {
        fail "[$inst getName] has no halo of 1 um"
        continue
    }
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] \
        [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            if {$intruders < 5} {
                fail "[$inst getName] stands in the keep-out of $name"
            }
            incr intruders
        }
    }
}
set blockages [llength [$block getBlockages]]
if {$blockages < 5} {
    fail "$blockages placement blockages, expected one at each channel's mouth"
}
if {$intruders == 0 && $blockages >= 5} {
    pass "keep-outs round [llength $keepouts] SRAMs, $blockages channel blockages"
}

# Pin sides
set sides {smp_* left soft_* right renc_* right clk bottom rst_n bottom scan_* bottom}
set misplaced 0
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    set side ""
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} {
            set side $wanted
            break
        }
    }
    if {$side eq ""} {
        fail "port $name has no side"
        incr misplaced
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "port $name has no pin"
        incr misplaced
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set at [dict create \
        left [expr {[$box xMin] == [$die xMin]}] \
        right [expr {[$box xMax] == [$die xMax]}] \
        bottom [expr {[$box yMin] == [$die yMin]}] \
        top [expr {[$box yMax] == [$die yMax]}]]
    if {![dict get $at $side]} {
        fail "port $name is not on the $side edge"
        incr misplaced
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > 7} {
            fail "port $name is on [[$box getTechLayer] getName]"
            incr misplaced
        }
    }
}
if {$misplaced == 0} {
    pass "$signal_ports ports on their edges, at M7 or below"
}

# Routing layers
# The flow must route signals on M7 at most, and no signal wire may lie above.
set settings [open [file join [file dirname [info script]] floorplan.tcl]]
set text [read $settings]
close $settings
if {![regexp -- {set_routing_layers -signal M(\d)-M(\d)} $text -> lowest highest]} {
    fail "the floorplan script sets no signal layers"
} elseif {$lowest < 1 || $highest > 7} {
    fail "signal layers M$lowest-M$highest"
} else {
    pass "signal layers M$lowest-M$highest"
}
# Signal wires are read from the DEF's NETS section, since the database's
# wire objects give no shapes in this shell.
set high_wires 0
set in_nets 0
set def_file [open $::env(FLOW_DEF)]
while {[gets $def_file line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {(ROUTED|NEW) M(\d+) } $line -> kind level] && $level > 7} {
        incr high_wires
    }
}
close $def_file
if {$high_wires} {
    fail "signal wire segments above M7: $high_wires"
} else {
    pass "no signal wire above M7"
}

# Spares that an ECO used keep their names and stand for the cells of its
# list of used spares (spare name, then what it stands for). They count as
# functional cells, and a used spare flop as a chain flop.
set used [dict create]
if {[info exists ::env(FLOW_SPARES_USED)] && $::env(FLOW_SPARES_USED) ne ""} {
    if {![file readable $::env(FLOW_SPARES_USED)]} {
        puts "FAIL: cannot read $::env(FLOW_SPARES_USED)"
        exit 1
    }
    set list [open $::env(FLOW_SPARES_USED)]
    while {[gets $list line] >= 0} {
        if {[llength $line] != 2} {
            fail "unreadable line in $::env(FLOW_SPARES_USED): $line"
            continue
        }
        dict set used {*}$line
    }
    close $list
}
proc unused_spare {inst} {
    expr {[is_spare $inst] && ![dict exists $::used [$inst getName]]}
}

# Scan chains
# Each chain runs from scan_in[i] through SI and QN of its flops, and through
# buffers and inverters only, to scan_out[i]. Together the 16 chains hold
# every flop once, their lengths differ by 2 at most, and no chain ends on the
# first stage of the reset synchronizer.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc next_in_chain {net} {
    set nets [list $net]
    for {set position 0} {$position < [llength $nets]} {incr position} {
        set net [lindex $nets $position]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [$bterm getName]
            }
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $nets} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return ""
}
set flops {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[unused_spare $inst]} {
        continue
    }
    if {[string match SDFH* $cell]} {
        dict set flops [$inst getName] 0
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
        fail "[$inst getName] is a $cell, with no place on a chain"
    }
}
# The synchronizer's first stage is the flop whose D the reset port reaches,
# through the input buffer and any hold buffers that the flow put in between.
set reset_net [[$block findBTerm rst_n] getNet]
set first_stages {}
set reset_nets [list $reset_net]
for {set position 0} {$position < [llength $reset_nets] && $position < 16} {incr position} {
    foreach iterm [loads_of [lindex $reset_nets $position]] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend first_stages [$inst getName]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend reset_nets [$out getNet]
                }
            }
        }
    }
}
set lengths {}
for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm scan_in\[$index\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$index\] is missing"
        continue
    }
    set length 0
    set last ""
    set step [next_in_chain [$bterm getNet]]
    while {$step ne "" && ![string match scan_out* $step]} {
        set name [$step getName]
        if {![dict exists $flops $name] || [dict get $flops $name]} {
            fail "chain $index meets $name twice or off the flops"
            break
        }
        dict set flops $name 1
        incr length
        set last $name
        set step [next_in_chain [[$step findITerm QN] getNet]]
    }
    if {$step ne "scan_out\[$index\]"} {
        fail "chain $index from scan_in\[$index\] ends at '$step', not at scan_out\[$index\]"
    }
    if {$last in $first_stages} {
        fail "chain $index ends on the synchronizer's first stage $last"
    }
    lappend lengths $length
}
set unchained 0
dict for {name seen} $flops {
    if {!$seen} {
        incr unchained
    }
}
if {$unchained} {
    fail "$unchained of [dict size $flops] flops are on no chain"
}
if {[llength $lengths] == 16 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    fail "chain lengths $lengths differ by more than 2"
}
if {[llength $first_stages] == 0} {
    fail "no synchronizer stage found behind rst_n"
}
if {$unchained == 0 && [llength $lengths] == 16} {
    pass "16 chains over [dict size $flops] flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# Spare cells
# Each cluster holds the kinds of the specification's spare plan, all LVT.
# Every input is tied to the cluster's own tie-low cell, every other output
# is open, and each cell stands where the spare stage put it.
set spare_kinds {
    tie_lo TIELOx1 inv1 INVx1 inv2 INVx1 inv3 INVx1 inv4 INVx1
    nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 ao21 AO21x1
    buf BUFx4 aoi22 AOI22x1 xnor2 XNOR2x2
    flop SDFHx1 clock_gate ICGx1 aoi21 AOI21x1 oai21 OAI21x1
    ao32_1 AO32x1 ao32_2 AO32x1 tie_hi TIEHIx1
}
set reach 20.0
set spare_failures $failures
set recorded [dict create]
set record [open $::env(FLOW_SPARES)]
while {[gets $record line] >= 0} {
    if {[llength $line] != 5} {
        fail "unreadable line in $::env(FLOW_SPARES): $line"
        continue
    }
    dict set recorded [lindex $line 0] [lrange $line 1 end]
}
close $record
set clusters [dict create]
set kind_count [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
        continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $used $name]} {
        set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        dict incr kind_count $master
    }
    if {![regexp {^spare_(c\d+)_(\w+)$} $name -> cluster role] || ![dict exists $spare_kinds $role]} {
        fail "spare $name has no cluster or no kind of the plan"
        continue
    }
    if {$master ne "[dict get $spare_kinds $role]_ASAP7_75t_L"} {
        fail "spare $name is a $master, not the plan's LVT [dict get $spare_kinds $role]"
    }
    lassign [$inst getLocation] x y
    set placed [list $master [format %.3f [um $x]] [format %.3f [um $y]] [$inst getOrient]]
    if {![dict exists $recorded $name]} {
        fail "spare $name is not in the spare stage's record"
    } else {
        if {$placed ne [dict get $recorded $name]} {
            fail "spare $name is now '$placed', the spare stage put '[dict get $recorded $name]'"
        }
        dict unset recorded $name
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "spare $name is [$inst getPlacementStatus], not fixed"
    }
    if {![dict exists $used $name]} {
        dict set clusters $cluster $role $inst
    }
}

dict for {name place} $recorded {
    fail "spare $name of the spare stage is missing"
}

# Used spares join the logic: no input stays on a tie net, and the output
# drives a load.
dict for {name stands_for} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_spare $inst]} {
        fail "used spare $name (as $stands_for) is no spare cell of the layout"
        continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isInputSignal] && [string match spare_*_low [$net getName]]} {
            fail "$name/[[$iterm getMTerm] getName] of a used spare is still on [$net getName]"
        }
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set loaded 1
        }
    }
    if {!$loaded} {
        fail "used spare $name (as $stands_for) drives nothing"
    }
}

# Cells that an ECO freed keep their places and are tied to the spare tie
# net that its list of freed cells names, with their outputs open.
set freed [dict create]
if {[info exists ::env(FLOW_SPARES_FREED)] && $::env(FLOW_SPARES_FREED) ne ""} {
    set list [open $::env(FLOW_SPARES_FREED)]
    while {[gets $list line] >= 0} {
        if {[llength $line] != 2} {
            fail "unreadable line in $::env(FLOW_SPARES_FREED): $line"
            continue
        }
        dict set freed {*}$line
    }
    close $list
}
# Logic pins that an ECO holds at a constant zero are joined to a cluster's
# tie net, as the ECO's list of constants names them.
set constants [dict create]
if {[info exists ::env(FLOW_SPARES_CONSTANTS)] && $::env(FLOW_SPARES_CONSTANTS) ne ""} {
    set list [open $::env(FLOW_SPARES_CONSTANTS)]
    while {[gets $list line] >= 0} {
        if {[llength $line] != 2} {
            fail "unreadable line in $::env(FLOW_SPARES_CONSTANTS): $line"
            continue
        }
        dict set constants {*}$line
    }
    close $list
}

dict for {name tie_name} $freed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "freed cell $name is missing"
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie_name)} {
            fail "$name/[[$iterm getMTerm] getName] of a freed cell is not tied to $tie_name"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            fail "$name/[[$iterm getMTerm] getName] of a freed cell drives [$net getName]"
        }
    }
}
if {[dict size $used] || [dict size $freed]} {
    pass "ECO lists read: [dict size $used] used spares, [dict size $freed] freed cells"
}

# Ties and open outputs, cluster by cluster
set centres {}
dict for {cluster members} $clusters {
    set complete 1
    foreach {role kind} $spare_kinds {
        if {![dict exists $members $role] && ![dict exists $used spare_${cluster}_$role]} {
            fail "cluster $cluster has no $role"
            set complete 0
        }
    }
    if {!$complete} {
        continue
    }
    set tie [dict get $members tie_lo]
    set tie_net [[$tie findITerm L] getNet]
    if {$tie_net eq "NULL" || [$tie_net isSpecial]} {
        fail "spare_${cluster}_tie_lo drives no signal net"
        continue
    }
    set left 1e30
    set bottom 1e30
    set right -1e30
    set top -1e30
    dict for {role inst} $members {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                if {$net ne $tie_net} {
                    fail "$pin is not tied to spare_${cluster}_tie_lo"
                    set complete 0
                }
            } elseif {[$iterm isOutputSignal] && $role ne "tie_lo" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                fail "$pin drives [$net getName]"
                set complete 0
            }
        }
        set box [$inst getBBox]
        set left [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
    }
    foreach iterm [$tie_net getITerms] {
        set load [[$iterm getInst] getName]
        set pin $load/[[$iterm getMTerm] getName]
        if {[dict exists $constants $pin] && [dict get $constants $pin] eq [$tie_net getName]} {
            continue
        }
        if {![string match spare_${cluster}_* $load] && !([dict exists $freed $load] && [dict get $freed $load] eq [$tie_net getName])} {
            fail "[[$iterm getInst] getName] is tied to spare_${cluster}_tie_lo"
            set complete 0
        }
    }
    if {[llength [$tie_net getBTerms]]} {
        fail "spare_${cluster}_tie_lo reaches a port"
        set complete 0
    }
    if {$complete} {
        lappend centres [list [um [expr {($left + $right) / 2}]] [um [expr {($bottom + $top) / 2}]]]
    }
}

# Reach
# Every functional cell must have a complete cluster within the reach, by
# Manhattan distance between centres.
set farthest 0.0
set farthest_cell ""
set beyond 0
set functional 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [unused_spare $inst] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr functional
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest 1e30
    foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $reach} {
        incr beyond
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
}
if {[llength $centres] == 0} {
    fail "no complete spare cluster"
} elseif {$beyond} {
    fail [format "%d functional cells lie beyond %.0f um of a complete spare cluster, the farthest %s at %.1f um" $beyond $reach $farthest_cell $farthest]
} else {
    pass [format "every one of %d functional cells within %.1f um of a complete spare cluster (reach %.0f um, farthest %s)" $functional $farthest $reach $farthest_cell]
}
set kinds {}
dict for {master count} $kind_count {
    lappend kinds "[regsub {_ASAP7_75t_L$} $master {}] $count"
}
if {$failures == $spare_failures} {
    pass [format "spares: %d complete clusters, %d cells, %.1f um2 (%.2f points of core utilization); %s" \
        [llength $centres] [tcl::mathop::+ {*}[dict values $kind_count]] $spare_area \
        [expr {100 * $spare_area / $core_area}] [join [lsort $kinds] ", "]]
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
