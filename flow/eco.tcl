set_thread_count $::env(THREADS)
source [file dirname [info script]]/corners.tcl
read_db $::env(SOURCE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFHx4* SDFL* DFFL* ICG*}
source [file dirname [info script]]/repair_limits.tcl
unset_dont_use [get_lib_cells $hold_delay_cells]
set reports $::env(REPORTS)
set block [ord::get_db_block]

# routed parasitics
# Extraction drops the router's patches from the database, so it runs in a
# session of its own.
set ::env(SPEF) $reports/routed.spef
exec openroad -no_splash -exit [file dirname [info script]]/extract.tcl > $reports/extract.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# The port budgets follow the mean clock arrival, which the SDC reads off
# the parasitics loaded when it is read, so it is read again on the routed
# ones.
read_sdc $::env(SDC)

proc report_state {title} {
  set reports $::env(REPORTS)
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$title.rpt
  set stream [open $reports/electrical_$title.rpt]
  set violators [regexp -all -line {VIOLATED} [read $stream]]
  close $stream
  set_case_analysis 0 [get_ports scan_en]
  set setup [worst_slack -max]
  set tns [total_negative_slack -max]
  unset_case_analysis [get_ports scan_en]
  set stream [open $reports/eco.rpt a]
  puts $stream [format "%-8s setup %.1f ps (scan_en low), tns %.1f ps, hold %.1f ps, slew, capacitance and fanout violators %d" \
    $title $setup $tns [worst_slack -min] $violators]
  close $stream
}
file delete $reports/eco.rpt
report_state routed
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_routed.rpt

# connections and places before the repair
proc terminals {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set before_terms [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_terms [$net getName] [terminals $net]
  }
}
set before_places [dict create]
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the routed parasitics
remove_fillers
global_route -start_incremental

