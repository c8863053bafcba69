# Port budgets on the wires

# The SDCs count the port budgets from the registers' mean clock arrival,
# and take the register nearest that mean when they are read. Read before
# the wires have parasitics, they took one that sat up to 5 ps off the mean
# once the wires counted, and port paths passed here that failed hold at
# sign-off. Both are read again whenever the wires are new.
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
