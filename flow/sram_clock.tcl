# The SRAMs need 50 ps of hold on every input and give their read data
# about 200 ps after the clock, so their clock pins take a tap that leads
# the registers' mean by 60 to 72 ps at FF: hold into them is met without
# chains of delay cells, and hold out of them keeps its margin. The SRAM
# paths allow 50 to 105 ps (the clock report's window, from run rc1's routed
# paths), and the search keeps its aim of 60 to 72 ps inside that range.
# Each pin has a buffer of its own, since its 25 fF would slow a tree net.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/clock_tree.tcl
set sram_window {60.0 72.0}
set sram_tries 6

# Candidates are the outputs of every buffer of the ungated core_clk tree
# whose loads are tree cells only, whatever the builder named it.
proc sram_candidates {block} {
  lassign [tree_trunk $block] trunk terminals
  return [concat $trunk [lmap inst $terminals {tree_output_net $inst}]]
}

proc sram_lead {clock_pin} {
  set mean [mean_clock_arrival core_clk fast]
  return [expr {$mean - [tree_arrival $clock_pin fast]}]
}

# The SRAM's first buffer stands beside the tap's driver, so that the wire
# loads it and not the tree, and a second splits a long wire at its middle.
# The wire adds about 0.55 ps per um at FF on these M5 clock wires.
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_mean [mean_clock_arrival core_clk fast]
set lead [expr {([lindex $sram_window 0] + [lindex $sram_window 1]) / 2.0}]
set target [expr {$register_mean - $lead}]
set taps {}
foreach net [sram_candidates $block] {
  set driver [$net getFirstOutput]
  set arrival [tree_arrival $driver fast]
  if {$arrival ne ""} {
    lappend taps [list $net $arrival {*}[tree_location [$driver getInst]]]
  }
}
puts "cts: register mean arrival at FF [format %.1f $register_mean] ps, SRAM pin target [format %.1f $target] ps, [llength $taps] candidate buffers"
foreach tap [lsort -real -index 1 $taps] {
  lassign $tap net arrival x y
  puts [format "cts:   candidate %s at %.1f ps, (%.1f, %.1f) um" [[[$net getFirstOutput] getInst] getName] $arrival $x $y]
}

# Each SRAM tries the hook-ups whose arrival at the SRAM is predicted
# nearest the target: a tap within reach, and one or two buffers of a size
# from its driver towards the SRAM. It keeps the first whose measured lead
# falls in the window, else the nearest. The slabs lie in the die's corners, where no tap
# within 70 um is early enough, so farther taps count too, each um beyond
# 60 weighed as 0.2 ps of error, and BUFx12 drives their wire.
set sram_reach 150.0
set hookups {BUFx12_ASAP7_75t_L 1 11.0 BUFx8_ASAP7_75t_L 1 12.0 BUFx4_ASAP7_75t_L 1 16.0 BUFx12_ASAP7_75t_L 2 22.0
  BUFx8_ASAP7_75t_L 2 24.0 BUFx4_ASAP7_75t_L 2 30.0}

