source $::env(FLOW_COMMON)/report_grt.tcl
source [file join [file dirname [info script]] report_clock.tcl]
