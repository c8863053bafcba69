# Spare cell clusters

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/scan_stitch.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents
# Two rows of one cluster, lower row first. The tie-low cell drives every
# spare input of its cluster, and the tie-high cell is a spare itself.
set lower_row {
    tie_lo TIELOx1 inv1 INVx1 inv2 INVx1 inv3 INVx1 inv4 INVx1
    nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 ao21 AO21x1
    buf BUFx4 aoi22 AOI22x1 xnor2 XNOR2x2
}
set upper_row {
    flop SDFHx1 clock_gate ICGx1 aoi21 AOI21x1 oai21 OAI21x1
    ao32_1 AO32x1 ao32_2 AO32x1 tie_hi TIEHIx1
}
set site_width [expr {round(0.054 * $dbu)}]
proc row_width {row} {
    set width 0
    foreach {role master} $row {
        set width [expr {$width + [[[ord::get_db] findMaster ${master}_ASAP7_75t_L] getWidth]}]
    }
    return $width
}
set cluster_width [expr {max([row_width $lower_row], [row_width $upper_row])}]
set cluster_width [expr {int(ceil(double($cluster_width) / $site_width)) * $site_width}]

# Standard-cell rows
# Rows exist only where cells may stand, since the floorplan cut them at the
# SRAM halos. Each row keeps the spans that taps and soft blockages leave.
set row_height [expr {round(0.270 * $dbu)}]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set blocked [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
}
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free spans of the row at y: the row's spans less taps, blockages and
# clusters already placed
proc free_spans {y} {
    global rows blocked blockages row_height
    set cuts {}
    if {[dict exists $blocked $y]} {
        set cuts [dict get $blocked $y]
    }
    foreach box $blockages {
        lassign $box left bottom right top
        if {$y < $top && $y + $row_height > $bottom} {
            lappend cuts [list $left $right]
        }
    }
    set free {}
    foreach span [dict get $rows $y] {
        lassign $span low high
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut_low cut_high
            if {$cut_high <= $low || $cut_low >= $high} {
                continue
            }
            if {$cut_low > $low} {
                lappend free [list $low $cut_low]
            }
            set low [expr {max($low, $cut_high)}]
        }
        if {$low < $high} {
            lappend free [list $low $high]
        }
    }
    return $free
}

# Spans free in both rows of a pair whose lower row is at y
proc pair_spans {y} {
    global rows row_height
    set upper [expr {$y + $row_height}]
    if {![dict exists $rows $y] || ![dict exists $rows $upper]} {
        return {}
    }
    set both {}
    foreach a [free_spans $y] {
        foreach b [free_spans $upper] {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$low < $high} {
                lappend both [list $low $high]
            }
        }
    }
    return $both
}

# Grid
# One cluster is aimed at the middle of every square of the grid. Where the
# middle is not free, the cluster takes the nearest free place, searched in
# rings of growing distance. A cluster that lands within half a pitch of one
# already placed is dropped, which thins the clusters that were pushed out of
# an SRAM into the same channel.
set pitch [expr {round(18.0 * $dbu)}]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

# Nearest free place to x0, y0 for a cluster's lower-left corner, by
# Manhattan distance, on the site grid
proc nearest_place {x0 y0 limit} {
    global rows site_width row_height core_left cluster_width
    set best {}
    set best_distance $limit
    foreach y [lsort -integer [dict keys $rows]] {
        set dy [expr {abs($y - $y0)}]
        if {$dy >= $best_distance} {
            continue
        }
        foreach span [pair_spans $y] {
            lassign $span low high
            set low [expr {$core_left + int(ceil(double($low - $core_left) / $site_width)) * $site_width}]
            set high [expr {$core_left + int(floor(double($high - $cluster_width - $core_left) / $site_width)) * $site_width}]
            if {$high < $low} {
                continue
            }
            set x [expr {$core_left + round(double($x0 - $core_left) / $site_width) * $site_width}]
            set x [expr {min(max($x, $low), $high)}]
            set distance [expr {abs($x - $x0) + $dy}]
            if {$distance < $best_distance} {
                set best [list $x $y]
                set best_distance $distance
            }
        }
    }
    return $best
}

set places {}
for {set y0 [expr {$core_bottom + $pitch / 2}]} {$y0 < $core_top} {incr y0 $pitch} {
    for {set x0 [expr {$core_left + $pitch / 2}]} {$x0 < $core_right} {incr x0 $pitch} {
        set place [nearest_place [expr {$x0 - $cluster_width / 2}] [expr {$y0 - $row_height}] [expr {2 * $pitch}]]
        if {$place eq ""} {
            continue
        }
        lassign $place x y
        set crowded 0
        foreach other $places {
            if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) < $pitch / 2} {
                set crowded 1
                break
            }
        }
        if {!$crowded} {
            lappend places $place
            foreach row_y [list $y [expr {$y + $row_height}]] {
                dict lappend blocked $row_y [list $x [expr {$x + $cluster_width}]]
            }
        }
    }
}

# Cells
# Every spare is LVT, fixed and kept from repair. Outputs stay open, and
# every input goes to the cluster's tie-low cell, so that no input floats and
# none sits on a rail where a metal fix could not free it.
set record [open $run/spares.txt w]
set spares {}
set index 0
foreach place $places {
    lassign $place x y
    set cluster [format c%02d $index]
    set tie_net [odb::dbNet_create $block spare_${cluster}_low]
    set inputs {}
    foreach row [list $lower_row $upper_row] row_y [list $y [expr {$y + $row_height}]] {
        set orient [lindex [lindex [dict get $rows $row_y] 0] 2]
        set cell_x $x
        foreach {role master} $row {
            set name spare_${cluster}_$role
            set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] $name]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            lappend spares $inst
            set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                } elseif {$role eq "tie_lo" && [$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                }
            }
            puts $record [format "%s %s %.3f %.3f %s" $name ${master}_ASAP7_75t_L \
                [expr {double($cell_x - [[$inst getMaster] getWidth]) / $dbu}] [expr {double($row_y) / $dbu}] $orient]
        }
    }
    foreach iterm $inputs {
        $iterm connect $tie_net
    }
    $tie_net setDoNotTouch 1
    incr index
}
close $record
global_connect

# Kept from repair
# Set only now, since a net cannot be joined to a cell that is kept.
foreach inst $spares {
    $inst setDoNotTouch 1
}

set cells [expr {$index * ([llength $lower_row] + [llength $upper_row]) / 2}]
puts [format "spares: %d clusters of %d cells on a %.1f um grid, %d cells, cluster %.3f x %.3f um" \
    $index [expr {([llength $lower_row] + [llength $upper_row]) / 2}] [expr {double($pitch) / $dbu}] \
    $cells [expr {double($cluster_width) / $dbu}] [expr {2.0 * $row_height / $dbu}]]

write_db $run/spares.odb
write_def $run/spares.def
