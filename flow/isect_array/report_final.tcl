# The final SPEF and report take the open extractor's reading of the final DEF, as sign-off's does.
if { [env_var_equals ROUTED_EXTRACTION open] } {
  source $::env(FLOW_COMMON)/open_rc.tcl
  read_open_parasitics $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final.spef
}
source $::env(FLOW_COMMON)/report_final.tcl
source [file join [file dirname [info script]] report_clock.tcl]
