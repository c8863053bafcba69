# Fillers and the final database

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/eco.odb

# Fill every gap in the rows, each with fillers of its neighbours' Vt.
# Decap cells stay out, because placed after routing they can break
# spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

write_db $run/final.odb
write_def $run/final.def
write_verilog $run/final.v
