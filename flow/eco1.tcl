# Functional ECO 1: the changed cones of the patched netlist, built into the
# routed database

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $::env(FLOW_START)

# Timing at SS, TT and FF in both modes
define_corners SS TT FF
dict set corner_libs TT {}
foreach vt $vt_flavours {
    dict lappend corner_libs TT {*}[kit_libs $vt TT]
}
foreach master $macro_masters {
    dict lappend corner_libs TT $lib_dir/$master.lib
}
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
source [file join [file dirname [info script]] shift_mode.tcl]
define_scene shift_TT -mode shift -liberty [dict get $corner_libs TT]
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $dont_use
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}
set reports $run/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set scenes {SS TT FF shift_SS shift_TT shift_FF}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Placement and connections, to find what the edit changed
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

# Inputs without a net or without a driver, on signal pins
proc open_inputs {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            set driven 0
            if {$net ne "NULL"} {
                set driven [expr {[driver_of $net] ne "NULL"}]
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} {
                        set driven 1
                    }
                }
            }
            if {!$driven} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $open
}

# The edit
# Each line of the edit renames a register, or names a new register, a new
# cell or a point whose driver moves to a new cone. Sources are named as the
# layout names them: a register's output pin, a port or a macro output.
set edit {}
set in [open $::env(FLOW_EDIT)]
foreach line [split [read $in] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
        lappend edit $line
    }
}
close $in

# Registers that the patched netlist names by another cell type take its
# name first, so that the snapshot below already has it and their nets keep
# their wires. The database keeps the brackets of register names escaped.
set renamed {}
foreach line $edit {
    if {[lindex $line 0] ne "rename"} {
        continue
    }
    lassign [lrange $line 1 end] old_name new_name
    set inst [$block findInst $old_name]
    if {$inst eq "NULL" || ![$inst rename [string map {[ \\[ ] \\]} $new_name]]} {
        error "eco1: register $old_name cannot be renamed $new_name"
    }
    lappend renamed "$old_name -> $new_name"
}

lassign [layout_snapshot] cells_before nets_before
set wires_before [wire_snapshot]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -start_incremental

proc new_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

# A new net that a port took over goes by the port's net from then on.
set ::port_nets [dict create]
proc reference_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            if {[dict exists $::port_nets $name]} {
                return [dict get $::port_nets $name]
            }
            return [new_net $name]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco1: no net on port $name"
            }
            return [$bterm getNet]
        }
        register - macro {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco1: no $kind $name in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco1: $kind $name has no pin $pin"
            }
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [new_net eco1_[string map {/ _} $name]_$pin]
            }
            return [$iterm getNet]
        }
    }
    error "eco1: unknown source $reference"
}

# New registers, as the scan flops that the layout uses
# SDFH has only QN, as DFFHQN, and captures D with SE low. The cone
# script checks that the twin's output has the polarity it reads.
set added_registers {}
foreach line $edit {
    if {[lindex $line 0] ne "register"} {
        continue
    }
    lassign $line kind name master clock pins
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "eco1: no scan twin for $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco1: register $name is in the database already"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
    foreach {pin reference} $pins {
        [$flop findITerm $pin] connect [reference_net $reference]
    }
    lappend added_registers [list $flop $clock]
}

# New cells
set added_cells {}
foreach line $edit {
    if {[lindex $line 0] ne "cell"} {
        continue
    }
    lassign $line kind name master pins
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco1: no master $master"
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [reference_net $reference]
    }
    lappend added_cells $inst
}

# Points onto their new cones
# The old driver's net is kept for the sweep below. A port keeps its net,
# which takes over the loads of the new cone's last net.
set released {}
set moved_points {}
set port_buffers 0
foreach line $edit {
    if {[lindex $line 0] ne "connect"} {
        continue
    }
    lassign [lrange $line 1 end] kind name pin reference
    set net [reference_net $reference]
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco1: no net on port $name"
        }
        set port_net [$bterm getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend released [$iterm getInst]
                $iterm disconnect
            }
        }
        lassign $reference source_kind source_name
        if {$source_kind eq "net" && ![dict exists $::port_nets $source_name]} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $port_net
            }
            dict set ::port_nets $source_name $port_net
            odb::dbNet_destroy $net
        } else {
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco1_port_buffer_$port_buffers]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
            lappend added_cells $buffer
            incr port_buffers
        }
        lappend moved_points "port $name"
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no $kind $name in the database"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old_net ne "NULL"} {
        set driver [driver_of $old_net]
        if {$driver ne "NULL"} {
            lappend released [$driver getInst]
        }
    }
    lappend moved_points "$kind $name/$pin"
}

