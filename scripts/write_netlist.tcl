read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# NETLIST
# Tap, fill and decap cells carry no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# PARASITICS
# A placed database has no extraction, so its wires are estimated from where the cells stand. A routed one
# keeps the flow's extraction.
if { $::env(SPEF_FILE) ne "" } {
  source $::env(RC_FILE)
  estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
}
