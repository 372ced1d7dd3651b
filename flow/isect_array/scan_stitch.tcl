source $::env(FLOW_COMMON)/scan.tcl

# CHAIN ORDER
# A link between the registers of two clock gates pays for the skew between their branches and for the derates on
# them, back to the column's tree. Chained in bands across the column at release 1.3, 43% of such links took a hold
# buffer (4,017 in all, half of the column's hold area), against 0.3% of the links within one gate. Chained gate
# by gate at release 1.4, the chains took 50 mm of wire against 26 mm in bands, since they crossed the column's
# height more than once and ended far from their ports.
# The column is cut into bands again, one a chain, and each chain runs up the west half of its band and back down
# the east half. Moves that shorten a chain then reorder it, and a link to another gate counts SCAN_GATE_CHANGE
# microns more than its length, so that the chain stays with one gate where that costs little wire.
proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc link_cost { a b } {
  global node_x node_y node_gate gate_change
  set cost [expr { abs($node_x($a) - $node_x($b)) + abs($node_y($a) - $node_y($b)) }]
  if { $node_gate($a) != $node_gate($b) && $node_gate($a) >= 0 && $node_gate($b) >= 0 } {
    set cost [expr { $cost + $gate_change }]
  }
  return $cost
}

# The nearest flops of each flop in its own chain, searched among its neighbours in y.
proc near_nodes { nodes count } {
  global node_x node_y
  set by_y [lsort -integer -index 0 [lmap node $nodes { list $node_y($node) $node }]]
  set size [llength $by_y]
  set near [dict create]
  for { set i 0 } { $i < $size } { incr i } {
    set node [lindex $by_y $i 1]
    set found {}
    set last [expr { min($size - 1, $i + 3 * $count) }]
    for { set j [expr { max(0, $i - 3 * $count) }] } { $j <= $last } { incr j } {
      if { $j != $i } {
        set other [lindex $by_y $j 1]
        lappend found [list [expr { abs($node_x($node) - $node_x($other)) + abs($node_y($node) - $node_y($other)) }] \
          $other]
      }
    }
    dict set near $node [lmap pair [lrange [lsort -integer -index 0 $found] 0 [expr { $count - 1 }]] { lindex $pair 1 }]
  }
  return $near
}

# Two-opt and or-opt moves on one chain, whose ends stay on its ports.
proc improve_chain { order near } {
  set last [expr { [llength $order] - 1 }]
  for { set round 0 } { $round < 30 } { incr round } {
    set moves 0
    set index 0
    foreach node $order {
      set pos($node) $index
      incr index
    }

    foreach a [lrange $order 1 end-1] {
      foreach b [dict get $near $a] {
        set p $pos($a)
        set q $pos($b)
        if { $p > $q } {
          lassign [list $q $p] p q
        }
        if { $q - $p < 2 } {
          continue
        }
        set node_a [lindex $order [expr { $p - 1 }]]
        set node_b [lindex $order $p]
        set node_c [lindex $order [expr { $q - 1 }]]
        set node_d [lindex $order $q]
        set delta [expr { [link_cost $node_a $node_c] + [link_cost $node_b $node_d] \
          - [link_cost $node_a $node_b] - [link_cost $node_c $node_d] }]
        if { $delta < 0 } {
          set order [lreplace $order $p [expr { $q - 1 }] {*}[lreverse [lrange $order $p [expr { $q - 1 }]]]]
          for { set k $p } { $k < $q } { incr k } {
            set pos([lindex $order $k]) $k
          }
          incr moves
        }
      }
    }

    foreach length {1 2 3} {
      foreach a [lrange $order 1 end-1] {
        set i $pos($a)
        set end [expr { $i + $length - 1 }]
        if { $end >= $last } {
          continue
        }
        set first [lindex $order $i]
        set final [lindex $order $end]
        set before [lindex $order [expr { $i - 1 }]]
        set after [lindex $order [expr { $end + 1 }]]
        set gain [expr { [link_cost $before $first] + [link_cost $final $after] - [link_cost $before $after] }]
        set best 0
        set best_at -1
        foreach b [dict get $near $a] {
          set j $pos($b)
          foreach edge [list [expr { $j - 1 }] $j] {
            if { $edge < 0 || $edge >= $last || ($edge >= $i - 1 && $edge <= $end) } {
              continue
            }
            set u [lindex $order $edge]
            set v [lindex $order [expr { $edge + 1 }]]
            set base [link_cost $u $v]
            set forward [expr { [link_cost $u $first] + [link_cost $final $v] - $base - $gain }]
            set backward [expr { [link_cost $u $final] + [link_cost $first $v] - $base - $gain }]
            if { $forward < $best } {
              set best $forward
              set best_at $edge
              set best_reversed 0
            }
            if { $backward < $best } {
              set best $backward
              set best_at $edge
              set best_reversed 1
            }
          }
        }
        if { $best_at >= 0 } {
          set segment [lrange $order $i $end]
          if { $best_reversed } {
            set segment [lreverse $segment]
          }
          set order [lreplace $order $i $end]
          set at [expr { $best_at < $i ? $best_at + 1 : $best_at + 1 - $length }]
          set order [linsert $order $at {*}$segment]
          set index 0
          foreach node $order {
            set pos($node) $index
            incr index
          }
          incr moves
        }
      }
    }
    if { $moves == 0 } {
      break
    }
  }
  return $order
}

