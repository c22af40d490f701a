set_thread_count $::env(THREADS)
source [file dirname [info script]]/corners.tcl
read_db $::env(SOURCE)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFHx4* SDFL* DFFL* ICG*}
source [file dirname [info script]]/repair_limits.tcl

# The clock wires run on M5 and above, which has a third of the resistance
# that the platform assumes for clock nets.
set_wire_rc -clock -layer M5

# sram clock pins leave the tree
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend srams [list $clock_pin [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

# register trees
# A leaf buffer takes up to 24 clock pins (11.5 fF) within 40 um, about one
# register row's width in the array band. On release 1.0's netlist that gave
# 247 leaves in place of the default's 674, and 891 tree buffers in place of
# 1,349. The builder's dummy loads are left out: they balanced branches by
# burning power (1.4 mW of the tree's 10.3), and the smaller tree's skew was
# lower without them. The clock gates, which the builder treats as macro
# sinks, are clustered by eight within 60 um, in place of four within 168 um,
# which brought the gated branches 20 ps closer to the free-running ones.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 60 \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# The tree's non-default rule doubles the spacing on every layer, M1 to M3
# too, where the clock nets have only their pin accesses beside the rails.
# The first detailed route passes those accesses, but an ECO route that
# checks them again finds them too close to the M1 and M2 rails and cannot
# move them. The clock wires run on M4 to M7, so the rule keeps its double
# spacing there only.
set tech [ord::get_db_tech]
foreach rule [$block getNonDefaultRules] {
  foreach name {M1 M2 M3} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}

source [file dirname [info script]]/clock_plan.tcl
source [file dirname [info script]]/clock_balance.tcl

# The chains are ordered again against the built tree. On the gated netlist
# this took the shift paths that fail hold before repair from 3,640 to 285,
# and the hold cells of this stage from 8,907 to 4,525, for 27 mm more chain
# wire (24.6 to 51.2 mm).
source [file dirname [info script]]/scan_order.tcl
write_db $::env(REPORTS)/tree.odb

source [file dirname [info script]]/sram_clock.tcl

# port budgets against the built tree, then repair
estimate_parasitics -placement
read_sdc $::env(SDC)
source [file dirname [info script]]/repair_limits.tcl
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100

# clock gates whose enables the repair left short (flow/clock_plan.tcl)
plan_gate_enables

# Hold repair may use the RVT delay cells (flow/repair_limits.tcl), which
# the platform bars with the other fractional-drive cells; from release 1.1
# until 1.2 this stage barred them by a slip, and took BUFx2 cells. The
# margin is set from run closure's own
# error between estimate and extraction: of the 3,439 FF endpoints that the
# tree's estimate put within 10 ps, the routed layout read 10.7 ps worse at
# the 99.9th percentile (11.7 ps at worst), and the global-route estimate
# 6.5 ps worse at the 99.9th. The same margin as at global route leaves that
# stage to mend only what the route's estimate moves.
# The database before hold repair is kept for the hold classes
# (flow/hold_classes.tcl).
write_db $::env(REPORTS)/pre_hold.odb
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

# Hold buffers land on nets that the electrical repair has already sized, so
# it runs again. On the gated netlist it found only two fanout violations here;
# the slew that hold buffers cause shows once they are routed (grt.tcl).
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set reports $::env(REPORTS)
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
source [file dirname [info script]]/report.tcl
report_worst_slack -min -digits 1 > $reports/hold.rpt
report_tns -min -digits 1 >> $reports/hold.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/hold.rpt
report_design_area

write_db $::env(OUTPUT)
