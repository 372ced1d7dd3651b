# ROUTED PARASITICS BY OPENROAD'S EXTRACTOR
# Reads a routed DEF with the flow's LEFs and writes its SPEF. Sign-off extracts with this extractor, the
# platform's rules and the platform's via resistances, and the router's own extraction reads some 13% more wire
# capacitance on the same layout (runs/hold_extraction.rst), so the array's hold repair and reports read this
# one. One liberty file gives the units for the platform's RC script, which sets the via resistances.
foreach name {EXTRACT_DEF EXTRACT_SPEF TECH_LEF SC_LEF RCX_RULES SET_RC_TCL LIB_FILES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "Error: extract_def.tcl needs $name"
    exit 1
  }
}
read_liberty [lindex $::env(LIB_FILES) 0]
read_lef $::env(TECH_LEF)
set lefs [concat $::env(SC_LEF) [expr { [info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {} }]]
foreach lef [lsort -unique $lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extraction: [llength [[ord::get_db_block] getNets]] nets into $::env(EXTRACT_SPEF)"
