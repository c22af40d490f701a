# Hold classes at FF: the endpoints that the tree stage's hold repair has to
# mend, by class of their worst path, and the hold cells that the repair then
# took for each class.
#
#   PRE=<cts>/pre_hold.odb    the tree stage's database before hold repair
#   POST=<cts>/cts.odb        the same stage's database after it
#   REPORTS=<dir>             hold_classes.rpt is written there
#
# Run with PHASE=classes, then PHASE=cells.
# Phase 1 reads PRE with the state of the tree stage at its hold repair
# (estimated parasitics, M5 clock wires, the flow's constraints) and classes
# every endpoint whose FF hold slack is under the repair's margin of 10 ps.
# Phase 2 reads POST, follows each hold cell's output through buffers, hold
# cells and logic to the register, gate, SRAM and port pins it feeds, and
# gives it the class of those endpoints (the commonest, where they differ).
#
# Classes: shift_leaf (SI pin, launch and capture register on one clock
# net), shift_cross (SI pin, different clock nets), functional (a register's
# D pin from a register), gate_enable (a clock gate's ENA or SE), sram_in (an
# SRAM input), sram_out (launched by an SRAM), port_in (launched by an input
# port), port_out (an output port).
set_thread_count $::env(THREADS)
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_tree.tcl
set margin 10.0
set reports $::env(REPORTS)

# The constraints are read once the parasitics are estimated, as at the
# tree stage's repair, since they pick the port budgets' reference register
# by its clock arrival: read on a wireless estimate they pick one 23 ps
# early at FF, and every input port then reads that much worse.
proc load_state {odb} {
  read_db $odb
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  read_sdc $::env(SDC)
  estimate_parasitics -placement
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "hold_classes: port budget reference $key"
  }
}

proc inst_of {name} {
  set parts [split $name "/"]
  if {[llength $parts] < 2} {
    return ""
  }
  return [join [lrange $parts 0 end-1] "/"]
}

proc is_macro {block name} {
  set inst [tree_db_inst $block $name]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc clock_net {block inst_name} {
  set inst [tree_db_inst $block $inst_name]
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

proc path_class {block start end} {
  set start_inst [inst_of $start]
  set end_inst [inst_of $end]
  if {$start_inst eq ""} {
    return port_in
  }
  if {$end_inst eq ""} {
    return port_out
  }
  if {[is_macro $block $start_inst]} {
    return sram_out
  }
  if {[is_macro $block $end_inst]} {
    return sram_in
  }
  set pin [lindex [split $end "/"] end]
  set master [[[tree_db_inst $block $end_inst] getMaster] getName]
  if {[string match "ICG*" $master]} {
    return gate_enable
  }
  if {$pin eq "SI"} {
    if {[clock_net $block $start_inst] eq [clock_net $block $end_inst]} {
      return shift_leaf
    }
    return shift_cross
  }
  return functional
}

proc clock_pin_of {block inst_name} {
  set inst [tree_db_inst $block $inst_name]
  foreach name {CLK clk} {
    if {[$inst findITerm $name] ne "NULL"} {
      return [get_pins "$inst_name/$name"]
    }
  }
  return ""
}

set classes {shift_leaf shift_cross functional gate_enable sram_in sram_out port_in port_out}

# phase 1: endpoints under the margin before repair
if {$::env(PHASE) eq "classes"} {
load_state $::env(PRE)
set block [ord::get_db_block]
set reference ""
foreach {key pin} [array get ::clock_arrival::chosen] {
  if {[string match "core_clk,*" $key]} {
    set reference $pin
  }
}
set ends {}
set rows {}
foreach class $classes {
  dict set count $class 0
  dict set negative $class 0
  dict set deficit $class 0.0
  dict set skew $class {}
  dict set data $class {}
}
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $margin]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [path_class $block $start $end]
  dict set ends $end $class
  dict incr count $class
  if {$slack < 0} {
    dict incr negative $class
  }
  dict set deficit $class [expr {[dict get $deficit $class] + $margin - $slack}]
  # launch and capture clock arrival at FF without derates, and the data
  # path from the start pin (the launching register's output, or the port)
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set start_inst [inst_of $start]
  if {$start_inst eq ""} {
    set launch [tree_pin_arrival $reference fast ""]
  } else {
    set launch [tree_pin_arrival [clock_pin_of $block $start_inst] fast ""]
  }
  set capture ""
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$capture_pin ne "" && $capture_pin ne "NULL"} {
    set capture [tree_pin_arrival $capture_pin fast ""]
  }
  if {$capture ne "" && $launch ne ""} {
    dict lappend skew $class [expr {$capture - $launch}]
  }
  dict lappend data $class [expr {$arrival - $first}]
  lappend rows [list $class $slack $launch $capture [expr {$arrival - $first}] $start $end]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

set stream [open $reports/hold_classes.rpt w]
puts $stream "Hold classes at FF, estimated parasitics, repair margin $margin ps"
puts $stream "before repair: [file tail [file dirname $::env(PRE)]]/[file tail $::env(PRE)]"
puts $stream "endpoints under the margin: [llength $paths]"
puts $stream ""
puts $stream [format "%-12s %9s %9s %12s %14s %14s" class endpoints negative deficit_ps mean_skew_ps mean_data_ps]
foreach class $classes {
  puts $stream [format "%-12s %9d %9d %12.0f %14s %14s" $class [dict get $count $class] [dict get $negative $class] \
    [dict get $deficit $class] [mean [dict get $skew $class]] [mean [dict get $data $class]]]
}
puts $stream ""
puts $stream "skew: the capture register's clock arrival at FF less the launching register's, or for a port"
puts $stream "the reference register's (no derates; a late capture takes hold slack); data: the path from the start"
puts $stream "pin (the launching register's output, or the port) to the endpoint, with derates"
puts $stream ""

# the worst twenty of each class
foreach class $classes {
  set worst [lrange [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $class]] 0 9]
  if {[llength $worst] == 0} {
    continue
  }
  puts $stream "worst $class:"
  foreach row $worst {
    lassign $row class slack launch capture data start end
    puts $stream [format "  %7.1f  launch %6s capture %6s data %6.1f  %s -> %s" $slack \
      [expr {$launch eq "" ? "-" : [format %.1f $launch]}] [expr {$capture eq "" ? "-" : [format %.1f $capture]}] $data $start $end]
  }
}
close $stream

