# The common repair ends with the common placement report, and the column's figures follow it.
source $::env(FLOW_COMMON)/repair_place.tcl
source [file join [file dirname [info script]] report_place.tcl]