# clock pins over the slew aim
# Sign-off bars clock slew over 60 ps at any register pin at TT. The stage
# loads SS and FF, and SS reads the higher slew, so the aim is that bar at
# SS. The tree stage's leaf buffer of a far register stands beside the old
# leaf's driver and drives the long wire to the register alone
# (flow/clock_plan.tcl); at the end of that wire the register's clock pin
# reads over the bar. A register pin over the aim that lies more than
# repeater_group um from its net's driver is at the end of such a wire (the
# tree's clusters span at most 40 um). Those pins of one clock net that lie
# within repeater_group um of the first of them take a BUFx4 at their mean
# location, fed from that net, before the repairs, which then see the new
# clock nets. A pin of an SRAM is left to the SRAM clock buffers.
set clock_slew_aim 60.0
set repeater_group 40.0
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  if {$slew <= $clock_slew_aim || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL" ||
      [[$iterm getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [iterm_location $iterm] x y
  lassign [iterm_location [[$iterm getNet] getFirstOutput]] dx dy
  if {abs($x - $dx) + abs($y - $dy) > [ord::microns_to_dbu $repeater_group]} {
    dict lappend slow_pins [[$iterm getNet] getName] [list $iterm $slew]
  }
}
set repeaters 0
dict for {net_name entries} $slow_pins {
  set net [$block findNet $net_name]
  while {[llength $entries]} {
    lassign [iterm_location [lindex $entries 0 0]] fx fy
    set group {}
    set rest {}
    foreach entry $entries {
      lassign [iterm_location [lindex $entry 0]] x y
      if {abs($x - $fx) + abs($y - $fy) <= [ord::microns_to_dbu $repeater_group]} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set entries $rest
    set buffer [odb::dbInst_create $block $repeater_master "clkbuf_rep_${repeaters}_$net_name"]
    set out [odb::dbNet_create $block "clknet_rep_${repeaters}_$net_name"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set sx 0
    set sy 0
    set worst 0.0
    foreach entry $group {
      lassign $entry iterm slew
      lassign [iterm_location $iterm] x y
      incr sx $x
      incr sy $y
      set worst [expr {max($worst, $slew)}]
      $iterm disconnect
      $iterm connect $out
    }
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set stream [open $reports/eco.rpt a]
    puts $stream [format "clock repeater %s on %s: register clock pins %d, worst clock slew %.1f ps at SS before" \
      [$buffer getName] $net_name [llength $group] $worst]
    close $stream
    incr repeaters
  }
}

# late clock leaves
# Sign-off holds each port register's clock arrival within 44.45 ps (5% of
# the period) of the mean over core_clk's registers, at SS, TT and FF, and
# only the routed parasitics give those arrivals. In run rel14 the leaf
# clkbuf_leaf_11_core_clk_regs (BUFx8, 24 latent tail and head tags of
# u_lat_in) read its registers 43.4 ps after the mean at SS and 45.8 ps at
# FF, behind a long upper wire; a BUFx16f read 30.9 and 40.6 ps there. Each
# leaf with a register later than the aim at either corner takes the
# smallest larger LVT buffer of the list that brings all its registers
# within the aim, else the best, before the repairs, which then see the
# earlier clock. The aim keeps 4.45 ps for TT, which the stage does not
# load, and for the leaf's new route.
set leaf_aim 40.0
set leaf_sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc leaf_lateness {} {
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set pins [dict get $registers core_clk]
  set means {}
  foreach corner {slow fast} {
    set sum 0.0
    dict for {pin corners} $pins {
      set sum [expr {$sum + [sta::time_sta_ui [dict get $corners $corner]]}]
    }
    dict set means $corner [expr {$sum / [dict size $pins]}]
  }
  # the latest register of each leaf net, after the mean, at its worse corner
  set late {}
  dict for {pin corners} $pins {
    set worst -1e9
    foreach corner {slow fast} {
      set worst [expr {max($worst, [sta::time_sta_ui [dict get $corners $corner]] - [dict get $means $corner])}]
    }
    set net [get_nets -of_objects $pin]
    if {![dict exists $late $net] || [dict get $late $net] < $worst} {
      dict set late $net $worst
    }
  }
  return $late
}
foreach {net lateness} [leaf_lateness] {
  if {$lateness <= $leaf_aim} {
    continue
  }
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
    }
  }
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set best $master
  set best_lateness $lateness
  set index [lsearch $leaf_sizes $master]
  if {$index >= 0} {
    foreach larger [lrange $leaf_sizes [expr {$index + 1}] end] {
      replace_cell $inst $larger
      set now [dict get [leaf_lateness] $net]
      if {$now < $best_lateness} {
        set best $larger
        set best_lateness $now
      }
      if {$now <= $leaf_aim} {
        break
      }
    }
    replace_cell $inst $best
  }
  set stream [open $reports/eco.rpt a]
  puts $stream [format "late leaf %s: %s %.1f ps after the mean, %s %.1f ps" $name $master $lateness $best $best_lateness]
  close $stream
}

# The repair times each net on its routed parasitics as long as the net keeps
# its pins, since the session has no estimate of its own: a resized cell's
# nets keep their extracted networks. A net that gains a pin, as a buffer, a
# swapped pin or a clone makes it, has no node there and is timed without
# wire. Replayed on run rel11b2's routed database, that repair (every move
# allowed) swapped the inputs of _068354_ (NAND2x2), one of 32 loads on its
# net, and then read the path to u_stage...quarter_q[56] at +36.4 ps; routed,
# it came out at +4.0 (+7.0 before the swap). So setup is repaired by sizing
# and threshold swaps alone.
# Hold buffers are new nets too; timed without wire they read less delay than
# they will have, which errs to the side of hold.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10

report_state repaired

# Only new and resized cells move, so that the rest keep their wires.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_places $name]} {
    continue
  }
  if {[lindex [dict get $before_places $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion

# Every net whose pins changed, moved or were resized is routed again.
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before_places $name] || [dict get $before_places $name] ne $place} {
    dict set changed_insts $name 1
  }
}
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before_terms $name] || [dict get $before_terms $name] ne [terminals $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    destroy_wire $net
    incr rerouted
  }
}
set stream [open $reports/eco.rpt a]
puts $stream "cells changed, added or moved [dict size $changed_insts], nets routed again $rerouted"
close $stream

