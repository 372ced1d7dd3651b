set ::env(REPORT_STAGE) 6_final
source $::env(FLOW_COMMON)/report_stage.tcl
source $::env(FLOW_COMMON)/report_clock.tcl
