# Cones of a metal-only ECO onto the spare kinds: gatesyn tools/synth_spares.tcl OUT LIBERTY TOP FILES..

lassign $argv out liberty top
set sources [lrange $argv 3 end]
set_thread_count 1

# The Liberty file holds the spare kinds alone, so every cell picked has a
# spare to stand on. Outputs that carry one net are joined by assign, since a
# buffer there would take a spare for nothing.
read_liberty $liberty
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer -none

read_rtl -top $top {*}$sources
synthesize -effort high -goal area
report_cell_usage -flat
write_netlist -flat -noattr $out
