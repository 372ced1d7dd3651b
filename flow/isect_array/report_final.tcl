source $::env(FLOW_COMMON)/report_final.tcl
source [file join [file dirname [info script]] report_clock.tcl]
