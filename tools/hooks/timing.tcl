# Hand-off timing reads the SDC, its derates and the tables alone. The routed
# database keeps the aim at sign-off that repair.tcl set, whose factors would
# otherwise enter every arrival and move the reference register.
set_signoff_aim -off
