# sicd shift mode at SS (ps, fF), written by make handoff (flow/handoff_sdc.tcl) from the routed DEF

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.9 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.1 [get_lib_cells */fakeram*]

# Shift mode holds scan_en high, so every flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 6 [get_ports {soft_t* renc_tready}]

# port budgets, 40% of the period on every port
# Every port delay below counts from the clk port. It holds the clock
# arrival at the register nearest the mean arrival at SS,
#   u_cfg.shadow_code[234]$_DFF_P_/CLK,
# which is 283.452 ps late for -max delays and 237.766 ps early for -min
# delays. Inputs add it to their budget and outputs take it off.

set_input_delay -clock clk -max 4283.452 [all_inputs -no_clocks]
set_input_delay -clock clk -min 237.766 [all_inputs -no_clocks]
set_output_delay -clock clk -max 3716.548 [all_outputs]
set_output_delay -clock clk -min -237.766 [all_outputs]