# Cells that drive nothing any more
# Registers, macros, clock gates, clock-tree cells, tie cells and the
# scan_en tree always stay.
proc kept {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE|TAPCELL)} [$master getName]]} {
        return 1
    }
    if {[regexp {^scan_(en|out)_buffer_} [$inst getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Names rather than handles go round, because a cell can be released twice.
set removed {}
set work [lsort -unique [lmap inst $released { $inst getName }]]
while {[llength $work]} {
    set inst [$block findInst [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$inst eq "NULL" || [kept $inst]} {
        continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
            set loaded 1
        }
    }
    if {$loaded} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    lappend removed [format "%-60s %s" [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net [lsort -unique $inputs] {
        if {[load_count $net] > 0} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        } elseif {[[$driver getInst] getName] ni $work} {
            lappend work [[$driver getInst] getName]
        }
    }
}

# First places
# A new cell starts at the mean of what it reads from and what it drives,
# ports included, with the new cells moving in a few rounds towards each
# other. Only the driver of an input counts, not that net's other loads.
set new_insts [concat [lmap entry $added_registers { lindex $entry 0 }] $added_cells]
set is_new [dict create]
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}

proc port_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Neighbours as {new NAME} or {fixed X Y}
proc neighbours {inst is_new} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set others {}
        set ports {}
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend others [$other getInst]
                }
            }
            set ports [$net getBTerms]
        } else {
            set driver [driver_of $net]
            if {$driver ne "NULL"} {
                lappend others [$driver getInst]
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    lappend ports $bterm
                }
            }
        }
        foreach other $others {
            if {[dict exists $is_new [$other getName]]} {
                lappend found [list new [$other getName]]
            } else {
                lappend found [list fixed {*}[center $other]]
            }
        }
        foreach bterm $ports {
            lappend found [list fixed {*}[port_center $bterm]]
        }
    }
    return $found
}

set place [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set x 0
        set y 0
        set count 0
        foreach entry [neighbours $inst $is_new] {
            lassign $entry kind other_x other_y
            if {$kind eq "new"} {
                if {![dict exists $place $other_x]} {
                    continue
                }
                lassign [dict get $place $other_x] other_x other_y
            }
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr count
        }
        if {$count} {
            dict set place [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}
set core [$block getCoreArea]
foreach inst $new_insts {
    if {![dict exists $place [$inst getName]]} {
        dict set place [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
    lassign [dict get $place [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Clocks of the new flops
# A new flop takes the clock-tree leaf of the nearest flop under its own
# clock gate, or under the clock port where it has none, so that its clock
# arrives as its neighbours' does.
proc port_net {name} {
    [[ord::get_db_block] findBTerm $name] getNet
}

proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    for {set at 0} {$at < [llength $nets]} {incr at} {
        foreach iterm [[lindex $nets $at] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && $out ni $nets} {
                    lappend nets $out
                }
            }
        }
    }
    return $sinks
}

set clocked {}
foreach entry $added_registers {
    lassign $entry flop clock
    lassign $clock kind name
    if {$kind eq "gate"} {
        set gate [$block findInst $name]
        if {$gate eq "NULL"} {
            error "eco1: no clock gate $name in the database"
        }
        set root [[$gate findITerm GCLK] getNet]
    } else {
        set root [port_net $name]
    }
    lassign [dict get $place [$flop getName]] x y
    set leaf $root
    set best_distance -1
    foreach sink [tree_sinks $root] {
        if {[dict exists $is_new [$sink getName]]} {
            continue
        }
        lassign [center $sink] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set leaf [[$sink findITerm CLK] getNet]
            set best_distance $distance
        }
    }
    [$flop findITerm CLK] connect $leaf
    lappend clocked [format "%-50s %s %s, leaf %s" [$flop getName] $kind $name [$leaf getName]]
}

# Scan chains as stitched
# A chain runs from scan_in[i] through SI and QN, with buffers and
# inverters between flops, to scan_out[i].
set chain_count 16

# The next SI on a chain from a net, through buffers and inverters, or the
# input of the scan output's buffer at the end of the chain
proc next_scan_pin {net} {
    set nets [list $net]
    for {set at 0} {$at < [llength $nets]} {incr at} {
        foreach iterm [[lindex $nets $at] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out eq "NULL"} {
                    continue
                }
                foreach bterm [$out getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} {
                        return $iterm
                    }
                }
                if {$out ni $nets} {
                    lappend nets $out
                }
            }
        }
    }
    return NULL
}

