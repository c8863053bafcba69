# Setup and hold slack of every port path of the routed DEF at one corner,
# under one SDC

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir libraries.tcl]

set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)
set sdc_file $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set table $::env(CHECK_TABLE)
foreach path [list $def_file $spef_file $sdc_file] {
    if {![file readable $path]} {
        puts "port_slack: FAIL cannot read $path"
        exit 1
    }
}

foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $def_file
foreach file [dict get $corner_libs $corner] {
    read_liberty $file
}

# The flow's SDC picks its reference register as it is read, so the
# extracted wires go in first.
source [file join $flow_dir rc.tcl]
read_spef $spef_file

# OpenSTA passes no rising edge through a clock gate whose scan enable is held
# at 1, so shift mode would leave every gated register unclocked and the flow's
# SDC would pick its reference among the others. The sign-off command clocks
# them, and so do the gates with SE held at 0 here, since ENA is then free.
set gates [get_cells -filter "ref_name =~ ICG*"]
set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]

# The SPEF is read again, because OpenSTA times a load that is set after it
# wrongly until then.
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

# One row per endpoint of a port path: the check, the start, the end and the
# worst slack
set rows {}
foreach {check delay} {setup max hold min} {
    foreach {side ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
        foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            lappend rows [list $check [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [get_property $end slack]]
        }
    }
}

set channel [open $table w]
foreach row $rows {
    puts $channel [format "%s %s %s %.3f" {*}$row]
}
close $channel
puts "port_slack: [llength $rows] port paths into [file tail $table]"
