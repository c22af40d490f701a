set_thread_count $::env(THREADS)
source [file dirname [info script]]/corners.tcl
read_db $::env(SOURCE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFHx4* SDFL* DFFL* ICG*}
source [file dirname [info script]]/repair_limits.tcl

# The port budgets are read again once the wires are estimated, as in the
# tree stage. Read without parasitics, the SDC takes its reference register
# for the mean clock arrival from arrivals without wires, a choice that a
# small change of placement can flip: with the spare cells in place it took
# a register whose arrival at FF lay about 16 ps before the unchanged flow's,
# and hold repair here added 1,213 buffers, most on the latent ports' paths,
# where 355 served once the SDC was read again.
estimate_parasitics -placement
read_sdc $::env(SDC)
source [file dirname [info script]]/repair_limits.tcl
unset_dont_use [get_lib_cells $hold_delay_cells]
set reports $::env(REPORTS)

# routing layers
# M8 and M9 belong to the chip grid. Clocks stay on M4 and above, where the
# resistance is low.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 carries most cell pin access and the M1 to M2 rails, so the router keeps
# more of it in reserve than of the upper layers.
# M3 to M7 keep 18%. At 25% (run r12) the 24 gated stage clocks, whose gates
# sit within 10 um of each other by the die's middle, had too few vertical
# tracks there under their doubled spacing: the first route detoured clock
# nets (hold -34.8 ps before repair, against -13.0 at 18%), 1,761 endpoints
# took 590 hold buffers, and the second round's incremental route ended with
# five gcells over by one, one stage clock arriving at 772 ps at SS and hold
# at -203.9 ps. At 18% (run grt-adj) the stage closed at +15.1 ps of setup and
# +9.8 ps of hold with 129 hold buffers and no overflow.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.18

# a congestion report is written only when a route ends with overflow
file delete -force $reports/congestion_first.rpt $reports/congestion.rpt

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_first.rpt -verbose
estimate_parasitics -global_routing
set stream [open $reports/timing_first.rpt w]
puts $stream "setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
close $stream

# repair against global-route parasitics
# The route is mended incrementally. A full second route moved the clock
# nets, and with them hold slack by up to 15 ps, after hold was repaired.
# The hold margin covers the error of this estimate: in run closure, of the
# 2,144 FF endpoints that it put between 2 and 10 ps, the extracted routed
# layout read 6.9 ps worse at the 99th percentile and 9.8 ps at the 99.9th
# (also the worst); at 3 ps, 31 endpoints failed at FF after routing.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
# Buffer removal is left out: the buffers here split nets for fanout and slew,
# and in the run after the fanout cap came in, setup repair with removal
# stopped the incremental route with GRT-0229 (an edge usage of 65535, an
# underflow) after 747 iterations.
# The setup margin takes most of release 1.0's loss from this estimate to the
# routed layout (30 ps on its worst endpoints), so that the eco stage has
# little to add for the sign-off's own margin of 10 ps.
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

repair_design -slew_margin 15 -cap_margin 15
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
set stream [open $reports/timing_round1.rpt w]
puts $stream "setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
close $stream

# Hold buffers land on nets that the electrical repair has already sized, and
# only the route of the legalized buffers shows the load. On the gated netlist
# some drivers read 530 ps of slew there, which cost 170 ps of setup, so a
# second round repairs slew and setup on the route as it now stands.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect
# The route may end with overflow so that the stage can say where it is:
# the router keeps writing to the first route's report file, and the stage
# stops if either report exists. An overflow here detours clock nets (run
# r12, above), which the detailed router would keep.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
set stream [open $reports/timing_round2.rpt w]
puts $stream "setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
close $stream
foreach report [list $reports/congestion_first.rpt $reports/congestion.rpt] {
  if {[file exists $report]} {
    error "global route ended with overflow, see $report"
  }
}

# ASAP7 has no antenna rules, so this reports nothing to repair.
check_antennas -report_file $reports/antenna.rpt

estimate_parasitics -global_routing
source [file dirname [info script]]/report.tcl
report_worst_slack -min -digits 1 > $reports/hold.rpt
report_tns -min -digits 1 >> $reports/hold.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/hold.rpt
report_design_area

write_db $::env(OUTPUT)