proc next_flop {net} {
    set iterm [next_scan_pin $net]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SI"} {
        return ""
    }
    $iterm getInst
}

proc chains {count} {
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        set chain {}
        set flop [next_flop [port_net scan_in\[$index\]]]
        while {$flop ne ""} {
            lappend chain $flop
            set flop [next_flop [[$flop findITerm QN] getNet]]
            if {[llength $chain] > 100000} {
                error "eco1: chain $index loops"
            }
        }
        lappend result $chain
    }
    return $result
}

set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
set chains_before [chains $chain_count]
set lengths_before [lmap chain $chains_before { llength $chain }]
set chained [tcl::mathop::+ {*}$lengths_before]
if {$chained != $flop_count - [llength $added_registers]} {
    error "eco1: the chains hold $chained flops, the database [expr {$flop_count - [llength $added_registers]}]"
}

# First stages of the reset synchronizer, whose second stage must stay
# right behind them
set reset_nets [list [port_net rst_n]]
for {set at 0} {$at < [llength $reset_nets] && $at < 16} {incr at} {
    foreach iterm [[lindex $reset_nets $at] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend reset_nets [[$inst findITerm Y] getNet]
        }
    }
}
set first_stages {}
foreach chain $chains_before {
    foreach flop $chain {
        if {[[$flop findITerm D] getNet] in $reset_nets} {
            lappend first_stages [$flop getName]
        }
    }
}

