set_thread_count $::env(THREADS)
set corner $::env(CORNER)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/clock_tree.tcl
read_db $::env(SOURCE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::NTD_MODE func
read_sdc $::env(SDC)

# offset of each named clock pin from its clock's mean register arrival, at this corner alone
foreach {clock pin} $::env(PINS) {
  if {![info exists mean($clock)]} {
    lassign [::clock_arrival::measure $clock] name pins means
    set timer_corner($clock) [lindex [dict keys $means] 0]
    set mean($clock) [sta::time_sta_ui [dict get $means $timer_corner($clock)]]
  }
  set time [tree_pin_arrival [get_pins [string map {\[ \\[ \] \\]} $pin]] $timer_corner($clock) $clock]
  puts [format "reference %s %s %s mean %.2f ps arrival %.2f ps offset %+.2f ps" $corner $clock $pin \
    $mean($clock) $time [expr {$time - $mean($clock)}]]
}