set stream [open $reports/hold_ends.txt w]
dict for {end class} $ends {
  puts $stream "$end $class"
}
close $stream
puts "hold_classes: [llength $paths] endpoints under $margin ps"
exit
}

# phase 2: the repair's cells by the class of the endpoints they feed
set ends {}
set stream [open $reports/hold_ends.txt]
while {[gets $stream line] >= 0} {
  dict set ends [lindex $line 0] [lindex $line 1]
}
close $stream
read_db $::env(POST)
set block [ord::get_db_block]
source [file dirname [info script]]/hold_walk.tcl
foreach class [concat $classes unclassed] {
  dict set cells $class 0
}
set total 0
set unclassed_pins {}
foreach inst [$block getInsts] {
  if {![string match "hold*" [$inst getName]]} {
    continue
  }
  incr total
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  set votes {}
  if {$net ne ""} {
    foreach pin [hold_downstream $net] {
      if {[dict exists $ends $pin]} {
        dict incr votes [dict get $ends $pin]
      }
    }
  }
  if {[dict size $votes] == 0} {
    dict incr cells unclassed
    # by the pin that the cell's loads reach first
    set first [lindex [hold_downstream $net] 0]
    set kind [expr {[string first "/" $first] < 0 ? "port" : [lindex [split $first "/"] end]}]
    dict incr unclassed_pins $kind
  } else {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict incr cells $best
  }
}
set stream [open $reports/hold_classes.rpt a]
puts $stream ""
puts $stream "after repair: [file tail [file dirname $::env(POST)]]/[file tail $::env(POST)], $total hold cells"
puts $stream [format "%-12s %9s" class hold_cells]
foreach class [concat $classes unclassed] {
  puts $stream [format "%-12s %9d" $class [dict get $cells $class]]
}
puts $stream "unclassed: cells whose loads reach no endpoint that was under the margin before repair;"
puts $stream "by the pin that their loads reach first: [lsort -stride 2 -index 1 -integer -decreasing $unclassed_pins]"
close $stream
puts "hold_classes: $total hold cells; see $reports/hold_classes.rpt"