# fill, then the changed nets
set fill {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement -verbose

# The placed repair is kept, so that a stopped route can start again here.
write_db $reports/placed.odb

# The router takes the existing wires as its start and checks every tile
# again, so it runs only when the repair changed something. A route that
# stops on a pin without an access point (DRT-1231) starts again with the
# wires of that pin's net and of the nets of every cell within 2 um of the
# pin destroyed, at most twice.
proc pin_neighbour_nets {block pin_name} {
  set nets {}
  set slash [string last "/" $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for pin $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on pin $pin_name"
  }
  lappend nets [$iterm getNet]
  set box [$iterm getBBox]
  set reach [ord::microns_to_dbu 2.0]
  set xl [expr {[$box xMin] - $reach}]
  set yl [expr {[$box yMin] - $reach}]
  set xh [expr {[$box xMax] + $reach}]
  set yh [expr {[$box yMax] + $reach}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] < $xl || [$obox xMin] > $xh || [$obox yMax] < $yl || [$obox yMin] > $yh} {
      continue
    }
    foreach oterm [$other getITerms] {
      set onet [$oterm getNet]
      if {$onet ne "NULL" && ![$onet isSpecial] && [$onet getSigType] ne "CLOCK"} {
        lappend nets $onet
      }
    }
  }
  return [lsort -unique $nets]
}

set_routing_layers -signal M2-M7 -clock M4-M7

# The detailed router keeps only the access points of a pin that lie inside a
# worker's route box, and stops with DRT-1231 when a pin in the box has none
# left. Global route's gcells are 570 nm wide, so a vertical gcell line falls
# 12 nm inside every left-edge pin of u_tile0 and u_tile1 (36 nm wide, access
# point at its centre): the worker to the left of that line holds the pin's
# first 12 nm without its access point. The ECO route of run rel11b stopped
# with DRT-1231 on u_tile1's wd_in[204] and, routed again, on wd_in[203], each
# time in its third iteration (that this iteration's workers end on the line is
# inferred from the stops, not read from the router). Before the route, the x
# gcell step grows by one database unit at a time until no vertical line lies
# within 12 nm of a macro pin; the guides keep their places, and each then
# covers the gcells that it overlaps.
proc macro_pin_spans {block} {
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}
proc lines_in_spans {origin count step spans reach} {
  set hits 0
  foreach span $spans {
    lassign $span low high
    set k [expr {int(ceil(double($low - $reach - $origin) / $step))}]
    set line [expr {$origin + $k * $step}]
    if {$k >= 0 && $k < $count && $line <= $high + $reach} {
      incr hits
    }
  }
  return $hits
}
set gcell_grid [$block getGCellGrid]
lassign [$gcell_grid getGridPatternX 0] x_origin x_count x_step
lassign [$gcell_grid getGridPatternY 0] y_origin y_count y_step
set pin_spans [macro_pin_spans $block]
set reach [ord::microns_to_dbu 0.012]
set cut [lines_in_spans $x_origin $x_count $x_step $pin_spans $reach]
set stream [open $reports/eco.rpt a]
puts $stream [format "gcell x step %.3f um: %d macro pins within 12 nm of a vertical line" [ord::dbu_to_microns $x_step] $cut]
if {$cut > 0} {
  set die_width [[$block getDieArea] dx]
  set step $x_step
  while {$cut > 0} {
    incr step
    if {$step > $x_step + 20} {
      close $stream
      error "eco: no gcell x step up to 20 dbu over [ord::dbu_to_microns $x_step] um clears the macro pins"
    }
    set count [expr {$die_width / $step + 1}]
    set cut [lines_in_spans $x_origin $count $step $pin_spans $reach]
  }
  $gcell_grid resetGrid
  $gcell_grid addGridPatternX $x_origin $count $step
  $gcell_grid addGridPatternY $y_origin $y_count $y_step
  puts $stream [format "gcell x step now %.3f um, %d lines: no macro pin within 12 nm of a vertical line" [ord::dbu_to_microns $step] $count]
}
close $stream
if {[dict size $changed_insts] > 0 || $rerouted > 0} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/drc_eco.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt > 2 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    set nets [pin_neighbour_nets $block $pin_name]
    foreach net $nets {
      destroy_wire $net
    }
    set stream [open $reports/eco.rpt a]
    puts $stream "route attempt $attempt stopped: $message; routing again with [llength $nets] more nets without wires"
    close $stream
  }
}

write_db $::env(OUTPUT)

# The repaired layout is extracted again, in a session of its own as above,
# so that the stage's last figures are those of the database that it hands
# on. Hold buffers were timed without wire during the repair.
set ::env(SOURCE) $::env(OUTPUT)
set ::env(SPEF) $reports/eco.spef
exec openroad -no_splash -exit [file dirname [info script]]/extract.tcl > $reports/extract_eco.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
read_sdc $::env(SDC)
report_state final
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_final.rpt
