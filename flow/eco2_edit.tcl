# Metal-only ECO 2: the mapped cones joined onto free spare cells of the
# routed database

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $::env(FLOW_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(20.0 * $dbu)}]
set reports $run/reports
file mkdir $reports

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {value} {
    format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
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

proc port_net {name} {
    [[ord::get_db_block] findBTerm $name] getNet
}

# Placement and connections, to find what the edit changed
proc layout_snapshot {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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
# Each line pairs a register's layout name with the name that synthesis now
# gives it, names a new register or a new cell with the spare kind it takes,
# or a point whose driver moves to a new cone. Sources are named as the
# patched netlist names them: a register's or a base cell's output pin, a
# port or a macro output.
set edit {}
set in [open $::env(FLOW_EDIT)]
foreach line [split [read $in] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
        lappend edit $line
    }
}
close $in

# No cell is renamed, because the sign-off's frozen figures count a renamed
# cell as one removed and one added. A register that synthesis named anew
# keeps its layout name, and the edit finds it through this table.
set layout_name [dict create]
set renamed {}
foreach line $edit {
    if {[lindex $line 0] ne "rename"} {
        continue
    }
    lassign [lrange $line 1 end] old_name new_name
    if {[$block findInst $old_name] eq "NULL"} {
        error "eco2: register $old_name is not in the database"
    }
    dict set layout_name $new_name $old_name
    lappend renamed "$new_name is $old_name"
}

# A cell of the edit by its name in the patched netlist: a new cell on its
# spare, a register under its layout name, or a base cell
proc find_cell {name} {
    if {[dict exists $::taken $name]} {
        return [lindex [dict get $::taken $name] 0]
    }
    if {[dict exists $::layout_name $name]} {
        set name [dict get $::layout_name $name]
    }
    [ord::get_db_block] findInst $name
}

lassign [layout_snapshot] cells_before nets_before
set out [open $run/eco2_wires_before.txt w]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        puts $out [list [$net getName] [$wire getLength] [$wire count]]
    }
}
close $out

# Incremental global route
# The router follows every connection made from here on, and routes again
# at the end the nets whose wires the edit destroys.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -start_incremental

