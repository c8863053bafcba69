# Global placement

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/$::env(FLOW_FROM).odb
define_corners SS FF
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $dont_use

# Cells fill 20 to 35% of the free rows. A target density of 0.6 keeps the
# logic in compact groups rather than spread across the core. The second run
# starts from the first one's places, so the stitched chains stay short.
set options {}
if {[info exists ::env(FLOW_INCREMENTAL)] && $::env(FLOW_INCREMENTAL)} {
    lappend options -incremental
}
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60 -pad_left 1 -pad_right 1 {*}$options

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $run/$::env(FLOW_TO).odb
write_def $run/$::env(FLOW_TO).def
