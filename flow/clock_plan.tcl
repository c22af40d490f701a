# Plans the top of the core_clk tree once the builder has made its subtrees.
# The builder pads every branch to its latest with delay buffers (delaybuf_*),
# which put five of them at the register tree's root and its insertion at
# 448 ps at SS in release 1.1. They are removed, and each branch head (a clock
# gate, or the root of the free-running register tree) is hung instead on
# the trunk net whose arrival, with the head's own latency below it, comes
# nearest a common target. The target is the earliest that the slowest branch
# can reach.

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/clock_tree.tcl
set plan_tolerance 25.0
set plan_reach 80.0
set plan_passes 4
set plan_moves 8
set plan_joins 2

# the builder's delay buffers
set removed 0
foreach inst [$block getInsts] {
  if {![string match "delaybuf_*" [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [tree_loads $output]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed
}

# A tree buffer whose only load is another buffer delays what lies below it
# and distributes nothing, as the builder's own root of the register tree
# does. It is taken out too.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*" [$inst getName]] || ![tree_is_buffer $inst]} {
    continue
  }
  set output [tree_output_net $inst]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL" || [$input getSigType] ne "CLOCK"} {
    continue
  }
  set loads [tree_loads $output]
  if {[llength $loads] != 1 || ![tree_is_buffer [[lindex $loads 0] getInst]]} {
    continue
  }
  set load [lindex $loads 0]
  odb::dbInst_destroy $inst
  $load disconnect
  $load connect $input
  odb::dbNet_destroy $output
  incr bypassed
}

# Registers on a net that also drives tree cells move to the nearest leaf
# net of the same clock. The builder hung u_slab0.ce_q so in release 1.1,
# 109.5 um from its driver, where its clock read 111.6 ps of slew at TT.
set leaf_nets {}
set mixed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [tree_load_counts $net] tree registers
  if {$registers && $tree} {
    lappend mixed_nets $net
  } elseif {$registers && [tree_is_buffer [[$net getFirstOutput] getInst]]} {
    dict lappend leaf_nets [tree_root $net] $net
  }
}
set rehung 0
foreach net $mixed_nets {
  set root [tree_root $net]
  foreach iterm [tree_loads $net] {
    if {![tree_is_register_clock $iterm]} {
      continue
    }
    lassign [tree_location [$iterm getInst]] sx sy
    set best ""
    set best_distance 1e9
    if {[dict exists $leaf_nets $root]} {
      foreach leaf [dict get $leaf_nets $root] {
        lassign [tree_location [[$leaf getFirstOutput] getInst]] lx ly
        set distance [expr {abs($lx - $sx) + abs($ly - $sy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $leaf
        }
      }
    }
    if {$best eq ""} {
      error "clock_plan: no leaf net of $root for [[$iterm getInst] getName] on [$net getName]"
    }
    $iterm disconnect
    $iterm connect $best
    incr rehung
  }
}
puts "clock_plan: $rehung registers moved from [llength $mixed_nets] nets above the leaves"

# Registers far from their leaf's driver keep their place and get a leaf
# buffer of their own. The builder's clusters span at most 40 um, but on a
# sparse gated clock it hands a lone register to a leaf whose other registers
# lie elsewhere: on rel13's tree, first_word_slab lay 97.8 um from the driver
# of its leaf on first_word_clk, whose other nine registers lie within 4 um of
# it, and read 73.6 ps of clock slew at TT against sign-off's 60; no other
# leaf of that clock lay nearer. Every register more than plan_far um from its
# leaf's driver is taken off that leaf. The far registers of one leaf that lie
# within plan_far_group um of the first of them share a BUFx4, fed from the
# net that feeds their old leaf, so that they stay at the leaf's depth. The
# buffer stands beside the old leaf's driver and drives the long wire to its
# registers itself, so that the feeding net, which the old leaf's siblings
# share, carries no long wire into the balancing that follows. The end of
# that wire reads more clock slew than sign-off allows; the eco stage hangs
# such a pin on a repeater beside it (flow/eco.tcl). Their data wires do not
# change, and the repairs that follow see the new clock wires.
set plan_far 60.0
set plan_far_group 40.0
set far_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set far_buffers 0
set far_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || ![tree_is_leaf_net $net]} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![tree_is_buffer $driver]} {
    continue
  }
  set feed [[$driver findITerm A] getNet]
  lassign [tree_location $driver] dx dy
  set far {}
  foreach iterm [tree_loads $net] {
    lassign [tree_location [$iterm getInst]] sx sy
    set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
    if {[tree_is_register_clock $iterm] && $distance > $plan_far} {
      lappend far [list $iterm $sx $sy $distance]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] first fx fy
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm sx sy distance
      if {abs($sx - $fx) + abs($sy - $fy) <= $plan_far_group} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set name "clkbuf_far_${far_buffers}_[$net getName]"
    set buffer [odb::dbInst_create $block $far_master $name]
    set leaf [odb::dbNet_create $block "clknet_far_${far_buffers}_[$net getName]"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    foreach entry $group {
      lassign $entry iterm sx sy distance
      $iterm disconnect
      $iterm connect $leaf
      incr far_registers
      puts [format "clock_plan: far register %s, %.1f um from %s, on %s" \
        [[$iterm getInst] getName] $distance [$driver getName] $name]
    }
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr far_buffers
  }
}
puts "clock_plan: $far_registers registers more than $plan_far um from their leaf's driver hung on $far_buffers leaf buffers of their own"


