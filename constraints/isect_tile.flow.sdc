# The layout flow times function with the scan enable left free, so that every shift path gets hold repair too.
# Sign-off's modes hold scan_en by case analysis, so the function constraints are read here as they stand.
source [file join [file dirname [file normalize [info script]]] isect_tile.func.sdc]
unset_case_analysis [get_ports scan_en]
