source [file join [file dirname [info script]] geometry.tcl]

# SRAM KEEP-OUTS
# Rows are cut SRAM_HALO round every SRAM, so nothing stands there. The kit's tap step below cuts rows round the
# tiles by the smaller MACRO_ROWS_HALO, which leaves rows in the channels for the tree and repair buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(SRAM_HALO) * $dbu) }]
set keep_outs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "isect_tile" } {
    set box [$inst getBBox]
    lappend keep_outs [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}

proc cut_row { block row keep_outs } {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set cuts {}
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if { $y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin] } {
      lappend cuts [list $x0 $x1]
    }
  }
  if { [llength $cuts] == 0 } {
    return
  }

  # Pieces keep the row's site grid; each cut is widened to whole sites.
  set origin [$box xMin]
  set start $origin
  set pieces {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    set end [expr { $origin + (($x0 - $origin) / $site_width) * $site_width }]
    if { $end > $start } {
      lappend pieces [list $start $end]
    }
    set start [expr { max($start, $origin + (($x1 - $origin + $site_width - 1) / $site_width) * $site_width) }]
  }
  if { [$box xMax] > $start } {
    lappend pieces [list $start [$box xMax]]
  }

  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set sites [expr { ($x1 - $x0) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block "${name}_k$index" $site $x0 $y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}

foreach row [$block getRows] {
  cut_row $block $row $keep_outs
}

# TAPS
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl
