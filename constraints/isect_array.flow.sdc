# The layout flow times function with the scan enable left free, so that every shift path gets hold repair too.
# Sign-off's modes hold scan_en by case analysis, so the function constraints are read here as they stand.
source [file join [file dirname [file normalize [info script]]] isect_array.func.sdc]
unset_case_analysis [get_ports scan_en]

# Scan enable
# It is a core input like any other while free. test_mode stays at 0, so the AXI4-Lite registers keep the divided
# clock, and their shift paths are judged only by sign-off's shift mode.
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
