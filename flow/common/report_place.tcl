set ::env(REPORT_STAGE) 3_place
source $::env(FLOW_COMMON)/report_stage.tcl
