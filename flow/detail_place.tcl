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
source [file join [file dirname [info script]] slvt_share.tcl]
if {[limit_slvt_share 0.32]} {
    estimate_parasitics -placement
    repair_timing -setup -skip_vt_swap
    detailed_placement
}

write_db $run/detail_place.odb
write_def $run/detail_place.def
write_verilog $run/detail_place.v
