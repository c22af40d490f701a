set_thread_count $::env(THREADS)
source [file dirname [info script]]/corners.tcl
read_db $::env(SOURCE)
set ::clock_tree_built 1
set ::NTD_MODE func
read_sdc $::env(SDC)
set parasitics [corners_parasitics]

# clock arrival of a register or SRAM clock pin, in ps, at each corner
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times $clock]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $times $clock] {sta::time_sta_ui $seconds}]
}

set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

proc clock_pin {instance} {
  set name [get_full_name $instance]
  if {[dict exists $::clock_pins $name]} {
    return [dict get $::clock_pins $name]
  }
  return ""
}

# port registers of each interface
set interfaces {
  latent {lat_valid lat_data lat_tag} {lat_ready}
  command {cmd_valid cmd_wave_id cmd_material cmd_active_mask} {cmd_ready}
  result {res_ready} {res_valid res_data res_tag}
  passthrough {shm_in_data shm_in_tag} {shm_out_data shm_out_tag}
  register {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata} {apb_pready apb_prdata apb_pslverr}
}

set stream [open $::env(REPORTS)/clock.rpt w]
puts $stream "clock arrival at register and SRAM clock pins, mode func, parasitics $parasitics"
puts $stream "insertion is the arrival of the rising edge at the pin, skew the spread of a group, offset the"
puts $stream "largest distance of a group's arrival from the mean over all registers of the clock"
puts $stream ""

sta::worst_slack_cmd max
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set means {}
set all {}
dict for {clock pins} $registers {
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict lappend all [list $clock $corner] [sta::time_sta_ui $seconds]
    }
  }
}
puts $stream [format "%-12s %-12s %-6s %10s %10s %10s %10s" group clock corner registers min_ps mean_ps max_ps]
dict for {key values} $all {
  lassign $key clock corner
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $corner $mean
  puts $stream [format "%-12s %-12s %-6s %10d %10.1f %10.1f %10.1f" all $clock $corner [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
puts $stream ""

puts $stream [format "%-12s %-12s %-6s %10s %10s %10s %10s %10s" group clock corner registers min_ps max_ps skew_ps offset_ps]
foreach {name inputs outputs} $interfaces {
  set pins {}
  set ports {}
  foreach pattern $inputs {
    lappend ports {*}[get_ports -quiet ${pattern}*]
  }
  if {[llength $ports]} {
    foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
      lappend pins [clock_pin [get_cells -of_objects [get_property $path endpoint]]]
    }
  }
  set ports {}
  foreach pattern $outputs {
    lappend ports {*}[get_ports -quiet ${pattern}*]
  }
  if {[llength $ports]} {
    foreach path [find_timing_paths -to $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {[get_cells -quiet -of_objects $start] ne ""} {
        lappend pins [clock_pin [get_cells -of_objects $start]]
      }
    }
  }
  set times {}
  foreach pin [lsort -unique $pins] {
    if {$pin eq ""} {
      continue
    }
    foreach clock [dict keys $means] {
      dict for {corner value} [arrival $pin $clock] {
        dict lappend times [list $clock $corner] $value
      }
    }
  }
  if {![dict size $times]} {
    error "no port register found for the $name interface"
  }
  dict for {key values} $times {
    lassign $key clock corner
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [dict get $means $clock $corner]
    set offset [expr {max(abs($low - $mean), abs($high - $mean))}]
    puts $stream [format "%-12s %-12s %-6s %10d %10.1f %10.1f %10.1f %10.1f" $name $clock $corner [llength $values] \
      $low $high [expr {$high - $low}] $offset]
  }
}
puts $stream ""

set sram_leads {}
puts $stream [format "%-12s %-18s %-6s %10s %10s" group instance corner arrival_ps lead_ps]
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set pin [lindex [get_pins [$instance getName]/clk] 0]
  dict for {corner value} [arrival $pin core_clk] {
    set lead [expr {[dict get $means core_clk $corner] - $value}]
    puts $stream [format "%-12s %-18s %-6s %10.1f %10.1f" sram [$instance getName] $corner $value $lead]
    if {$corner eq "fast"} {
      dict set sram_leads [$instance getName] $lead
    }
  }
}
puts $stream ""

# tree cells by kind
source [file dirname [info script]]/clock_tree.tcl
set block [ord::get_db_block]
set kinds {}
set delay_cells {}
set upper_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [tree_load_counts $net] tree registers
  if {$tree && $registers} {
    incr upper_sinks $registers
    puts $stream "upper net [$net getName]: $registers registers beside $tree tree cells"
  }
  if {[tree_is_buffer $driver]} {
    if {[llength [tree_loads $net]] == 1 && $tree == 1} {
      lappend delay_cells $driver
    }
    dict incr kinds [expr {$registers ? "leaf buffers" : "upper buffers"}]
  } elseif {[tree_is_gate $driver]} {
    dict incr kinds "clock gates"
  }
}

