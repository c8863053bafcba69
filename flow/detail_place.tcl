# Repair and detailed placement

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/global_place.odb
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

# Electrical repair
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# SLVT share
# Repair swaps cells to SLVT freely. Where that passes 32% of the cells, the
# SLVT cells with the most setup slack go back to their LVT twins.
set slvt_cap 0.32
set db [ord::get_db]
set logic {}
set slvt {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
        continue
    }
    lappend logic $inst
    if {[string match *_ASAP7_75t_SL $name]} {
        lappend slvt $inst
    }
}
set excess [expr {[llength $slvt] - int(floor($slvt_cap * [llength $logic]))}]
if {$excess > 0} {
    set ranked {}
    foreach inst $slvt {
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
    puts "detail_place: $swapped SLVT cells returned to LVT"
    estimate_parasitics -placement
    repair_timing -setup -skip_vt_swap
    detailed_placement
}

write_db $run/detail_place.odb
write_def $run/detail_place.def
write_verilog $run/detail_place.v
