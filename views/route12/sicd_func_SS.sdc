# sicd func mode at SS (ps, fF), written by make handoff (flow/handoff_sdc.tcl) from the routed DEF

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.9 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.1 [get_lib_cells */fakeram*]

# Scan shift is off in this mode. The flop muxes and the clock gates' test
# enables are then held in their functional state.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 6 [get_ports {soft_t* renc_tready}]

# port budgets, counted from the mean clock arrival at the registers
# Every port delay below counts from the clk port. It holds the clock
# arrival at the register nearest the mean arrival at SS,
#   u_cfg.shadow_code[234]$_DFF_P_/CLK,
# which is 283.452 ps late for -max delays and 237.766 ps early for -min
# delays. Inputs add it to their budget and outputs take it off.

# sample stream (channelizer, abutting)
set_input_delay -clock clk -max 683.452 [get_ports {smp_tdata* smp_tuser smp_tlast smp_tvalid}]
set_input_delay -clock clk -min 237.766 [get_ports {smp_tdata* smp_tuser smp_tlast smp_tvalid}]
set_output_delay -clock clk -max 116.548 [get_ports smp_tready]
set_output_delay -clock clk -min -237.766 [get_ports smp_tready]

# soft-decision stream (decoder, across the die)
set_output_delay -clock clk -max 216.548 [get_ports {soft_tdata* soft_tuser* soft_tlast soft_tvalid}]
set_output_delay -clock clk -min -237.766 [get_ports {soft_tdata* soft_tuser* soft_tlast soft_tvalid}]
set_input_delay -clock clk -max 783.452 [get_ports soft_tready]
set_input_delay -clock clk -min 237.766 [get_ports soft_tready]

# re-encoded stream (decoder, across the die)
set_input_delay -clock clk -max 783.452 [get_ports {renc_tdata* renc_tlast renc_tvalid}]
set_input_delay -clock clk -min 237.766 [get_ports {renc_tdata* renc_tlast renc_tvalid}]
set_output_delay -clock clk -max 216.548 [get_ports renc_tready]
set_output_delay -clock clk -min -237.766 [get_ports renc_tready]

# scan ports, 40% of the period
set_input_delay -clock clk -max 683.452 [get_ports {scan_en scan_in*}]
set_input_delay -clock clk -min 237.766 [get_ports {scan_en scan_in*}]
set_output_delay -clock clk -max 116.548 [get_ports scan_out*]
set_output_delay -clock clk -min -237.766 [get_ports scan_out*]

# reset
# rst_n only feeds the first stage of the two-flop synchronizer. A zero input
# delay has that one path timed.
set_input_delay -clock clk -max 283.452 [get_ports rst_n]
set_input_delay -clock clk -min 237.766 [get_ports rst_n]

# rst_n is asynchronous at the pin, so its wire to the synchronizer is bounded
# to half a period instead of being timed against the clock.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous edge has no hold requirement at the synchronizer.
set_false_path -hold -from [get_ports rst_n]
