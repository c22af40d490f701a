# Hold slack of every endpoint within 60 ps, by mode, pins over 250 ps of
# slew, and the slew at watched pins, at one corner, on the global route's
# estimate or on extracted parasitics. flow/correlation.py compares two runs.
# env: CORNER (SS or FF), KIND (estimate or routed), SOURCE, SPEF (routed
# only), OUT (file prefix), WATCH (pins, may be empty)
set_thread_count $::env(THREADS)
set platform $::env(PLATFORM)
set corner $::env(CORNER)
source [file dirname [info script]]/libraries.tcl
read_db $::env(SOURCE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
switch $::env(KIND) {
  estimate { estimate_parasitics -global_routing }
  routed { read_spef $::env(SPEF) }
  default { error "correlation: KIND is '$::env(KIND)', not estimate or routed" }
}

set out [open $::env(OUT).hold.tsv w]
foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value [get_ports scan_en]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 60] {
    puts $out "$mode\t[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
  }
  unset_case_analysis [get_ports scan_en]
}
close $out

set out [open $::env(OUT).watch.tsv w]
foreach name $::env(WATCH) {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    puts $out "$name\tmissing"
    continue
  }
  set net [get_nets -of_objects $pins]
  set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
  puts $out "$name\t[format %.1f [get_property $pins slew_max]]\t[get_full_name $net]\t$loads"
}
close $out

set_max_transition 250 [current_design]
report_check_types -max_slew -violators > $::env(OUT).slew.rpt
puts "correlation: $::env(KIND) $corner worst hold [format %.2f [worst_slack -min]] ps"
