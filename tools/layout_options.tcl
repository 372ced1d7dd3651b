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
