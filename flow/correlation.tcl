# Hold slack of every endpoint within 60 ps, by mode, and the slew of every
# pin, at one corner, on the global route's estimate or on extracted
# parasitics. flow/correlation.py compares two runs.
# env: CORNER (SS or FF), KIND (estimate or routed), SOURCE, SPEF (routed
# only), OUT (file prefix)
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

# The slew of every pin, so that the comparison has each side's worst pins
# whether or not any pin is over the limit (a list of violators alone is
# empty where none is).
set out [open $::env(OUT).slew.tsv w]
set count 0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  puts $out "[get_full_name $pin]\t[format %.2f $slew]"
  incr count
}
close $out
if {$count == 0} {
  error "correlation: no pin slew read"
}
puts "correlation: $::env(KIND) $corner slew of $count pins"
puts "correlation: $::env(KIND) $corner worst hold [format %.2f [worst_slack -min]] ps"