proc sram_unhook {block clock_pin} {
  set net [$clock_pin getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match "*_clock_buffer*" [$inst getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc sram_hook {block clock_pin tap_net master_name stages} {
  set master [[ord::get_db] findMaster $master_name]
  set name [string map {. _} [[$clock_pin getInst] getName]]_clock
  lassign [[[$tap_net getFirstOutput] getInst] getLocation] tap_x tap_y
  set pin_box [$clock_pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set from $tap_net
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set part [expr {double($stages - $stage) / $stages}]
    set suffix [expr {$stage == 1 ? "" : "_$stage"}]
    set buffer [odb::dbInst_create $block $master ${name}_buffer$suffix]
    set net [odb::dbNet_create $block ${name}$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($tap_x + $part * ($pin_x - $tap_x))}] [expr {round($tap_y + $part * ($pin_y - $tap_y))}]
    $buffer setPlacementStatus PLACED
    set from $net
  }
  $clock_pin connect $from
}

# The model's error, read off each try, corrects the ranking of the rest.
# A lead inside the window by at least sram_inside is kept at once; else the
# try nearest the window's middle.
set correction 0.0
set sram_inside 2.0
proc sram_miss {measured} {
  lassign $::sram_window low high
  set middle [expr {($low + $high) / 2.0}]
  if {$measured < $low} {
    return [list [expr {$low - $measured}] [expr {abs($measured - $middle)}]]
  } elseif {$measured > $high} {
    return [list [expr {$measured - $high}] [expr {abs($measured - $middle)}]]
  }
  return [list 0.0 [expr {abs($measured - $middle)}]]
}

proc sram_search {clock_pin} {
  global block taps sram_reach hookups sram_tries correction target register_mean sram_window sram_inside
  set sram_name [[$clock_pin getInst] getName]
  set pin_box [$clock_pin getBBox]
  set pin_x [ord::dbu_to_microns [$pin_box xMin]]
  set pin_y [ord::dbu_to_microns [$pin_box yMin]]
  set hookups_near {}
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $sram_reach} {
      continue
    }
    foreach {master stages delay} $hookups {
      lappend hookups_near [list $net $master $stages [expr {$arrival + 0.55 * $distance + $delay}] $distance]
    }
  }
  if {![llength $hookups_near]} {
    error "sram_clock: no tap within $sram_reach um of $sram_name"
  }

  set best {}
  set best_miss 1e9
  set best_try 0
  set tried {}
  for {set try 1} {$try <= $sram_tries} {incr try} {
    set ranked {}
    foreach hookup $hookups_near {
      lassign $hookup net master stages predicted distance
      if {[list $net $master $stages] ni $tried} {
        set penalty [expr {0.2 * max(0.0, $distance - 60.0)}]
        lappend ranked [list {*}$hookup [expr {abs($predicted + $correction - $target) + $penalty}]]
      }
    }
    if {![llength $ranked]} {
      break
    }
    lassign [lindex [lsort -real -index 5 $ranked] 0] tap_net master stages predicted distance
    lappend tried [list $tap_net $master $stages]
    sram_unhook $block $clock_pin
    $clock_pin disconnect
    sram_hook $block $clock_pin $tap_net $master $stages
    estimate_parasitics -placement
    set measured [sram_lead $clock_pin]
    set correction [expr {$register_mean - $measured - $predicted}]
    lassign [sram_miss $measured] miss off_middle
    puts [format "cts: %s on %s by %d %s, %.1f um away, lead %.1f ps at FF" $sram_name [$tap_net getName] \
      $stages $master $distance $measured]
    set score [expr {$miss * 1000.0 + $off_middle}]
    if {$score < $best_miss} {
      set best_miss $score
      set best [list $tap_net $master $stages]
      set best_try $try
    }
    if {$measured >= [lindex $sram_window 0] + $sram_inside && $measured <= [lindex $sram_window 1] - $sram_inside} {
      break
    }
  }
  if {$best_try != $try || $try > $sram_tries} {
    sram_unhook $block $clock_pin
    $clock_pin disconnect
    sram_hook $block $clock_pin {*}$best
  }
  puts "cts: $sram_name from [[lindex $best 0] getName] by [lindex $best 2] [lindex $best 1]"
}

foreach sram $srams {
  sram_search [lindex $sram 0]
}

# Each hook-up loads the tree above the taps of the ones before it, and the
# legalisation moves the buffers that stand beside a tap's driver: in run
# int2 u_act0's lead fell from 63.5 ps at its hook-up to 52.1 ps at the end
# of the stage. The leads are read again once the buffers are legal, and an
# SRAM outside the window searches again, for two rounds at most.
detailed_placement
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival core_clk fast]
  set target [expr {$register_mean - $lead}]
  set outside {}
  foreach sram $srams {
    set clock_pin [lindex $sram 0]
    set measured [sram_lead $clock_pin]
    puts [format "cts: round %d, %s lead %.1f ps at FF" $round [[$clock_pin getInst] getName] $measured]
    if {[lindex [sram_miss $measured] 0] > 0.0} {
      lappend outside $clock_pin
    }
  }
  if {![llength $outside]} {
    break
  }
  foreach clock_pin $outside {
    sram_search $clock_pin
  }
  detailed_placement
}
estimate_parasitics -placement
foreach sram $srams {
  set clock_pin [lindex $sram 0]
  puts [format "cts: %s lead %.1f ps at FF after the hook-ups" [[$clock_pin getInst] getName] [sram_lead $clock_pin]]
}
detailed_placement
global_connect
