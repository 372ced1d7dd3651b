source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_COMMON)/util.tcl

# ROUTED WIRES
# ASAP7 has one set of extraction rules, so both corners read the same extraction. A level with
# ROUTED_EXTRACTION = open reads the open extractor's, as sign-off does, from the layout written as DEF.
proc read_routed_parasitics { name } {
  if { [env_var_equals ROUTED_EXTRACTION open] } {
    source $::env(FLOW_COMMON)/open_rc.tcl
    write_def $::env(RESULTS_DIR)/$name.def
    read_open_parasitics $::env(RESULTS_DIR)/$name.def $::env(RESULTS_DIR)/$name.spef
    file delete $::env(RESULTS_DIR)/$name.def
    return
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# CONSTRAINTS
# Port budgets hang on the register nearest the mean clock arrival, which the constraints pick when they are read
# ('signoff help timing'). 5_1_grt.sdc keeps the pick made after the tree on estimated wires, and sign-off picks on
# the extracted ones, one corner at a time: at the array the two differed, and the flow read the L1 ports' paths
# into the leaf directory some 10 ps better than sign-off. With ECO_ROUTED_CONSTRAINTS the level's own
# constraints, function and shift, are read once the routed wires are extracted, and the wires once more after
# them, since a load that the constraints set is timed wrongly until they are read again. The one pick still serves
# both corners.
proc read_routed_constraints {} {
  set_mode func
  if { [info exists ::env(ECO_SHIFT_SDC)] } {
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    set_mode func
    set ::shift_scenes {shift_slow shift_fast}
  }
  read_routed_parasitics 5_4_eco_constraints
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  if { [info exists ::env(ECO_SHIFT_SDC)] } {
    read_sdc -mode shift $::env(ECO_SHIFT_SDC)
  }
  read_spef $::env(RESULTS_DIR)/5_4_eco_constraints.spef
  puts "Modes: func and shift, scenes [lmap scene [sta::scenes] { $scene name }]; constraints read on routed wires"
}

if { [env_var_equals ECO_ROUTED_CONSTRAINTS 1] } {
  read_routed_constraints
} else {
  add_shift_mode $::env(RESULTS_DIR)/5_1_grt.sdc
}

# CHANGED NETS
# A net is routed again when it gains or loses a pin, or when a cell on it moves or changes size.
proc signal_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lappend nets $net
  }
  return $nets
}

proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}

proc cell_shape { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ROUND
# One round repairs timing on the extracted wires, routes the nets that it changed and fills again.
proc eco_round { label } {
  set block [ord::get_db_block]
  keep_port_buffers
  remove_fillers
  set pins_before [dict create]
  foreach net [signal_nets $block] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_shape $inst]
  }

  # REPAIR
  # With ECO_REPAIR_DESIGN, slew and load are repaired first, on the extracted wires: setup repair rebuffers with
  # small buffers, and at the array one BUFx2 from it drove a net across three SRAMs at 340 ps of slew at SS, over
  # the 320 ps limit.
  global_route -start_incremental
  if { [env_var_equals ECO_REPAIR_DESIGN 1] } {
    repair_design
  }
  # The ECO may repair setup to a margin of its own (ECO_SETUP_SLACK_MARGIN), above the one of the tree's repair.
  if { [info exists ::env(ECO_SETUP_SLACK_MARGIN)] } {
    set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
  }
  repair_timing_helper
  cap_slvt $label
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose

  report_scenes "$label repaired"

  # The detailed router keeps the wires that it finds, so the wires of every changed net are removed first.
  set changed_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_shape $inst] } {
      dict set changed_cells $name 1
    }
  }
  set rerouted 0
  foreach net [signal_nets $block] {
    set pins [net_pins $net]
    set changed [expr { ![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins }]
    if { !$changed } {
      foreach iterm [$net getITerms] {
        if { [dict exists $changed_cells [[$iterm getInst] getName]] } {
          set changed 1
          break
        }
      }
    }
    if { $changed && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "$label: [dict size $changed_cells] cells changed, $rerouted nets routed again"
  global_route -end_incremental

  # ROUTE AND FILL
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if { ![design_is_routed] } {
    utl::error FLW 831 "The ECO left unrouted nets."
  }
}

# Worst hold over every scene, in ps.
proc worst_hold_all_scenes {} {
  set worst 1e9
  foreach scene [sta::scenes] {
    set worst [expr { min($worst, [worst_slack -min -scene [$scene name]]) }]
  }
  return $worst
}

# A level without ECO_REPAIR passes its routed database on unchanged.
set block [ord::get_db_block]
if { [env_var_equals ECO_REPAIR 1] } {
  # BEFORE
  read_routed_parasitics 5_4_eco_before
  puts [format "ECO before: setup %.1f ps (TNS %.1f), hold %.1f ps" [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min]]
  report_scenes "ECO before"
  eco_round "ECO"

  # LATER ROUNDS
  # A round's repair is judged on estimated wires for the nets that it changes, and the routed result can take
  # back part of what it gained: at the array a scan path between two gated branches lost 11 ps of hold to the
  # routing of its neighbours. Up to ECO_ROUNDS rounds in all run while the extracted hold of some scene stays
  # under ECO_HOLD_FLOOR.
  set rounds [expr { [info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1 }]
  for { set round 2 } { $round <= $rounds } { incr round } {
    read_routed_parasitics 5_4_eco_round$round
    set worst [worst_hold_all_scenes]
    report_scenes "ECO round $round before"
    if { $worst >= $::env(ECO_HOLD_FLOOR) } {
      puts [format "ECO round %d: not needed, hold %.1f ps at worst (floor %s ps)" $round $worst $::env(ECO_HOLD_FLOOR)]
      break
    }
    puts [format "ECO round %d: hold %.1f ps at worst, under the floor of %s ps" $round $worst $::env(ECO_HOLD_FLOOR)]
    eco_round "ECO round $round"
  }
}

# The database is written before the extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

read_routed_parasitics 5_4_eco_after
set ::env(REPORT_STAGE) 5_4_eco
source $::env(FLOW_COMMON)/report_stage.tcl
source $::env(FLOW_COMMON)/report_clock.tcl