# Free spares by master, and the tie cell of every cluster
# The tie nets are kept from repair like the spares, and are opened for the
# edit alone.
set free [dict create]
set tie_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+)_(\w+)$} [$inst getName] -> cluster role]} {
        continue
    }
    if {$role eq "tie_lo"} {
        lappend tie_cells $inst
        [[$inst findITerm L] getNet] setDoNotTouch 0
    } else {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

proc nearest_tie_net {place} {
    set best NULL
    set best_distance -1
    foreach tie $::tie_cells {
        set gap [distance [center $tie] $place]
        if {$best_distance < 0 || $gap < $best_distance} {
            set best [[$tie findITerm L] getNet]
            set best_distance $gap
        }
    }
    return $best
}

# New cells and registers, and what reads each of their output nets
set new_cells [dict create]
set readers [dict create]
foreach line $edit {
    switch [lindex $line 0] {
        register {
            lassign $line kind name master clock pins
            dict set new_cells $name [list $master $pins $clock]
            set inputs {}
        }
        cell {
            lassign $line kind name master pins
            dict set new_cells $name [list $master $pins {}]
            set inputs $pins
        }
        connect {
            lassign [lrange $line 1 end] kind name pin reference
            set inputs [list $pin $reference]
        }
        default {
            continue
        }
    }
    foreach {pin reference} $inputs {
        if {[lindex $reference 0] eq "net" && $pin ni {Y QN H}} {
            dict lappend readers [lindex $reference 1] [list [lindex $line 0] $name]
        }
    }
}

proc output_net_of {name} {
    lassign [dict get $::new_cells $name] master pins
    foreach {pin reference} $pins {
        if {$pin in {Y QN H}} {
            return [lindex $reference 1]
        }
    }
    error "eco2: new cell $name has no output"
}

# Spares for the new cells
# Cells take their spares from the points backwards, so that every cell
# knows where its loads are when it picks. Each takes the nearest free spare
# of its kind to the mean of its loads and of the base layout's cells that drive
# its inputs, within the reach. A loop through a new register is opened at
# the cell with the most loads already placed. The drivers count because a
# cone that reads a state bit near its points would otherwise draw the whole
# loop of that bit there, away from the rest of its inputs.
proc fixed_drivers {name} {
    set places {}
    foreach {pin reference} [lindex [dict get $::new_cells $name] 1] {
        if {$pin in {Y QN H} || [lindex $reference 0] ni {register macro cell}} {
            continue
        }
        set inst [find_cell [lindex $reference 1]]
        if {$inst eq "NULL"} {
            error "eco2: source $reference of $name is not in the database"
        }
        lappend places [center $inst]
    }
    return $places
}

proc placed_loads {name} {
    set loads {}
    set complete 1
    foreach reader [dict get $::readers [output_net_of $name]] {
        lassign $reader kind other
        if {$kind eq "connect" && ![dict exists $::new_cells $other]} {
            set inst [find_cell $other]
            if {$inst eq "NULL"} {
                error "eco2: point $other is not in the database"
            }
            lappend loads [center $inst]
        } elseif {[dict exists $::place_of $other]} {
            lappend loads [dict get $::place_of $other]
        } else {
            set complete 0
        }
    }
    list $complete $loads
}

proc take_spare {name loads} {
    set x 0
    set y 0
    foreach load $loads {
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
    }
    set anchor [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
    set master [lindex [dict get $::new_cells $name] 0]
    set best ""
    set best_distance -1
    foreach spare [expr {[dict exists $::free $master] ? [dict get $::free $master] : {}}] {
        set gap [distance [center $spare] $anchor]
        if {$best_distance < 0 || $gap < $best_distance} {
            set best $spare
            set best_distance $gap
        }
    }
    if {$best eq "" || $best_distance > $::reach} {
        error [format "eco2: no free %s within 20 um of the loads of %s%s. The fix needs another mapping or a functional ECO." \
            $master $name [expr {$best eq "" ? "" : " (nearest [$best getName] at [um $best_distance] um)"}]]
    }
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    dict set ::taken $name [list $best [$best getName] $best_distance $anchor]
    dict set ::place_of $name [center $best]
}

set taken [dict create]
set place_of [dict create]
set pending [dict keys $new_cells]
while {[llength $pending]} {
    set done {}
    foreach name $pending {
        lassign [placed_loads $name] complete loads
        if {$complete} {
            take_spare $name [concat $loads [fixed_drivers $name]]
            lappend done $name
        }
    }
    if {![llength $done]} {
        set most 0
        foreach name $pending {
            set loads [lindex [placed_loads $name] 1]
            if {[llength $loads] > $most} {
                set most [llength $loads]
                set first $name
                set first_loads $loads
            }
        }
        if {!$most} {
            error "eco2: the new cells $pending have no placed load"
        }
        take_spare $first [concat $first_loads [fixed_drivers $first]]
        lappend done $first
    }
    set pending [lmap name $pending {
        if {$name in $done} {
            continue
        }
        set name
    }]
}

# Used spares
# Each spare's inputs leave the tie net, and the spare keeps its name. The
# list of used spares says what each one stands for: a new register by its
# RTL name, a mapped cell by the name that the cone step gave it.
set used {}
set used_names [dict create]
dict for {name choice} $taken {
    lassign $choice spare spare_name gap anchor
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
    lassign [$spare getLocation] x y
    lappend used [list $spare_name [regsub {\$_\w+$} $name {}] [[$spare getMaster] getName] [um $x] [um $y] [um $gap]]
    dict set used_names $spare_name 1
}

proc unused_spare {inst} {
    expr {[is_spare $inst] && ![dict exists $::used_names [$inst getName]]}
}

proc new_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

proc reference_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            return [new_net $name]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco2: no net on port $name"
            }
            return [$bterm getNet]
        }
        register - macro - cell {
            set inst [find_cell $name]
            if {$inst eq "NULL"} {
                error "eco2: no $kind $name in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco2: $kind $name has no pin $pin"
            }
            if {[$iterm getNet] eq "NULL"} {
                error "eco2: $kind $name/$pin drives no net"
            }
            return [$iterm getNet]
        }
    }
    error "eco2: unknown source $reference"
}

