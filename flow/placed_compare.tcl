# Generates the figures of the run record "Placed timing of the 1.2 netlist" from
# one placed database: cells by threshold voltage, failing endpoints and the
# worst setup paths with their cell and wire delay.
set_thread_count $::env(THREADS)
source [file dirname [info script]]/corners.tcl
read_db $::env(DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set out [open $::env(OUT)/compare.txt w]
puts $out "database $::env(DB)"

# cells by threshold voltage and origin
# Cells that synthesis made carry a number or a register name. Cells that a
# later stage added carry the name of that stage's step and a count.
set vt_of {}
set by_origin {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^_[0-9]+_$} $name] || [regexp {[.$\[]} $name]} {
    set origin netlist
  } else {
    regexp {^[A-Za-z]+} $name origin
  }
  dict incr vt_of $vt
  dict incr by_origin "$origin $vt"
}
puts $out "cells by threshold voltage: [join [lmap vt {SL L R} {format "%s %d" $vt [dict get $vt_of $vt]}] {, }]"
foreach key [lsort [dict keys $by_origin]] {
  puts $out [format "  %-24s %s" $key [dict get $by_origin $key]]
}

proc vt_of_cell {master} {
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt
  return $vt
}

proc centre {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# One line a path: logic cells, buffers and inverters (those that placement
# added in parentheses), cell and wire delay, threshold voltages and the
# Manhattan length of its hops.
proc path_line {path} {
  set cell 0.0
  set wire 0.0
  set logic 0
  set buffers 0
  set added 0
  set vts {SL 0 L 0 R 0}
  set drives {}
  set length 0.0
  set previous_arrival 0.0
  set previous_inst ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port]} {
      set previous_arrival $arrival
      set previous_inst ""
      continue
    }
    set cell_object [get_cells -of_objects $pin]
    set inst_name [get_full_name $cell_object]
    set delta [expr {$arrival - $previous_arrival}]
    if {[get_property $pin direction] eq "output"} {
      set cell [expr {$cell + $delta}]
      set master [get_property $cell_object ref_name]
      dict incr vts [vt_of_cell $master]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        incr buffers
        if {![regexp {^_[0-9]+_$} $inst_name] && ![regexp {[.$\[]} $inst_name]} {
          incr added
        }
      } elseif {![regexp {^(SDF|DFF|ICG)} $master]} {
        incr logic
      }
      regexp {x([0-9p]+f?)_ASAP7} $master -> drive
      dict incr drives "x$drive"
    } elseif {$previous_inst ne ""} {
      set wire [expr {$wire + $delta}]
      lassign [centre $previous_inst] x0 y0
      lassign [centre $cell_object] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous_arrival $arrival
    set previous_inst $cell_object
  }
  set drive_list [join [lmap key [lsort -dictionary [dict keys $drives]] {format "%s:%d" $key [dict get $drives $key]}] " "]
  return [format "%7.1f %4d %3d(%d) %6.1f %6.1f %3d/%d/%d %6.1f  %s -> %s  (%s)" \
    [get_property $path slack] $logic $buffers $added $cell $wire \
    [dict get $vts SL] [dict get $vts L] [dict get $vts R] $length \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $drive_list]
}

set header "  slack logic buf(placed)  cell   wire SL/L/R  hops_um  start -> end"

# setup summary
# A new search frees the path ends of the last, so each list is read at once.
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts $out ""
puts $out [format "worst setup slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
  $wns $tns [llength $failing]]
set bins {-200 0 -150 0 -100 0 -50 0 0 0}
set families {}
foreach path $failing {
  set slack [get_property $path slack]
  foreach {bound count} $bins {
    if {$slack < $bound} {
      dict incr bins $bound
      break
    }
  }
  set end [get_full_name [get_property $path endpoint]]
  regsub {\$.*} $end "" family
  regsub -all {\[[0-9]+\]} $family {[*]} family
  regsub {/[A-Z]+$} $family "" family
  dict incr families $family
}
puts $out "failing endpoints under -200, -150, -100, -50 and 0 ps: [join [dict values $bins] {, }]"
puts $out "failing endpoints by register:"
set ranked [lsort -integer -decreasing -stride 2 -index 1 $families]
foreach {family count} [lrange $ranked 0 29] {
  puts $out [format "  %5d %s" $count $family]
}