# A single-load cell ahead of a tenth of the registers or more delays a
# root of the tree, as the builder's padding did in release 1.1.
proc registers_below {net} {
  set count 0
  foreach current [tree_subtree_nets $net 1] {
    foreach iterm [tree_loads $current] {
      if {[tree_is_register_clock $iterm]} {
        incr count
      }
    }
  }
  return $count
}
set register_count [llength [dict get $all {core_clk slow}]]
set root_delay 0
foreach cell $delay_cells {
  set below [registers_below [tree_output_net $cell]]
  if {$below >= 0.1 * $register_count} {
    incr root_delay
    puts $stream "single-load cell [$cell getName] ahead of $below registers"
  }
}

# hold buffers, and those on SRAM read data
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match "hold*" [$inst getName]]} {
    incr hold_cells
  }
}
set sram_hold 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      foreach load [tree_loads $current] {
        set cell [$load getInst]
        if {[string match "hold*" [$cell getName]]} {
          incr sram_hold
          lappend nets [tree_output_net $cell]
        }
      }
    }
  }
}
puts $stream [format "%-24s %8s" cells count]
dict for {kind count} $kinds {
  puts $stream [format "%-24s %8d" $kind $count]
}
puts $stream [format "%-24s %8d" "single-load tree cells" [llength $delay_cells]]
puts $stream [format "%-24s %8d" "hold buffers" $hold_cells]
puts $stream [format "%-24s %8d" "on SRAM read data" $sram_hold]
puts $stream ""

# the flow's clock goals
# The SRAM leads are judged against the range that the SRAM paths allow.
# On run rc1's routed and extracted layout (flow/sram_paths.tcl) every SRAM
# path kept the flow's margins for leads of 45.1 to 112.9 ps at FF, bound by
# u_act1's input hold at FF and u_slab0's read-data hold at SS; the window
# keeps about 5 ps of that for the estimate's error. The tree stage aims at
# 60 to 72 ps inside it (flow/sram_clock.tcl).
set insertion [dict get $all {core_clk slow}]
set insertion_mean [tree_mean $insertion]
set insertion_spread [expr {[tcl::mathfunc::max {*}$insertion] - [tcl::mathfunc::min {*}$insertion]}]
set goals [list \
  "register insertion mean at SS, ps" $insertion_mean max 360.0 \
  "register insertion spread at SS, ps" $insertion_spread max 95.0 \
  "SRAM lead at FF, least, ps" [tcl::mathfunc::min {*}[dict values $sram_leads]] min 50.0 \
  "SRAM lead at FF, most, ps" [tcl::mathfunc::max {*}[dict values $sram_leads]] max 105.0 \
  "hold buffers" $hold_cells max 1200 \
  "hold buffers on SRAM read data" $sram_hold max 40 \
  "registers on nets above the leaves" $upper_sinks max 0 \
  "single-load cells ahead of a tenth of the registers" $root_delay max 0]
set missed 0
foreach {name value sense limit} $goals {
  set met [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
  if {!$met} {
    incr missed
  }
  puts $stream [format "goal %-52s %10.1f %s %8.1f %s" $name $value $sense $limit [expr {$met ? "met" : "MISSED"}]]
}
close $stream
if {$missed} {
  error "clock_report: $missed of [expr {[llength $goals] / 4}] clock goals missed, see $::env(REPORTS)/clock.rpt"
}
