source $::env(FLOW_COMMON)/util.tcl
# CONSTRAINTS
# The flow's SDC variable is gone by this step, so the constraints come from a variable of the project's own.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# PORT REGISTERS
# An input's budget counts from the mean clock arrival at a reference register, and its path gets no credit for a
# clock path shared with that register, so it pays the derates on the whole tree. Registers that miss setup from
# an input on the new tree are clocked later by a buffer of their own ahead of their clock pins, one for each leaf
# net. The repair then weighs setup and hold on the moved registers together: moving them after the hold repair
# left hold buffers on the inputs' setup paths. PORT_CLOCK_SLACK takes registers that meet setup by less than that
# margin too, since routing costs the input paths a few ps against the tree's estimate.
if { [info exists ::env(PORT_CLOCK_BUFFER)] } {
  set late_registers [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr { [info exists ::env(PORT_CLOCK_SLACK)] ? $::env(PORT_CLOCK_SLACK) : 0 }]] {
    set register [[get_property $path endpoint] instance]
    set clock_pin [get_pins -of_objects $register -filter "direction == input && is_clock == 1"]
    dict set late_registers [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] 1
  }
  dict for {net pins} $late_registers {
    insert_buffer -buffer_cell $::env(PORT_CLOCK_BUFFER) -load_pins [get_pins [dict keys $pins]] \
      -buffer_name port_clock -net_name port_clock
    puts "Port registers: [dict size $pins] on $net clocked later"
  }
  estimate_parasitics -placement
}

# REPAIR
# Both corners are loaded: setup is repaired at the slow one and hold at the fast one.
repair_timing_helper
cap_slvt "clock tree"

# LEGALIZE
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
report_largest_moves $places
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set ::env(REPORT_STAGE) 4_cts
source $::env(FLOW_COMMON)/report_stage.tcl
source $::env(FLOW_COMMON)/report_clock.tcl
