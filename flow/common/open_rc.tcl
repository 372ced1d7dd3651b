# ROUTED PARASITICS FROM THE OPEN EXTRACTOR
# Where a level sets ROUTED_EXTRACTION = open, its ECO and final report time the routed layout on the SPEF of
# extract_def.tcl, run by EXTRACT_EXE on the layout written as DEF, rather than on the router's own extraction.
proc read_open_parasitics { def spef } {
  set log [file rootname $spef].extract.log
  file delete -force $spef
  if { [catch { exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(EXTRACT_EXE) -exit \
      $::env(FLOW_COMMON)/extract_def.tcl > $log 2>@1 } result] } {
    utl::error FLW 840 "The extraction of $def failed ($result); see $log."
  }
  set text [read [set channel [open $log]]]
  close $channel
  if { ![file exists $spef] || [regexp -line {^(Error|\[ERROR)} $text] || ![regexp {Extraction: \d+ nets} $text] } {
    utl::error FLW 841 "The extraction of $def wrote no complete SPEF; see $log."
  }
  read_spef $spef
  puts "Parasitics: [file tail $spef] from the open extractor"
}
