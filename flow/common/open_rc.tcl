# OPEN EXTRACTION
# The router's own extraction reads more wire capacitance than sign-off's, so a level with ROUTED_EXTRACTION =
# open is timed on OpenROAD's extraction of the layout written as DEF (runs/hold_extraction.rst). The extractor
# starts with -no_init, so that no start-up file in HOME changes it.
proc read_open_parasitics { def spef } {
  # The array's final hook reads the final SPEF before it sources the common one, which asks for it again.
  if { [info exists ::open_spef_read] && $::open_spef_read eq $spef } {
    return
  }
  set log [file rootname $spef].extract.log
  file delete -force $spef
  if { [catch { exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(EXTRACT_EXE) -no_init -exit \
      $::env(FLOW_COMMON)/extract_def.tcl > $log 2>@1 } result] } {
    utl::error FLW 840 "The extraction of $def failed ($result); see $log."
  }
  set text [read [set channel [open $log]]]
  close $channel
  if { ![file exists $spef] || [regexp -line {^(Error|\[ERROR)} $text] || ![regexp {Extraction: \d+ nets} $text] } {
    utl::error FLW 841 "The extraction of $def wrote no complete SPEF; see $log."
  }
  read_spef $spef
  set ::open_spef_read $spef
  puts "Parasitics: [file tail $spef] from the open extractor"
}
