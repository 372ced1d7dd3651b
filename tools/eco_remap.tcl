# The spare kinds are the only cells free, so the patch is built from what the layout's spares give.
foreach lib $::env(ECO_REMAP_LIBS) {
  read_liberty $lib
}
set_dont_use *
unset_dont_use $::env(ECO_REMAP_CELLS)

read_rtl -top $::env(ECO_REMAP_TOP) $::env(ECO_REMAP_IN)
synthesize -goal area
write_netlist $::env(ECO_REMAP_OUT)
