# Orders each scan chain again once the clock tree is built, so that its
# shift paths need few hold buffers. Placement stitched the chains along a
# snake of columns, blind to the tree; a shift path from a register whose
# clock arrives early to one whose clock arrives late fails hold by the
# difference, and by the derate on the two branches below the point where
# they part. Each chain keeps its registers, its first register and its last
# one (which placement chose so that no chain ends on a synchroniser's first
# stage); between them, registers on one leaf buffer stay together, and the
# leaves follow each other from the latest mean arrival to the earliest, so
# that every shift path between two leaves launches later than it captures.
# Within a leaf the registers follow the nearest neighbour.
#
# Expects the built tree in the session and $block; writes the new order to
# $::env(REPORTS)/chains.txt in the format of placement's listing.

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
sta::worst_slack_cmd max

set order_lockup u_scan_lockup

proc order_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk slow] || ![dict exists $times core_clk fast]} {
    error "scan_order: no core_clk arrival at [$inst getName]/CLK"
  }
  return [expr {[sta::time_sta_ui [dict get $times core_clk slow]] + [sta::time_sta_ui [dict get $times core_clk fast]]}]
}

proc order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_is_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

# the scan input that a net reaches, through buffers only
proc order_next {net lockup} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([$inst getName] eq $lockup && $pin eq "D")} {
      lappend found $iterm
    } elseif {[order_is_buffer $inst]} {
      set out [$inst getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[order_next [$out getNet] $lockup]
      }
    }
  }
  return $found
}

proc order_output {inst lockup} {
  if {[$inst getName] eq $lockup} {
    return [$inst findITerm Q]
  }
  return [$inst findITerm QN]
}

# whether a net reaches a port, through buffers only
proc order_reaches {net port} {
  if {[$port getNet] eq $net} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [order_is_buffer [$iterm getInst]]} {
      set out [[$iterm getInst] getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL" && [order_reaches [$out getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

# removes buffers that drive nothing now, and the nets they leave
proc order_sweep {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![order_is_buffer [$driver getInst]]} {
    return 0
  }
  set inst [$driver getInst]
  set upstream [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return [expr {1 + [order_sweep $upstream]}]
}

set order_chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out [$block findBTerm "scan_out\[$index\]"]
  set members {}
  while {1} {
    set next [order_next $net $order_lockup]
    if {[llength $next] == 0} {
      if {![order_reaches $net $out]} {
        error "scan_order: chain $index breaks after [llength $members] cells"
      }
      break
    }
    if {[llength $next] > 1} {
      error "scan_order: chain $index forks after [llength $members] cells"
    }
    set inst [[lindex $next 0] getInst]
    lappend members $inst
    set net [[order_output $inst $order_lockup] getNet]
  }
  lappend order_chains $members
}
if {[llength $order_chains] == 0} {
  error "scan_order: no scan_in port"
}

set links 0
set swept 0
set crossings_before 0
set crossings_after 0
set wire_before 0.0
set wire_after 0.0
set listing {}
set index 0
foreach members $order_chains {
  # the core_clk registers after the lockup, if the chain has one
  set start 0
  for {set i 0} {$i < [llength $members]} {incr i} {
    if {[[lindex $members $i] getName] eq $order_lockup} {
      set start [expr {$i + 1}]
    }
  }
  set head [lrange $members 0 [expr {$start - 1}]]
  set core [lrange $members $start end]
  set first [lindex $core 0]
  set last [lindex $core end]
  set body [lrange $core 1 end-1]

  set leaf_of {}
  set groups {}
  set sums {}
  foreach inst $core {
    set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    set leaf [$leaf getName]
    dict set leaf_of [$inst getName] $leaf
  }
  foreach inst $body {
    set leaf [dict get $leaf_of [$inst getName]]
    dict lappend groups $leaf $inst
    dict set sums $leaf [expr {([dict exists $sums $leaf] ? [dict get $sums $leaf] : 0.0) + [order_arrival $inst]}]
  }
  set ranked {}
  dict for {leaf insts} $groups {
    lappend ranked [list $leaf [expr {[dict get $sums $leaf] / [llength $insts]}]]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  set new [list $first]
  lassign [order_centre $first] x y
  foreach entry $ranked {
    set left [dict get $groups [lindex $entry 0]]
    while {[llength $left] > 0} {
      set best -1
      set best_distance 0
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [order_centre [lindex $left $i]] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend new $inst
      lassign [order_centre $inst] x y
    }
  }
  if {$last ne $first} {
    lappend new $last
  }
  if {[llength $new] != [llength $core]} {
    error "scan_order: chain $index has [llength $core] core registers and [llength $new] after ordering"
  }

  foreach {name sequence} [list before $core after $new] {
    for {set i 1} {$i < [llength $sequence]} {incr i} {
      set a [lindex $sequence [expr {$i - 1}]]
      set b [lindex $sequence $i]
      if {[dict get $leaf_of [$a getName]] ne [dict get $leaf_of [$b getName]]} {
        incr crossings_$name
      }
      lassign [order_centre $a] u v
      lassign [order_centre $b] x y
      set wire_$name [expr {[set wire_$name] + (abs($u - $x) + abs($v - $y)) / double([$block getDbUnitsPerMicron])}]
    }
  }

  for {set i 1} {$i < [llength $new]} {incr i} {
    set a [lindex $new [expr {$i - 1}]]
    set b [lindex $new $i]
    set si [$b findITerm SI]
    set target [[order_output $a $order_lockup] getNet]
    set old [$si getNet]
    if {$old eq $target} {
      continue
    }
    $si disconnect
    $si connect $target
    incr links
    incr swept [order_sweep $old]
  }
  set lines "chain $index [expr {[llength $members] - ([llength $head] > 0 ? 1 : 0)}] flops, scan_in\[$index\] to scan_out\[$index\]\n"
  foreach inst $head {
    if {[$inst getName] eq $order_lockup} {
      append lines "  [$inst getName] lockup\n"
    } else {
      append lines "  [$inst getName] apb_clk\n"
    }
  }
  foreach inst $new {
    append lines "  [$inst getName] core_clk\n"
  }
  append listing $lines
  incr index
}

set stream [open $::env(REPORTS)/chains.txt w]
puts -nonewline $stream $listing
close $stream
puts [format "scan_order: %d shift paths moved, %d buffers removed; leaf changes %d -> %d, chain wire %.0f -> %.0f um" \
  $links $swept $crossings_before $crossings_after $wire_before $wire_after]
