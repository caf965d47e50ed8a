# Bad input for scripts/flat_timing.tcl: the top's functional SDC with 60 ps
# more outside delay on the AXI4 and barrier ports than their budgets give,
# which the routed top can't meet
set port_margin 60
source [file join [file dirname [info script]] .. .. constraints dcr_top.func.sdc]
