# Hold cells by the register pins that they feed, on any database of the
# flow: each cell named hold* is followed forward through buffers, hold
# cells and logic to the first register, clock gate, SRAM or output port,
# and counted under the base names (bit and loop indices dropped) of the
# first two such pins, so that one line stands for one bus.
#
#   openroad -no_splash -exit flow/hold_endpoints.tcl with
#   POST=<database>   the database to read
#
# It needs no constraints or parasitics. flow/hold_classes.tcl classes the
# same cells by the kind of path that they mend.
read_db $::env(POST)
set block [ord::get_db_block]

source [file dirname [info script]]/hold_walk.tcl

set tally {}
set total 0
foreach inst [$block getInsts] {
  if {![string match "hold*" [$inst getName]]} {
    continue
  }
  incr total
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    dict incr tally "(no load)"
    continue
  }
  set keys {}
  foreach pin [hold_downstream $net] {
    regsub -all {\\?\[[0-9]+\\?\]} $pin {[]} key
    lappend keys $key
  }
  dict incr tally [join [lrange [lsort -unique $keys] 0 1] " "]
}
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $tally] {
  puts [format "%5d %s" $count $key]
}
puts "hold_endpoints: $total hold cells"
