# Final database of ECO 2
# Route 10's fill stays as it is, since no cell moved.

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/eco2_repair.odb
check_placement

write_db $run/final.odb
write_def $run/final.def
write_verilog $run/final.v
