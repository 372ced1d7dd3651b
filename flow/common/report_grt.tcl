set ::env(REPORT_STAGE) 5_1_grt
source $::env(FLOW_COMMON)/report_stage.tcl
source $::env(FLOW_COMMON)/report_clock.tcl
