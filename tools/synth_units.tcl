# Synthesis of sicd with named modules kept as levels, for counting cells by
# unit: gatesyn tools/synth_units.tcl OUT SDC TOP "MODULES" FILES..
# Same libraries, cells and register policy as synth.tcl; the kept levels
# stop optimisation across their borders, so the total is a little above the
# flat synthesis of the flow.

lassign $argv out_dir sdc top keep
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count 8

foreach vt {L SL} {
    foreach group {AO_${vt}VT INVBUF_${vt}VT OA_${vt}VT SIMPLE_${vt}VT SEQ_${vt}VT} {
        set group [subst $group]
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x32.lef

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy {*}$keep

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

file mkdir $out_dir
synthesize
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_design_area > $out_dir/area.txt
