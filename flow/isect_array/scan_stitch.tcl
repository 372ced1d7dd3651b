source $::env(FLOW_COMMON)/scan.tcl

# The top's scan ports stand on the south edge, so its chains start and end there.
stitch_scan_chains [ord::get_db_block] $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) \
  $::env(RESULTS_DIR)/scan_chains.txt $::env(SCAN_FIRST_PORT) south
