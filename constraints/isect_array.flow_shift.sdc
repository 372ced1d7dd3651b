# Flat timing counts port budgets from a reference among all registers, the tiles' later ones included, so an
# output's hold reads less there than at the array. The layout therefore repairs the outputs against 10 ps more
# external hold than sign-off asks (runs/array_margins.rst).
source [file join [file dirname [file normalize [info script]]] isect_array.shift.sdc]

set output_hold_margin 10
set_output_delay {*}$shift -min [expr {-$output_hold_margin}] $outputs
set_output_delay {*}$shift -min [expr {-$output_hold_margin}] [get_ports scan_out]
