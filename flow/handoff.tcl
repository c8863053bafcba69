# Hand-off views of sicd from the routed database: abstract LEF, netlist and,
# for one corner a session, the Liberty timing model

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
read_db $run/final.odb

# One corner a session, because a second corner loaded with the first gives
# the fast view the slow clock-to-output.
set tag [dict get {SS SS TT TT FF FF} $corner]
set files {}
foreach vt $vt_flavours {
    lappend files {*}[kit_libs $vt $tag]
}
foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
}
foreach file $files {
    read_liberty $file
}

# The SDC is read after the parasitics, so that its port budgets count from
# the register nearest the mean on the extracted wires, and without the aim
# at sign-off that the routed database keeps.
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}
source [file join [file dirname [info script]] rc.tcl]
read_spef $run/final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

write_timing_model -library_name sicd_$corner $out/sicd_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/sicd.lef
    write_verilog $out/sicd.v
}