# Wire from a tap to a head adds about 0.9 ps per um at SS on the M5 clock
# wires, from the tree of release 1.1.
set wire_delay 0.9
set last_moves {}
set last_range 1e9
for {set pass 1} {1} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [tree_trunk $block] trunk terminals
  set heads [tree_heads $block]
  set taps [tree_taps $trunk]
  set branches {}
  set floor 0.0
  foreach head $heads {
    set branch [tree_branch $head slow]
    if {![llength $branch]} {
      continue
    }
    lassign $branch input_arrival mean count
    set own [expr {$mean - $input_arrival}]
    lassign [tree_location $head] hx hy
    set excluded {}
    if {[tree_is_buffer $head]} {
      set excluded [tree_subtree_nets [tree_output_net $head]]
    }
    set earliest 1e9
    foreach tap $taps {
      lassign $tap net arrival tx ty
      if {$net in $excluded} {
        continue
      }
      set distance [expr {abs($tx - $hx) + abs($ty - $hy)}]
      if {$distance > $plan_reach} {
        continue
      }
      set earliest [expr {min($earliest, $arrival + $wire_delay * $distance + $own)}]
    }
    dict set branches [$head getName] [list $head $mean $own $count $earliest $excluded]
    set floor [expr {max($floor, min($earliest, $mean))}]
  }
  if {$pass == 1} {
    set target $floor
  }
  set low 1e9
  set high 0.0
  set errors {}
  dict for {name branch} $branches {
    lassign $branch head mean own count earliest excluded
    set low [expr {min($low, $mean)}]
    set high [expr {max($high, $mean)}]
    if {abs($mean - $target) > $plan_tolerance} {
      lappend errors [list $name [expr {abs($mean - $target)}]]
    }
  }
  set range [expr {$high - $low}]
  puts [format "clock_plan: pass %d, target %.1f ps at SS, %d branches from %.1f to %.1f ps" \
    $pass $target [dict size $branches] $low $high]

  # a pass that widened the spread is taken back
  if {$range > $last_range} {
    foreach move $last_moves {
      lassign $move input net
      $input disconnect
      $input connect $net
    }
    puts "clock_plan: the [llength $last_moves] moves of pass [expr {$pass - 1}] taken back"
    break
  }
  if {$pass > $plan_passes || ![llength $errors]} {
    break
  }
  set last_range $range
  set last_moves {}

  # The worst heads move first, a few a pass, since each move loads the
  # trunk net that it joins.
  set moved 0
  set joins {}
  foreach entry [lsort -real -decreasing -index 1 $errors] {
    if {$moved >= $plan_moves} {
      break
    }
    lassign [dict get $branches [lindex $entry 0]] head mean own count earliest excluded
    lassign [tree_location $head] hx hy
    set input [tree_clock_input $head]
    set best ""
    set best_error [expr {abs($mean - $target)}]
    foreach tap $taps {
      lassign $tap net arrival tx ty
      if {$net in $excluded || $net eq [$input getNet]} {
        continue
      }
      if {[dict exists $joins $net] && [dict get $joins $net] >= $plan_joins} {
        continue
      }
      set distance [expr {abs($tx - $hx) + abs($ty - $hy)}]
      if {$distance > $plan_reach} {
        continue
      }
      set error [expr {abs($arrival + $wire_delay * $distance + $own - $target)}]
      if {$error < 0.5 * $best_error} {
        set best_error $error
        set best $net
      }
    }
    if {$best ne ""} {
      lappend last_moves [list $input [$input getNet]]
      $input disconnect
      $input connect $best
      dict incr joins $best
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}

# Clock-gate enables. A gate's enable settles before the gate's own clock,
# which leads the gate's registers by the gate's own latency, 80 to 180 ps at
# SS. In run int2 the balancing of this plan left u_gather.u_wave_gate's 68
# registers 25 ps before the registers' mean, inside the tolerance, and its
# enable from cfg_abort (launched late, behind u_regs.u_config_gate) read
# -25.6 ps after the tree stage's setup repair and +6.5 ps at global route,
# the worst path of the block. Before repair the slacks say little (the
# same enable read -250.8 ps when the plan ran), so the tree stage calls
# this after its setup repair: a gate whose enable slack is under the bound
# moves to a later trunk tap by what it lacks, as far as the paths from its
# registers to the rest of the block keep the bound, and no further than the
# plan's tolerance past the registers' mean. A move that does not raise the
# enable's slack by 3 ps, or that takes the room under the bound, is taken
# back.
set plan_enable_bound 30.0
proc plan_worst {paths} {
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# worst setup slack of the paths from a branch's registers that end outside
# the branch, whose clock moves with them
proc plan_room {head sinks} {
  set members [dict create [$head getName] 1]
  set pins {}
  foreach sink $sinks {
    set name [[$sink getInst] getName]
    dict set members $name 1
    lappend pins [get_pins "$name/[[$sink getMTerm] getName]"]
  }
  set room ""
  foreach path [find_timing_paths -path_delay max -from $pins -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set room [get_property $path slack]
    set end [get_property $path endpoint]
    if {![dict exists $members [get_full_name [$end instance]]]} {
      break
    }
  }
  if {$room eq ""} {
    set room 1e9
  }
  return $room
}

proc plan_gate_enables {} {
  global plan_enable_bound plan_tolerance plan_reach wire_delay
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival core_clk slow]
  lassign [tree_trunk $block] trunk terminals
  set taps [tree_taps $trunk]
  set moves {}
  foreach head [tree_heads $block] {
    if {![tree_is_gate $head]} {
      continue
    }
    set name [$head getName]
    set slack [plan_worst [find_timing_paths -path_delay max -to [get_pins $name/ENA] -group_path_count 1]]
    if {$slack eq "" || $slack >= $plan_enable_bound} {
      continue
    }
    lassign [tree_branch $head slow] input_arrival branch_mean count
    set own [expr {$branch_mean - $input_arrival}]
    set sinks [tree_sinks [tree_output_net $head]]
    set room [plan_room $head $sinks]
    set shift [expr {min($plan_enable_bound - $slack, $room - $plan_enable_bound, $mean + $plan_tolerance - $branch_mean)}]
    puts [format "clock_plan: gate %s enable %.1f ps, registers at %.1f ps (mean %.1f), room %.1f ps, shift %.1f ps" \
      $name $slack $branch_mean $mean $room $shift]
    if {$shift < 3.0} {
      continue
    }
    set input [tree_clock_input $head]
    lassign [tree_location $head] hx hy
    set best ""
    set best_error 1e9
    foreach tap $taps {
      lassign $tap net arrival tx ty
      if {$net eq [$input getNet]} {
        continue
      }
      set distance [expr {abs($tx - $hx) + abs($ty - $hy)}]
      if {$distance > $plan_reach} {
        continue
      }
      set predicted [expr {$arrival + $wire_delay * $distance + $own - $branch_mean}]
      if {$predicted < 3.0 || $predicted > $shift + 5.0} {
        continue
      }
      set error [expr {abs($predicted - $shift)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
      }
    }
    if {$best eq ""} {
      puts "clock_plan: gate $name has no later tap within reach"
      continue
    }
    lappend moves [list $head $input [$input getNet] $slack $branch_mean $room]
    $input disconnect
    $input connect $best
  }
  if {![llength $moves]} {
    puts "clock_plan: no clock gate moved for its enable"
    return
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set kept 0
  foreach move $moves {
    lassign $move head input old_net old_slack old_mean old_room
    set name [$head getName]
    set slack [plan_worst [find_timing_paths -path_delay max -to [get_pins $name/ENA] -group_path_count 1]]
    lassign [tree_branch $head slow] input_arrival branch_mean count
    set room [plan_room $head [tree_sinks [tree_output_net $head]]]
    if {$slack < $old_slack + 3.0 || $room < min($old_room, $plan_enable_bound)} {
      $input disconnect
      $input connect $old_net
      puts [format "clock_plan: gate %s move taken back: enable %.1f ps, room %.1f ps" $name $slack $room]
      continue
    }
    incr kept
    puts [format "clock_plan: gate %s on %s: enable %.1f to %.1f ps, registers %.1f to %.1f ps, room %.1f to %.1f ps" \
      $name [[$input getNet] getName] $old_slack $slack $old_mean $branch_mean $old_room $room]
  }
  estimate_parasitics -placement
  puts "clock_plan: $kept of [llength $moves] clock gates moved for their enables"
}

# buffers left without loads
set dropped 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {[tree_is_buffer $inst] && [string match "clkbuf_*" [$inst getName]]} {
      set net [tree_output_net $inst]
      if {$net eq "NULL" || ![llength [tree_loads $net]]} {
        lappend idle $inst
      }
    }
  }
  if {![llength $idle]} {
    break
  }
  foreach inst $idle {
    set net [tree_output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr dropped
  }
}
puts "clock_plan: $removed delay buffers and $bypassed single-load buffers removed, $dropped idle tree buffers removed, [llength $trunk] trunk nets, [llength $terminals] terminals"
