# Netlist of the global-route database, for the activity run of the power estimate

read_db $::env(FLOW_RUN)/global_route.odb
write_verilog $::env(POWER_NETLIST)
