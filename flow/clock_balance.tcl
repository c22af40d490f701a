# Balances the gated branches of the built tree against each other and
# against the free-running leaves. The tree builder balances its ICGs only
# coarsely: on the gated netlist of release 1.1 their branches' mean arrivals
# spread over 134 ps at SS while each branch held within a few ps. Each
# branch is delayed to the target by buffers at the top of the subtree that
# it shares with others as late as it, so that a delay serves every branch
# below it.

set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 25.0
set balance_tolerance 12.0
set balance_window 45.0

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
sta::worst_slack_cmd max

proc balance_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# the tree as a parent map from each clock cell to the cell that drives it
proc balance_tree {block} {
  set parent {}
  set branch_sum {}
  set branch_count {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name [$pin instance]]
    set inst [tree_db_inst $block $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [tree_pin_arrival $pin slow]
    if {$arrival eq ""} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set head [[[$iterm getNet] getFirstOutput] getInst]
    set head_name [$head getName]
    dict incr branch_count $head_name
    if {![dict exists $branch_sum $head_name]} {
      dict set branch_sum $head_name 0.0
    }
    dict set branch_sum $head_name [expr {[dict get $branch_sum $head_name] + $arrival}]
    set node $head
    while {![dict exists $parent [$node getName]]} {
      set input [balance_clock_input $node]
      if {$input eq "NULL"} {
        dict set parent [$node getName] ""
        break
      }
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        dict set parent [$node getName] ""
        break
      }
      dict set parent [$node getName] [[$driver getInst] getName]
      set node [$driver getInst]
    }
  }
  set means {}
  dict for {head count} $branch_count {
    dict set means $head [expr {[dict get $branch_sum $head] / $count}]
  }
  return [list $parent $means $branch_count]
}

lassign [balance_tree $block] parent means counts

# Target: the latest leaf of at least 8 registers, less the window that the
# planned top of the tree leaves between its branches.
set target 0.0
dict for {head mean} $means {
  if {[dict get $counts $head] >= 8 && $mean > $target} {
    set target $mean
  }
}
set target [expr {$target - $balance_window}]

# The delay that a cell's input can take is the least that any leaf below it
# needs, less what its parent takes. A buffer adds 22 to 48 ps by its load and
# the wire to it; at 25 ps a buffer the leaves came within 50 ps of each other
# at SS, where more passes overshot. A leaf later than the target needs
# nothing, so that its siblings do not take its lateness on top of their own.
proc balance_plan {parent means target step tolerance} {
  set need {}
  dict for {head mean} $means {
    set deficit [expr {max(0.0, $target - $mean)}]
    set node $head
    while {$node ne ""} {
      if {![dict exists $need $node] || [dict get $need $node] > $deficit} {
        dict set need $node $deficit
      }
      set node [dict get $parent $node]
    }
  }
  set plan {}
  dict for {node amount} $need {
    set above [dict get $parent $node]
    set own [expr {$amount - ($above eq "" ? 0.0 : [dict get $need $above])}]
    if {$own >= $tolerance} {
      lappend plan $node [expr {max(1, int(round($own / $step)))}]
    }
  }
  return $plan
}

set plan [balance_plan $parent $means $target $balance_step $balance_tolerance]
set inserted 0
foreach {node buffers} $plan {
  set inst [$block findInst $node]
  set input [balance_clock_input $inst]
  set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set i 0} {$i < $buffers} {incr i} {
    insert_buffer -buffer_cell $balance_buffer -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
      -buffer_name clkbalance_${inserted} -net_name clknet_balance_${inserted}
    [[balance_clock_input $inst] getNet] setSigType CLOCK
    incr inserted
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [balance_tree $block] parent means counts

set low 1e9
set high -1e9
dict for {head mean} $means {
  if {[dict get $counts $head] < 8} {
    continue
  }
  set low [expr {min($low, $mean)}]
  set high [expr {max($high, $mean)}]
}
puts [format "clock_balance: target %.1f ps at SS, %d buffers before %d cells, branch means %.1f to %.1f ps" \
  $target $inserted [expr {[llength $plan] / 2}] $low $high]