# worst 20 endpoints
puts $out ""
puts $out "worst 20 endpoints"
puts $out $header
set worst [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
foreach path $worst {
  puts $out [path_line $path]
}
set points [open $::env(OUT)/worst_points.txt w]
foreach point [get_property [lindex $worst 0] points] {
  set pin [get_property $point pin]
  if {[get_property $pin is_port]} {
    continue
  }
  set cell_object [get_cells -of_objects $pin]
  lassign [centre $cell_object] x y
  puts $points [format "%-48s %-22s %6.1f %6.1f %7.1f" [get_full_name $pin] [get_property $cell_object ref_name] \
    $x $y [get_property $point arrival]]
}
close $points
report_checks -path_delay max -group_path_count 1 -fields {input_pins slew cap fanout} -digits 1 \
  > $::env(OUT)/worst.rpt

# the same register groups in both runs
proc pins_of {pattern pin_name} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set pin [sta::find_pin "[$inst getName]/$pin_name"]
      if {$pin ne "NULL" && $pin ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

puts $out ""
puts $out "worst path to each register group"
puts $out $header
set groups {
  mask        {u_gather.mask_q\[*} D
  head_tag    {head_tag\[*} D
  head_age    {head_age\[*} D
  lat_ready   {u_lat_in.ready_q\[*} D
  weight_word {u_array.weight_word_q\[*} D
  activation  {u_array.g_row\[*\].activation_q\[*} D
  staging     {u_stage.g_buf\[*quarter_q\[*} D
  stage_gates {u_stage.g_buf\[*u_icg} ENA
  wave_gate   {u_gather.u_wave_gate.u_icg} ENA
}
foreach {label pattern pin_name} $groups {
  set pins [pins_of $pattern $pin_name]
  if {[llength $pins] == 0} {
    puts $out [format "  %-12s no pins" $label]
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1] 0]
  puts $out [format "  %-12s %4d pins" $label [llength $pins]]
  puts $out [path_line $path]
  report_checks -path_delay max -to $pins -group_path_count 1 -fields {input_pins slew cap fanout} -digits 1 \
    >> $::env(OUT)/groups.rpt
}

# failing endpoints through one pin
if {[info exists ::env(THROUGH)]} {
  set through_count 0
  set through_tns 0.0
  set other_count 0
  set other_tns 0.0
  set other_worst 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set hit 0
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq $::env(THROUGH)} {
        set hit 1
        break
      }
    }
    if {$hit} {
      incr through_count
      set through_tns [expr {$through_tns + $slack}]
    } else {
      incr other_count
      set other_tns [expr {$other_tns + $slack}]
      set other_worst [expr {min($other_worst, $slack)}]
    }
  }
  puts $out ""
  puts $out [format "failing endpoints through %s: %d, total negative slack %.1f ps" $::env(THROUGH) $through_count $through_tns]
  puts $out [format "the other failing endpoints: %d, worst %.1f ps, total negative slack %.1f ps" $other_count $other_worst $other_tns]
}

# from the abort register
set abort [get_cells -quiet {cfg_abort*}]
if {[llength $abort] > 0} {
  puts $out ""
  puts $out "worst paths from [get_full_name $abort]"
  puts $out $header
  foreach path [find_timing_paths -path_delay max -from $abort -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [path_line $path]
  }
  puts $out "worst path from [get_full_name $abort] to u_gather.mask_q"
  set path [lindex [find_timing_paths -path_delay max -from $abort -to [pins_of {u_gather.mask_q\[*} D] -group_path_count 1] 0]
  puts $out [path_line $path]
}
close $out