set constants {}

# A constant zero takes no cell. It joins the tie net of the cluster nearest
# to the pin that reads it, and a constant one comes from a spare TIEHIx1.
proc constant_net {reference inst} {
    if {$reference eq "tie low"} {
        return [nearest_tie_net [center $inst]]
    }
    reference_net $reference
}

dict for {name cell} $new_cells {
    lassign $cell master pins
    set inst [find_cell $name]
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco2: $name ($master) has no pin $pin"
        }
        $iterm connect [constant_net $reference $inst]
        if {$reference eq "tie low"} {
            lappend constants [list [$inst getName]/$pin [[$iterm getNet] getName]]
        }
    }
}

# Points onto their new cones
# A point behind buffers that serve it alone is joined at the first of them,
# so that hold buffers of the old path stay in the new one.
proc buffer_head {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [load_count $net] != 1} {
            return $iterm
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return $iterm
        }
        set inst [$driver getInst]
        if {[is_spare $inst] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$net getSigType] eq "CLOCK"} {
            return $iterm
        }
        set iterm [$inst findITerm A]
    }
}

set released {}
set moved_points {}
foreach line $edit {
    if {[lindex $line 0] ne "connect"} {
        continue
    }
    lassign [lrange $line 1 end] kind name pin reference
    if {$kind eq "port"} {
        error "eco2: point port $name needs a spare buffer in front of its pin, which this stage does not place"
    }
    set inst [find_cell $name]
    if {$inst eq "NULL"} {
        error "eco2: no $kind $name in the database"
    }
    set net [constant_net $reference $inst]
    set iterm [$inst findITerm $pin]
    if {[dict exists $new_cells $name]} {
        $iterm connect $net
        lappend moved_points "$kind $name/$pin on [$inst getName]"
        continue
    }
    set head [buffer_head $iterm]
    set old_net [$head getNet]
    $head disconnect
    $head connect $net
    if {$reference eq "tie low"} {
        lappend constants [list [[$head getInst] getName]/[[$head getMTerm] getName] [$net getName]]
    }
    if {$old_net ne "NULL"} {
        set driver [driver_of $old_net]
        if {$driver ne "NULL"} {
            lappend released [[$driver getInst] getName]
        }
    }
    set joined [[$head getInst] getName]/[[$head getMTerm] getName]
    lappend moved_points "$kind [$inst getName]/$pin[expr {$joined eq "[$inst getName]/$pin" ? "" : ", joined at $joined"}]"
}

# Cells that lose their loads
# They stay where they are with their inputs on the nearest tie net and their
# outputs open, so they become spares. Registers, macros, clock gates, clock
# and scan cells, tie cells and spares are never freed.
proc kept {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst] || [regexp {^(SDF|DFF|ICG|TIE|TAPCELL|FILLER)} [$master getName]]} {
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

set freed {}
set work [lsort -unique $released]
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
    set tie_net [nearest_tie_net [center $inst]]
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        $iterm disconnect
        if {[$iterm isInputSignal]} {
            lappend inputs $net
            $iterm connect $tie_net
        } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    lappend freed [list [$inst getName] [$tie_net getName]]
    foreach net [lsort -unique $inputs] {
        if {[load_count $net] == 0 && [driver_of $net] ne "NULL"} {
            lappend work [[[driver_of $net] getInst] getName]
        }
    }
}

# Clocks of the new flops
# A new flop takes the tree leaf of the nearest flop under its own clock gate,
# or under the clock port where it has none, so that its clock arrives as its
# neighbours' does.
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

