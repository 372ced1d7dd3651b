source [file join [file dirname [info script]] util.tcl]

# SCAN TWINS
# Every rising-edge flop of the netlist is a DFFHQN, whose scan twin SDFH has the same drive, flavor and QN output.
proc scan_twin_name { master_name } {
  if { [regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor] } {
    return "SDFHx${drive}_$flavor"
  }
  return ""
}

# SCAN_EXCLUDE lists instance name patterns of flops that stay plain, such as a clock divider's register.
proc excluded_from_scan { name } {
  if { [info exists ::env(SCAN_EXCLUDE)] } {
    foreach pattern $::env(SCAN_EXCLUDE) {
      if { [string match $pattern $name] } {
        return 1
      }
    }
  }
  return 0
}

proc scan_candidates { block } {
  set flops {}
  foreach inst [$block getInsts] {
    if { [scan_twin_name [[$inst getMaster] getName]] ne "" && ![excluded_from_scan [$inst getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

# SWAP
# The twin replaces each flop under the flop's own name and place, so registers keep the names of synthesis.
# SE goes to the scan enable at once; SI stays open until the chains are stitched after global placement.
proc swap_scan_flops { block scan_enable_port } {
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set count 0
  foreach flop [scan_candidates $block] {
    set name [$flop getName]
    set twin [$db findMaster [scan_twin_name [[$flop getMaster] getName]]]
    set connections {}
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$flop getLocation]
    set orient [$flop getOrient]
    odb::dbInst_destroy $flop

    set scan_flop [odb::dbInst_create $block $twin $name]
    $scan_flop setLocation {*}$location
    $scan_flop setOrient $orient
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# STITCH
# Chains are cut from the placed flops in vertical bands of equal count, one band a chain. Each chain runs down
# the west half of its band and back up the east half, so it starts and ends near its pins on the north edge.
# SDFH has only QN, so every link inverts the shifted data.
proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc by_x { a b } {
  return [expr { [lindex [inst_center $a] 0] - [lindex [inst_center $b] 0] }]
}

proc by_y { a b } {
  return [expr { [lindex [inst_center $a] 1] - [lindex [inst_center $b] 1] }]
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Chain k uses ports scan_in[first_port + k] and scan_out[first_port + k]. With the ports on the south edge
# (port_edge south) each chain runs up the west half of its band and back down the east half.
proc stitch_scan_chains { block chains limit report {first_port 0} {port_edge north} } {
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  set count [llength $flops]
  set length [expr { ($count + $chains - 1) / $chains }]
  if { $length > $limit } {
    utl::error FLW 811 "Scan: $count flops need chains of $length, over the limit of $limit."
  }

  set flops [lsort -command by_x $flops]
  set file [open $report w]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $count / $chains }]
    set last [expr { ($chain + 1) * $count / $chains - 1 }]
    set band [lrange $flops $first $last]
    set half [expr { [llength $band] / 2 }]
    set west [lreverse [lsort -command by_y [lrange $band 0 [expr { $half - 1 }]]]]
    set east [lsort -command by_y [lrange $band $half end]]
    if { $port_edge eq "south" } {
      set west [lreverse $west]
      set east [lreverse $east]
    }
    set order [concat $west $east]

    set port [expr { $first_port + $chain }]
    set net [port_net $block "scan_in\[$port\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [output_net $block $flop]
    }

    # The RTL ties each scan output low; the tie cell goes once the last flop drives the port.
    set out_port [$block findBTerm "scan_out\[$port\]"]
    set tied_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if { $tied_net ne "NULL" } {
      foreach iterm [$tied_net getITerms] {
        set inst [$iterm getInst]
        if { [string match TIE* [[$inst getMaster] getName]] && [llength [$tied_net getITerms]] == 1 } {
          odb::dbInst_destroy $inst
        }
      }
      if { [llength [$tied_net getITerms]] == 0 && [llength [$tied_net getBTerms]] == 0 } {
        odb::dbNet_destroy $tied_net
      }
    }

    puts $file "chain $chain [llength $order] scan_in\[$port\] [lmap flop $order { $flop getName }] scan_out\[$port\]"
    puts "Scan chain $chain: [llength $order] flops"
  }
  close $file
}
