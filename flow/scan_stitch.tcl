# Scan chain stitching

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/global_place_first.odb

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

proc net_of {inst pin} {
    [$inst findITerm $pin] getNet
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    $bterm getNet
}

# Flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# Reset synchronizer
# The first stage is the flop whose D comes from rst_n, the second the flop
# whose D comes from the first, each through buffers and inverters at most.
# The first stage must never end a chain, so the second stage is taken out
# here and stitched right behind it.
proc fanout_nets {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 4} {incr depth} {
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $nets} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc flops_fed_by {net flops} {
    set nets [fanout_nets $net]
    set found {}
    foreach flop $flops {
        if {[net_of $flop D] in $nets} {
            lappend found $flop
        }
    }
    return $found
}

set pairs {}
foreach first [flops_fed_by [port_net rst_n] $flops] {
    set seconds [flops_fed_by [net_of $first QN] $flops]
    if {[llength $seconds] != 1} {
        error "scan_stitch: synchronizer stage [$first getName] feeds [llength $seconds] flops"
    }
    dict set pairs [$first getName] [lindex $seconds 0]
}
puts "scan_stitch: [llength $flops] flops, [dict size $pairs] synchronizer pairs"
set seconds [dict values $pairs]
set free {}
foreach flop $flops {
    if {$flop ni $seconds} {
        lappend free $flop
    }
}

# Order by location
# The core is cut into 16 upright stripes with equal numbers of flops. Each
# chain climbs the west half of its stripe and comes down the east half, so
# both of its ends lie near the south edge, where its scan ports are.
set located [lsort -integer -index 1 [lmap flop $free { list $flop {*}[center $flop] }]]
set total [llength $located]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set from [expr {$index * $total / $chain_count}]
    set to [expr {($index + 1) * $total / $chain_count - 1}]
    set stripe [lrange $located $from $to]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set chain {}
    foreach entry [concat $up $down] {
        set flop [lindex $entry 0]
        lappend chain $flop
        if {[dict exists $pairs [$flop getName]]} {
            lappend chain [dict get $pairs [$flop getName]]
        }
    }
    lappend chains $chain
}

# Stitch
# Chain i runs from scan_in[i] to scan_out[i]. The tie-low driver of each
# scan output from synthesis is taken off the port: a buffer that drove the
# port is kept and fed from the last flop, a tie cell is replaced by one.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach chain $chains {
    [[lindex $chain 0] findITerm SI] connect [port_net scan_in\[$index\]]
    for {set position 1} {$position < [llength $chain]} {incr position} {
        set previous [lindex $chain [expr {$position - 1}]]
        [[lindex $chain $position] findITerm SI] connect [net_of $previous QN]
    }
    set last_net [net_of [lindex $chain end] QN]
    set out_net [port_net scan_out\[$index\]]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set tie_net [net_of $driver A]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $last_net
    } else {
        if {$driver ne "NULL"} {
            odb::dbInst_destroy $driver
        }
        set driver [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
        [$driver findITerm A] connect $last_net
        [$driver findITerm Y] connect $out_net
        set tie_net NULL
    }
    lassign [center [lindex $chain end]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    incr index
}
set lengths [lmap chain $chains { llength $chain }]
puts "scan_stitch: chain lengths $lengths"

# scan_en tree
# Every SE pin is grouped with its neighbours, 48 to a leaf buffer, and the
# leaves are grouped again until one level fits on the port.
set leaf_size 48
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set scan_en_net [port_net scan_en]
set loads [lmap flop $flops { $flop findITerm SE }]
foreach iterm [$scan_en_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set level 0
while {[llength $loads] > $leaf_size} {
    set located [lsort -integer -index 1 [lmap iterm $loads { list $iterm {*}[center [$iterm getInst]] }]]
    set groups [expr {([llength $located] + $leaf_size - 1) / $leaf_size}]
    set columns [expr {max(1, int(sqrt($groups)))}]
    set per_column [expr {([llength $located] + $columns - 1) / $columns}]
    set drivers {}
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lrange $located [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        set slice [lsort -integer -index 2 $slice]
        for {set start 0} {$start < [llength $slice]} {incr start $leaf_size} {
            set group [lrange $slice $start [expr {$start + $leaf_size - 1}]]
            set name scan_en_buffer_${level}_[llength $drivers]
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm Y] connect $net
            set x 0
            set y 0
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $net
                set x [expr {$x + [lindex $entry 1]}]
                set y [expr {$y + [lindex $entry 2]}]
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend drivers [$buffer findITerm A]
        }
    }
    set loads $drivers
    incr level
}
foreach iterm $loads {
    $iterm connect $scan_en_net
}
puts "scan_stitch: scan_en tree of $level levels"

write_db $run/scan_stitch.odb
write_def $run/scan_stitch.def