set added_registers {}
foreach line $edit {
    if {[lindex $line 0] eq "register"} {
        lappend added_registers [lindex $line 1]
    }
}
set clocked {}
foreach name $added_registers {
    set flop [find_cell $name]
    lassign [lindex [dict get $new_cells $name] 2] kind source
    if {$kind eq "gate"} {
        set gate [$block findInst $source]
        if {$gate eq "NULL"} {
            error "eco2: no clock gate $source in the database"
        }
        set root [[$gate findITerm GCLK] getNet]
    } else {
        set root [port_net $source]
    }
    set leaf ""
    set best_distance -1
    foreach sink [tree_sinks $root] {
        if {[is_spare $sink]} {
            continue
        }
        set gap [distance [center $sink] [center $flop]]
        if {$best_distance < 0 || $gap < $best_distance} {
            set leaf [[$sink findITerm CLK] getNet]
            set best_distance $gap
        }
    }
    if {$leaf eq ""} {
        error "eco2: no flop under $kind $source to take a clock leaf from"
    }
    [$flop findITerm CLK] connect $leaf
    lappend clocked [format "%-40s %s %s, leaf %s (nearest flop %s um away)" [$flop getName] $kind $source [$leaf getName] [um $best_distance]]
}

# Scan chains as stitched
# A chain runs from scan_in[i] through SI and QN, with buffers and inverters
# between flops, to scan_out[i]. Unused spare flops are on no chain.
set chain_count 16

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
                error "eco2: chain $index loops"
            }
        }
        lappend result $chain
    }
    return $result
}

proc chain_flop_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![unused_spare $inst]} {
            incr count
        }
    }
    return $count
}

set chains_before [chains $chain_count]
set lengths_before [lmap chain $chains_before { llength $chain }]
set chained [tcl::mathop::+ {*}$lengths_before]
if {$chained != [chain_flop_count] - [llength $added_registers]} {
    error "eco2: the chains hold $chained flops, the database [expr {[chain_flop_count] - [llength $added_registers]}] outside the spares"
}

# First stages of the reset synchronizer, whose second stage must stay right
# behind them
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
# that is no longer than the shortest one plus one, and takes that flop's
# scan_en net. The shift from a flop on the same leaf then sees no skew.
# Where every flop of the leaf sits on a longer chain, the nearest flop of
# any leaf on a short chain takes it, and the timing step's shift-mode hold
# covers the skew between the two leaves.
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
foreach name $added_registers {
    set flop [find_cell $name]
    set leaf [[$flop findITerm CLK] getNet]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best ""
    set best_distance -1
    foreach same_leaf {1 0} {
        for {set index 0} {$index < $chain_count} {incr index} {
            if {[lindex $lengths $index] > $shortest + 1} {
                continue
            }
            foreach other [lindex $chains_before $index] {
                if {[$other getName] in $first_stages || ($same_leaf && [[$other findITerm CLK] getNet] ne $leaf)} {
                    continue
                }
                set gap [distance [center $other] [center $flop]]
                if {$best_distance < 0 || $gap < $best_distance} {
                    set best $other
                    set best_distance $gap
                }
            }
        }
        if {$best ne ""} {
            break
        }
        puts "eco2: no flop of leaf [$leaf getName] stands on a chain of at most [expr {$shortest + 1}] flops, so $name goes behind the nearest flop of another leaf"
    }
    if {$best eq ""} {
        error "eco2: no chain of at most [expr {$shortest + 1}] flops takes $name"
    }
    set chain_index [dict get $chain_of [$best getName]]
    set successor [next_scan_pin [[$best findITerm QN] getNet]]
    if {$successor eq "NULL"} {
        error "eco2: no successor on the chain behind [$best getName]"
    }
    set from [$successor getNet]
    $successor disconnect
    $successor connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $from
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    lset lengths $chain_index [expr {[lindex $lengths $chain_index] + 1}]
    lappend insertions [format "%-40s chain %2d, behind %s on %s (%s um away)" [$flop getName] $chain_index \
        [$best getName] [expr {[[$best findITerm CLK] getNet] eq $leaf ? "its leaf" : [[[$best findITerm CLK] getNet] getName]}] \
        [um $best_distance]]
}

# Checks of the netlist
set open_after [open_inputs]
if {$open_after ne {}} {
    error "eco2: [llength $open_after] inputs without a driver, such as [lrange $open_after 0 4]"
}
set chains_after [chains $chain_count]
set lengths_after [lmap chain $chains_after { llength $chain }]
if {[tcl::mathop::+ {*}$lengths_after] != [chain_flop_count]} {
    error "eco2: the chains hold [tcl::mathop::+ {*}$lengths_after] flops, the database [chain_flop_count] outside the spares"
}
if {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after] > 2} {
    error "eco2: chain lengths $lengths_after"
}

