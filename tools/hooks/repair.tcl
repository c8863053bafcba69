# Repair aims at the sign-off command's timing, which reads the Liberty
# tables on extracted wires with no coupling and no margin on late data, and
# counts port delays as fixed budgets. The tool's default adds coupling and
# a share on late data, which made hold at FF read 5 ps worse than sign-off
# and padded thousands of ends that sign-off passes.
set_signoff_aim -placed
