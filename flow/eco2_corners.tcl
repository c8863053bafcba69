# Corners and modes of ECO 2's timing: SS, TT and FF, each in func and shift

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
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}
set scenes {SS TT FF shift_SS shift_TT shift_FF}

# Each scene reads the extracted wires with a read_spef of its own.
proc extract_wires {spef} {
    global platform scenes
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach scene $scenes {
        read_spef -corner $scene $spef
    }
    source [file join [file dirname [info script]] port_budgets.tcl]
}