# Changes
lassign [layout_snapshot] cells_after nets_after
set added {}
set resized {}
set moved {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added "$name [lindex $state 0]"
        continue
    }
    lassign [dict get $cells_before $name] old_master old_x old_y old_orient
    lassign $state master x y orient
    if {$master ne $old_master} {
        lappend resized "$name $old_master $master"
    }
    if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
        lappend moved "$name [um $old_x] [um $old_y] -> [um $x] [um $y]"
    }
}
set removed {}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed "$name [lindex $state 0]"
    }
}
if {[llength $added] || [llength $removed] || [llength $resized] || [llength $moved]} {
    error "eco2: the edit added [llength $added], removed [llength $removed], resized [llength $resized] and moved [llength $moved] cells"
}

# Nets whose pins changed are routed again.
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend touched $name
    }
}
set gone {}
dict for {name pins} $nets_before {
    if {![dict exists $nets_after $name]} {
        lappend gone $name
    }
}

# Wires of the touched nets
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco2.rpt
foreach tie $tie_cells {
    [[$tie findITerm L] getNet] setDoNotTouch 1
}

# Lists of used and freed cells for the floorplan check. The repair step
# writes the list of used cells that the check reads, with its buffers.
set out [open $run/spares_used_edit.txt w]
foreach entry $used {
    puts $out [lrange $entry 0 1]
}
close $out
set out [open $run/spares_freed.txt w]
foreach entry $freed {
    puts $out $entry
}
close $out
set out [open $run/spares_constants.txt w]
foreach entry $constants {
    puts $out $entry
}
close $out
set out [open $run/eco2_touched.txt w]
puts $out [join [lsort $touched] \n]
close $out

# Change report
set out [open $reports/eco2_changes.rpt w]
puts $out "Registers that synthesis named anew, under their layout names ([llength $renamed])"
puts $out [join $renamed \n]
puts $out "\nUsed spares ([llength $used]): spare, what it stands for, master, x and y in um, distance to the mean of the loads and drivers in um"
foreach entry $used {
    puts $out [format "%-22s %-32s %-22s %9s %9s %7s" {*}$entry]
}
puts $out "\nPoints moved to new cones ([llength $moved_points])"
puts $out [join $moved_points \n]
puts $out "\nConstant zeros on tie nets ([llength $constants]): pin, tie net"
puts $out [join $constants \n]
puts $out "\nFreed cells, kept in place ([llength $freed]): name, tie net"
puts $out [join $freed \n]
puts $out "\nAdded cells ([llength $added])"
puts $out "\nRemoved cells ([llength $removed])"
puts $out "\nResized cells ([llength $resized])"
puts $out "\nMoved cells ([llength $moved])"
puts $out "\nNets removed ([llength $gone])"
puts $out [join [lsort $gone] \n]
puts $out "\nNets touched ([llength $touched])"
puts $out [join [lsort $touched] \n]
close $out

set out [open $reports/eco2_chains.rpt w]
puts $out "Chain lengths before: $lengths_before"
puts $out "Chain lengths after:  $lengths_after"
puts $out "\nNew flops on the chains ([llength $insertions])"
puts $out [join $insertions \n]
puts $out "\nClocks of the new flops ([llength $clocked])"
puts $out [join $clocked \n]
close $out

write_db $run/eco2_edit.odb

set out [open $run/eco2_edit.summary w]
foreach {key value} [list spares_used [llength $used] cells_freed [llength $freed] points_moved [llength $moved_points] \
        constants_tied_low [llength $constants] registers_named_anew [llength $renamed] cells_added [llength $added] cells_removed [llength $removed] \
        cells_resized [llength $resized] cells_moved [llength $moved] nets_touched [llength $touched] \
        nets_removed [llength $gone] chain_lengths [join $lengths_after ,]] {
    puts $out "$key $value"
}
close $out
