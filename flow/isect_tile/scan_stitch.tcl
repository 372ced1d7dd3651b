source $::env(FLOW_COMMON)/scan.tcl

stitch_scan_chains [ord::get_db_block] $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) $::env(RESULTS_DIR)/scan_chains.txt
