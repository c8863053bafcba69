# Scan shift mode beside the functional one

# Shift mode has paths of its own, such as rst_n into the first stage of the
# reset synchronizer, which functional mode bounds by set_max_delay with no
# hold check. It is timed at both corners, so that hold repair sees them.
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
foreach corner {SS FF} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
}
