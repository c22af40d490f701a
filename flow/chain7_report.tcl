# scan_en into chain 7's apb_clk flops in the mode scan_enable, referenced to
# apb_clk: setup at SS and hold at SS and FF of every path from scan_en to
# their SE pins, on the final layout with its extracted parasitics, one
# corner loaded a session.
# It stands in for sign-off's own reading of these paths, whose sdc check
# holds every crossing bound of the mode to the functional 0.889 ns
# (signoff/pending). It fails unless all 65 pins are timed with no negative
# slack. MODE names the mode (scan_enable; make chain7_report_fails runs it
# in func, where scan_en is held and nothing is timed).
#   SOURCE=<odb> SPEF=<spef> CORNER=<SS|FF> MODE=<mode> REPORTS=<dir>
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
source [file dirname [info script]]/libraries.tcl
read_db $::env(SOURCE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::NTD_MODE $::env(MODE)
read_sdc $::env(SDC)
set pins [get_pins -of_objects [all_registers -clock apb_clk] -filter "name == SE"]
set stream [open $::env(REPORTS)/chain7_$corner.rpt w]
puts $stream "scan_en to the SE pins of chain 7's apb_clk flops, mode $::env(MODE), corner $corner, parasitics $::env(SPEF)"
set failures 0
foreach delay {max min} {
  if {$delay eq "max" && $corner ne "SS"} {
    continue
  }
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -from [get_clocks apb_clk] -through [get_ports scan_en] -to $pins -group_path_count 1000 -endpoint_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  if {[llength $slacks] != [llength $pins] || [llength $pins] != 65} {
    puts $stream "FAIL $check: [llength $slacks] of [llength $pins] SE pins timed, 65 expected"
    incr failures
    continue
  }
  set slacks [lsort -real $slacks]
  set worst [lindex $slacks 0]
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} {
    incr failures
  }
  puts $stream [format "%s %s: %d paths, worst %.1f ps, best %.1f ps" $verdict $check [llength $slacks] $worst [lindex $slacks end]]
}
close $stream
if {$failures} {
  error "chain7_report: $failures checks failed, see $::env(REPORTS)/chain7_$corner.rpt"
}
