# The project's synthesis, run once more with its inner stages written out as hints for the equivalence check.
# The stages do not change the netlist, which is compared with the one that the layout read.
rename synthesize synthesize_plain
proc synthesize { args } {
  synthesize_plain {*}$args -stages $::env(EQUIV_STAGES_DIR)
}
source [file join [file dirname [info script]] synth.tcl]
