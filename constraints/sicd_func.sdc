# sicd functional mode (ps, fF)

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clk
set period 1000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Scan shift is off in this mode. The flop muxes and the clock gates' test
# enables are then held in their functional state.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 6 [get_ports {soft_t* renc_tready}]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample stream (channelizer, abutting)
set smp_in [get_ports {smp_tdata* smp_tuser smp_tlast smp_tvalid}]
set_input_delay {*}$outside -max 400 $smp_in
set_input_delay {*}$outside -min 0 $smp_in
set_output_delay {*}$outside -max 400 [get_ports smp_tready]
set_output_delay {*}$outside -min 0 [get_ports smp_tready]

# soft-decision stream (decoder, across the die)
set soft_out [get_ports {soft_tdata* soft_tuser* soft_tlast soft_tvalid}]
set_output_delay {*}$outside -max 500 $soft_out
set_output_delay {*}$outside -min 0 $soft_out
set_input_delay {*}$outside -max 500 [get_ports soft_tready]
set_input_delay {*}$outside -min 0 [get_ports soft_tready]

# re-encoded stream (decoder, across the die)
set renc_in [get_ports {renc_tdata* renc_tlast renc_tvalid}]
set_input_delay {*}$outside -max 500 $renc_in
set_input_delay {*}$outside -min 0 $renc_in
set_output_delay {*}$outside -max 500 [get_ports renc_tready]
set_output_delay {*}$outside -min 0 [get_ports renc_tready]

# scan ports, 40% of the period
set scan_budget [expr {0.4 * $period}]
set scan_in_ports [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
# rst_n only feeds the first stage of the two-flop synchronizer. A zero input
# delay has that one path timed.
set_input_delay {*}$outside 0 [get_ports rst_n]

# rst_n is asynchronous at the pin, so its wire to the synchronizer is bounded
# to half a period instead of being timed against the clock.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous edge has no hold requirement at the synchronizer.
set_false_path -hold -from [get_ports rst_n]