proc by_y { nodes direction } {
  global node_y
  return [lmap pair [lsort -integer $direction -index 0 [lmap node $nodes { list $node_y($node) $node }]] {
    lindex $pair 1
  }]
}

# The flow sources this hook inside a procedure, and the ordering procedures read these arrays as globals.
global node_x node_y node_gate gate_change
set block [ord::get_db_block]
set flops {}
set gate_ids [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set source [clock_source $inst]
    if { ![dict exists $gate_ids $source] } {
      dict set gate_ids $source [dict size $gate_ids]
    }
    lassign [inst_center $inst] x y
    set node_x($inst) $x
    set node_y($inst) $y
    set node_gate($inst) [dict get $gate_ids $source]
    lappend flops [list $x $inst]
  }
}
set flops [lmap pair [lsort -integer -index 0 $flops] { lindex $pair 1 }]
set gate_change [expr { round($::env(SCAN_GATE_CHANGE) * [$block getDefUnits]) }]

set chains $::env(SCAN_CHAINS)
set count [llength $flops]
if { ($count + $chains - 1) / $chains > $::env(SCAN_CHAIN_LIMIT) } {
  utl::error FLW 812 "Scan: $count flops need chains over the limit of $::env(SCAN_CHAIN_LIMIT)."
}
set orders {}
set changes 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set band [lrange $flops [expr { $chain * $count / $chains }] [expr { ($chain + 1) * $count / $chains - 1 }]]
  set half [expr { [llength $band] / 2 }]
  set port [expr { $::env(SCAN_FIRST_PORT) + $chain }]
  foreach end {in out} {
    lassign [inst_center [$block findBTerm "scan_${end}\[$port\]"]] node_x($end) node_y($end)
    set node_gate($end) -1
  }
  set order [concat in [by_y [lrange $band 0 [expr { $half - 1 }]] -increasing] \
    [by_y [lrange $band $half end] -decreasing] out]
  set order [lrange [improve_chain $order [near_nodes $band 16]] 1 end-1]
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if { $node_gate($from) != $node_gate($to) } {
      incr changes
    }
  }
  lappend orders $order
}
puts "Scan order: $count flops under [dict size $gate_ids] clock sources, $changes links between two of them"

# STITCH
# The top's scan ports stand on the south edge.
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set links [lindex $orders $chain]
  set port [expr { $::env(SCAN_FIRST_PORT) + $chain }]
  set net [port_net $block "scan_in\[$port\]"]
  foreach flop $links {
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

  puts $file "chain $chain [llength $links] scan_in\[$port\] [lmap flop $links { $flop getName }] scan_out\[$port\]"
  puts "Scan chain $chain: [llength $links] flops"
}
close $file

# PORT BUFFERS
# Global placement's repair and the stitch leave some ports without their buffer. Added only after the tree, the
# missing buffers (463, most of them on req_data, l1_rsp_data and scan_in) came into the margins at once, and
# legalizing spread cells up to 240 um. They are added here, before legalizing, and kept. test_mode gets its
# repeaters after the tree.
source $::env(FLOW_COMMON)/util.tcl
add_port_buffers $::env(PORT_BUFFER) test_mode
keep_port_buffers

# SPARE CELLS
# Only the control column's cells share out its clusters. The channels hold port buffers and the cells at the
# tiles' edges.
source [file join [file dirname [info script]] geometry.tcl]
source $::env(FLOW_COMMON)/spares.tcl
set ::spare_x_max [dict get [array_geometry] column_x1]
insert_spares [ord::get_db_block]
