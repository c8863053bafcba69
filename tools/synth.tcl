# Synthesis of sicd: gatesyn tools/synth.tcl OUT SDC TOP FILES..

lassign $argv out_dir sdc top
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count 8

# libraries, LVT first for the time unit, macros last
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

# cells
# DFFHQx4 has no scan twin, and the layout swaps every DFFHQN for its SDFH.
# Scan flops, latches, falling-edge and set/reset flops stay out of the
# mapping. No clock gate is inferred, and the ICGx1 of each clock_gate
# wrapper is kept as written.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat $out_dir/sicd.v
