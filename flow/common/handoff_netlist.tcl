read_db $::env(ODB_FILE)

# PHYSICAL CELLS
# Tap, fill and decap cells carry no logic. Tie cells drive constants and stay in both netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
puts "Physical cells: [join [lsort $physical] { }]"

# NETLISTS
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# The physical cells connect only to the supplies, so this netlist carries the supply pins too.
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST_FILE)
