foreach name {EXTRACT_DEF EXTRACT_SPEF TECH_LEF SC_LEF RCX_RULES SET_RC_TCL LIB_FILES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "Error: extract_def.tcl needs $name"
    exit 1
  }
}

# LAYOUT
read_liberty [lindex $::env(LIB_FILES) 0]
read_lef $::env(TECH_LEF)
set lefs [concat $::env(SC_LEF) [expr { [info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {} }]]
foreach lef [lsort -unique $lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# EXTRACTION
# The technology LEF gives the vias no resistance. The platform's RC script sets them, and it needs the liberty
# units read above.
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extraction: [llength [[ord::get_db_block] getNets]] nets into $::env(EXTRACT_SPEF)"