# New flops onto the chains
# Each goes right behind the nearest flop on its own clock leaf, in a chain
# that it leaves within two flops of the shortest one, and takes that flop's
# scan_en leaf. The shift from a flop on the same leaf sees no skew, and the
# shift out to the old successor sees what that flop's did.
set lengths $lengths_before
set chain_of [dict create]
set index 0
foreach chain $chains_before {
    foreach flop $chain {
        dict set chain_of [$flop getName] $index
    }
    incr index
}
set insertions {}
foreach entry $added_registers {
    set flop [lindex $entry 0]
    set leaf [[$flop findITerm CLK] getNet]
    lassign [dict get $place [$flop getName]] x y
    set best ""
    foreach same_leaf {1 0} {
        set best_distance -1
        for {set index 0} {$index < $chain_count} {incr index} {
            set trial [lreplace $lengths $index $index [expr {[lindex $lengths $index] + 1}]]
            if {[tcl::mathfunc::max {*}$trial] - [tcl::mathfunc::min {*}$trial] > 2} {
                continue
            }
            foreach other [lindex $chains_before $index] {
                if {[$other getName] in $first_stages || ($same_leaf && [[$other findITerm CLK] getNet] ne $leaf)} {
                    continue
                }
                lassign [center $other] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "eco1: no chain takes [$flop getName]"
    }
    set chain_index [dict get $chain_of [$best getName]]
    set successor [next_scan_pin [[$best findITerm QN] getNet]]
    if {$successor eq "NULL"} {
        error "eco1: no successor on the chain behind [$best getName]"
    }
    set from [$successor getNet]
    $successor disconnect
    if {[[$flop findITerm QN] getNet] eq "NULL"} {
        [$flop findITerm QN] connect [new_net eco1_scan_[$flop getName]]
    }
    $successor connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $from
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    lset lengths $chain_index [expr {[lindex $lengths $chain_index] + 1}]
    dict set chain_of [$flop getName] $chain_index
    lappend insertions [format "%-50s chain %2d, behind %s%s (%.1f um away)" [$flop getName] $chain_index \
        [$best getName] [expr {$same_leaf ? " on its leaf" : ""}] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# Checks of the netlist
set open_after [open_inputs]
if {$open_after ne {}} {
    error "eco1: [llength $open_after] inputs without a driver, such as [lrange $open_after 0 4]"
}
set chains_after [chains $chain_count]
set lengths_after [lmap chain $chains_after { llength $chain }]
set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
if {[tcl::mathop::+ {*}$lengths_after] != $flop_count} {
    error "eco1: the chains hold [tcl::mathop::+ {*}$lengths_after] flops, the database $flop_count"
}
if {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after] > 2} {
    error "eco1: chain lengths $lengths_after"
}

# Legal places
# Every cell that was there before is locked, so the placer only moves the
# new ones.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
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
        continue
    }
    lassign [dict get $cells_before $name] old_master old_x old_y
    if {$master ne $old_master} {
        lappend resized [format "%-60s %-28s %s" $name $old_master $master]
        lappend touched $name
    }
    if {$x != $old_x || $y != $old_y} {
        lappend moved [format "%-60s %9.3f %9.3f -> %9.3f %9.3f" $name \
            [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        lappend touched $name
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
global_route -end_incremental -congestion_report_file $reports/congestion_eco1.rpt

# Detailed routing
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the edit never touched. Those nets lose their wires too and the route
# runs again.
set route_command [list detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/eco1_drc.rpt -verbose 1]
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
        error "eco1: DRT-1231 names no pin that could be found: $message"
    }
    puts "eco1: routing again after DRT-1231 on [llength $blocked] nets"
    global_route -start_incremental
    destroy_wires $blocked
    global_route -end_incremental
}
set antennas [check_antennas -report_file $reports/eco1_antenna.rpt]

set wires_after [wire_snapshot]
set rerouted {}
dict for {name shape} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shape} {
        lappend rerouted $name
    }
}

# Change report
set out [open $reports/eco1_changes.rpt w]
puts $out "Renamed registers ([llength $renamed])"
puts $out [join $renamed \n]
puts $out "\nPoints moved to new cones ([llength $moved_points])"
puts $out [join $moved_points \n]
puts $out "\nAdded cells ([llength $added]): name, master, x and y in um"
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

set out [open $reports/eco1_chains.rpt w]
puts $out "Chain lengths before: $lengths_before"
puts $out "Chain lengths after:  $lengths_after"
puts $out "\nNew flops on the chains ([llength $insertions])"
puts $out [join $insertions \n]
puts $out "\nClocks of the new flops ([llength $clocked])"
puts $out [join $clocked \n]
close $out

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run/eco1.spef
foreach scene $scenes {
    read_spef -corner $scene $run/eco1.spef
}
source [file join [file dirname [info script]] port_budgets.tcl]

proc failing_ends {path_delay scene} {
    with_output_to_variable text {
        report_checks -path_delay $path_delay -scenes $scene -format end -slack_max 0 -group_path_count 100000 -digits 1
    }
    regexp -all {\(VIOLATED\)} $text
}

set summary [list result "[llength $moved_points] points moved, [llength $added] cells added, [llength $removed] removed"]
lappend summary registers_renamed [llength $renamed] cells_added [llength $added] cells_removed [llength $removed] cells_resized [llength $resized] \
    cells_moved [llength $moved] nets_cleared [dict size $cleared] nets_rerouted [llength $rerouted] \
    antenna_violations $antennas chain_lengths [join $lengths_after ,]
foreach scene $scenes {
    set tag [string tolower $scene]
    lappend summary setup_wns_${tag}_ps [format %.1f [sta::worst_slack -max -scene $scene]] \
        setup_fail_$tag [failing_ends max $scene] \
        hold_wns_${tag}_ps [format %.1f [sta::worst_slack -min -scene $scene]] \
        hold_fail_$tag [failing_ends min $scene]
}
lappend summary max_slew [sta::max_slew_violation_count] max_cap [sta::max_capacitance_violation_count]
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {capacitance slew fanout} -digits 1 > $reports/eco1_setup_ss.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $reports/eco1_hold_ff.rpt
file delete $reports/eco1_points.rpt
foreach point $moved_points {
    lassign [split [lindex $point 1] /] name pin
    if {[lindex $point 0] in {register gate}} {
        report_checks -through [get_pins $name/$pin] -path_delay min_max -scenes {SS FF} -digits 1 >> $reports/eco1_points.rpt
    }
}
foreach entry $added_registers {
    report_checks -to [get_pins [[lindex $entry 0] getName]/SI] -path_delay min -scenes {FF shift_FF} -digits 1 >> $reports/eco1_points.rpt
}

write_db $run/detail_route.odb
write_def $run/detail_route.def
write_verilog $run/eco1.v

# The summary comes last, because make takes it for the stage's result.
set out [open $run/eco1.summary w]
foreach {key value} $summary {
    puts $out "$key $value"
}
close $out
