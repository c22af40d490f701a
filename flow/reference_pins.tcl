set_thread_count $::env(THREADS)
set corner $::env(CORNER)
source [file dirname [info script]]/libraries.tcl
read_db $::env(SOURCE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::NTD_MODE func
read_sdc $::env(SDC)

# offset of each named clock pin from its clock's mean register arrival, at this corner alone
foreach {clock pin} $::env(PINS) {
  if {![info exists mean($clock)]} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean($clock) [lindex [dict values $means] 0]
  }
  set object [get_pins [string map {\[ \\[ \] \\]} $pin]]
  set times [::clock_arrival::at_vertex [lindex [$object vertices] 0] rise 1]
  set time [lindex [dict values [dict get $times $clock]] 0]
  puts [format "reference %s %s %s mean %.2f ps arrival %.2f ps offset %+.2f ps" $corner $clock $pin \
    [sta::time_sta_ui $mean($clock)] [sta::time_sta_ui $time] [sta::time_sta_ui [expr {$time - $mean($clock)}]]]
}
