set block [ord::get_db_block]

proc scan_enable_is_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

# loads of a net through buffers, which are removed with their nets
proc scan_enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![scan_enable_is_buffer $inst]} {
      lappend loads $iterm
      continue
    }
    set below [[$inst getFirstOutput] getNet]
    lappend loads {*}[scan_enable_loads $below]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
  }
  return $loads
}

# groups of at most limit items {x y pin}, halved along the wider side
proc scan_enable_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_enable_split [lrange $sorted $half end] $limit]]
}

proc scan_enable_buffer {block master_name name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # The net takes its own name: a written netlist that declares a net and an
  # instance of one name is refused by the tools that read it back.
  set net [odb::dbNet_create $block ${name}_net]
  [$inst getFirstOutput] connect $net
  return $inst
}

set scan_enable_pins [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $scan_enable_pins] != 1 || ![scan_enable_is_buffer [[lindex $scan_enable_pins 0] getInst]]} {
  error "scan_enable: the port scan_en drives more than its port buffer"
}
set port_buffer [[lindex $scan_enable_pins 0] getInst]

$port_buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set scan_enable_top [[$port_buffer getFirstOutput] getNet]
set box [$port_buffer getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]

# loads of the port buffer
set scan_enable_nodes {}
foreach iterm [scan_enable_loads $scan_enable_top] {
  set box [[$iterm getInst] getBBox]
  lappend scan_enable_nodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  $iterm disconnect
}
set scan_enable_sinks [llength $scan_enable_nodes]

# macros with their halos, where no buffer may stand
set halo [ord::microns_to_dbu 2.0]
set scan_enable_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend scan_enable_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# levels
# Leaves take up to 24 loads within a few microns, and each level above
# takes eight, then four, then two, until two buffers are left for the port
# buffer. Every load thus sits below the same number of buffers, and the
# upper nets stay short. A leaf or its parent stands at the centre of its
# group. Higher buffers stand at the corner of their group's box nearest the
# port, since a buffer in the middle of the die would take the south band's
# loads north and back, about 100 um out of their way. A buffer whose place
# lies on a macro moves to the member nearest that place.
set scan_enable_levels {
  24 BUFx6f_ASAP7_75t_L
  8 BUFx8_ASAP7_75t_L
  4 BUFx12f_ASAP7_75t_L
  2 BUFx16f_ASAP7_75t_L
}
set level 0
set scan_enable_summary {}
while {[llength $scan_enable_nodes] > 2} {
  lassign [lrange $scan_enable_levels [expr {min(2 * $level, [llength $scan_enable_levels] - 2)}] end] limit master_name
  incr level
  set parents {}
  set index 0
  foreach group [scan_enable_split $scan_enable_nodes $limit] {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    if {$level <= 2} {
      set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $group]))}]
    } else {
      set x [expr {min(max($port_x, [::tcl::mathfunc::min {*}$xs]), [::tcl::mathfunc::max {*}$xs])}]
      set y [expr {min(max($port_y, [::tcl::mathfunc::min {*}$ys]), [::tcl::mathfunc::max {*}$ys])}]
    }
    foreach box $scan_enable_keepouts {
      lassign $box low_x low_y high_x high_y
      if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} {
        set nearest [lindex [lsort -integer -index 2 [lmap item $group {
          list {*}[lrange $item 0 1] [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
        }]] 0]
        lassign $nearest x y
        break
      }
    }
    set inst [scan_enable_buffer $block $master_name "scan_enable_${level}_$index" $x $y]
    foreach item $group {
      [lindex $item 2] connect [[$inst getFirstOutput] getNet]
    }
    lappend parents [list $x $y [$inst findITerm A]]
    incr index
  }
  lappend scan_enable_summary "$index $master_name"
  set scan_enable_nodes $parents
}

# the top buffers hang on the port buffer
foreach node $scan_enable_nodes {
  [lindex $node 2] connect $scan_enable_top
}

puts "scan_enable: $scan_enable_sinks loads below $level levels ([join $scan_enable_summary {, }]) and the port buffer"
