# The layout repairs shift-mode hold with sign-off's shift constraints, and asks more hold of the outputs.
# Port budgets count from the register whose clock arrives nearest the mean of all registers on the clock. The
# array's own timing reads each tile as a timing view, so that mean is the control column's registers' alone. Flat
# timing across the hierarchy also sees the tiles' 86,160 registers, which stand behind the column's at FF, so its
# reference arrives later and an output's hold reads less there than at the array: on the layouts of commit
# e865fb3, flat timing read +1.6 ps in shift at FF from u_cfg_regs.write_ready to axi_wready, where neither sign-off
# nor the layout's repair saw a path under +5 ps. The outputs' hold is therefore repaired here against an external
# hold 10 ps longer than sign-off's. Function mode keeps its budgets: there the AXI4-Lite registers run on the
# divided clock, whose registers are all in the column.
source [file join [file dirname [file normalize [info script]]] isect_array.shift.sdc]

set output_hold_margin 10
set_output_delay {*}$shift -min [expr {-$output_hold_margin}] $outputs
set_output_delay {*}$shift -min [expr {-$output_hold_margin}] [get_ports scan_out]
