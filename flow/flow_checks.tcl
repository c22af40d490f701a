set_thread_count $::env(THREADS)
source [file dirname [info script]]/libraries.tcl
read_db $::env(SOURCE)
set failures 0

# constraints that match nothing
# OpenSTA only warns when a name in the SDC matches no object, so each mode is
# read with the warnings counted.
proc read_mode {mode} {
  set ::NTD_MODE $mode
  set log $::env(REPORTS)/sdc_$mode.log
  sta::redirect_file_begin $log
  set broken [catch {read_sdc -echo $::env(SDC)} message]
  sta::redirect_file_end
  set stream [open $log]
  set text [read $stream]
  close $stream
  set unmatched [regexp -all -line {(not found|matches no|no objects)} $text]
  if {$broken} {
    puts "FAIL sdc $mode: $message"
    return 1
  }
  if {$unmatched > 0} {
    puts "FAIL sdc $mode: $unmatched names match nothing, see $log"
    return 1
  }
  puts "PASS sdc $mode: every name matches"
  return 0
}

# unconstrained endpoints in the functional mode
# The functional mode is read first, so that no exception of another mode
# stands in the session when its endpoints are counted.
incr failures [read_mode func]
set log $::env(REPORTS)/unconstrained.rpt
sta::redirect_file_begin $log
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set stream [open $log]
set lines [split [string trim [read $stream]] "\n"]
close $stream
# OpenSTA counts an endpoint reached only from an unclocked input as
# unconstrained even under set_max_delay, which bounds the asynchronous reset
# pins into their synchronisers, so an endpoint with a bounded path is kept.
set endpoints {}
foreach line [lsearch -all -inline -regexp $lines {^\s+\S}] {
  set name [string trim $line]
  set endpoint [expr {[string first "/" $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  set paths [find_timing_paths -to $endpoint -path_delay max]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF"} {
    lappend endpoints $line
  }
}
if {[llength $endpoints] > 0} {
  puts "FAIL unconstrained: [llength $endpoints] endpoints, see $log"
  foreach line [lrange $endpoints 0 9] {
    puts "  [string trim $line]"
  }
  incr failures
} else {
  puts "PASS unconstrained: no unconstrained endpoint"
}

foreach mode {flow shift scan_enable} {
  incr failures [read_mode $mode]
}

# macros placed, inside the core, on the manufacturing grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend illegal "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend illegal "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $illegal] > 0} {
  puts "FAIL macros: [join $illegal {, }]"
  incr failures
} else {
  puts "PASS macros: [expr {[llength $boxes] / 2}] macros fixed inside the core, on the grid, apart"
}

# Nets and instances apart by name. A written netlist declares both in one
# scope, and the tools that read it back refuse or rename a net that shares
# its name with an instance: run rc1's scan_en tree, whose 607 nets took their
# buffers' names, lost its parasitics in sign-off (606 nets) and stopped
# sign-off's power and IR reads of the netlist.
set block [ord::get_db_block]
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set shared {}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend shared [$net getName]
  }
}
if {[llength $shared] > 0} {
  puts "FAIL names: [llength $shared] nets share an instance's name: [join [lrange $shared 0 4] {, }]"
  incr failures
} else {
  puts "PASS names: no net shares an instance's name"
}

if {$failures > 0} {
  puts "flow_checks: $failures checks failed"
  exit 1
}
