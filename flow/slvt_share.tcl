# SLVT share

# Logic cells and SLVT cells, leaving out SRAMs, taps and fillers.
proc slvt_count {} {
    set logic 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        incr logic
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    list $logic $slvt
}

# Spare cells, which the share counts among all cells
proc spare_count {} {
    set spares 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst]} {
            incr spares
        }
    }
    return $spares
}

# Repair swaps cells to SLVT freely. Where that passes the cap, the SLVT
# cells with the most setup slack go back to their LVT twins. Returns the
# number swapped back.
proc limit_slvt_share {cap} {
    lassign [slvt_count] logic slvt_total
    set excess [expr {$slvt_total - int(floor($cap * $logic))}]
    if {$excess <= 0} {
        return 0
    }
    set db [ord::get_db]
    set ranked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            continue
        }
        set slack 1e30
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack $inst]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        if {$swapped >= $excess} {
            break
        }
        set inst [lindex $entry 1]
        set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
    puts "slvt_share: $swapped SLVT cells returned to LVT"
    return $swapped
}
