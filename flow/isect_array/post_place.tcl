# The common repair ends with the common placement report, and the column's figures follow it.
# Repairs go on past an end that they cannot mend, such as a clock gate's enable before the tree.
source $::env(LAYOUT_OPTIONS_TCL)
layout_close_reachable_ends 1
source $::env(FLOW_COMMON)/repair_place.tcl
source [file join [file dirname [info script]] report_place.tcl]
