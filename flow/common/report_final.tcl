# A level with ROUTED_EXTRACTION = open replaces the router's final SPEF with the open extractor's reading of the
# final DEF, as sign-off reads it.
if { [env_var_equals ROUTED_EXTRACTION open] } {
  source $::env(FLOW_COMMON)/open_rc.tcl
  read_open_parasitics $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final.spef
}

set ::env(REPORT_STAGE) 6_final
source $::env(FLOW_COMMON)/report_stage.tcl
source $::env(FLOW_COMMON)/report_clock.tcl
