source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]
stitch_scan_chains $block $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) $::env(RESULTS_DIR)/scan_chains.txt

# SCAN OUTPUT BUFFERS
# The ports were buffered before the chains existed, so each scan output gets a buffer of its own here, placed on
# the last flop of its chain and legalized with the rest.
set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set chain_net [$port getNet]
  foreach iterm [$chain_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set last_flop [$iterm getInst]
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$last_flop getLocation]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
}
global_connect

# SPARE CELLS
source $::env(FLOW_COMMON)/spares.tcl
insert_spares $block
