# NOISE REPAIR
# laypnr's repair buffers nets that neighbouring wires may slow by crosstalk, beside its slew and load repair.
# No limit of the project asks for that, and at the array it filled the channels with buffers until global
# routing overflowed, so it is turned off. The setting is kept in the database.
proc layout_skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# NET LAYERS
# Keeps the given nets on a range of routing layers, for estimates and both routers.
proc layout_route_on_layers { nets layers } {
  foreach net $nets {
    set_net_routing -layers $layers $net
  }
}

# ROUTABILITY
# A trial global route of a copy of the placement; returns 1 where it routes and writes where it crowds.
proc layout_routable { report_file } {
  return [check_routability -report_file $report_file]
}

# REACHABLE ENDS
# laypnr's setup repair works from the worst end and stops once that end gains no more. At the array's placement
# the worst end it sees is a clock gate's enable, timed against the tree to come, which placement cannot mend, so
# the repair left the ray setup's ends failing. With 1 it goes on to every end within reach. The setting is kept in
# the database, so the repairs of the later steps go on too.
proc layout_close_reachable_ends { on } {
  set_opt_config -close_reachable $on
}
