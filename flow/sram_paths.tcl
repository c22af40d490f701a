# SRAM paths and the clock lead that they allow. For each SRAM: its clock
# lead over the registers' mean at FF, and the worst setup and hold slack of
# the paths into its inputs and out of its read data at SS and FF, in mode
# func. A lead change of d ps moves the slacks by d: into the SRAM, hold
# gains d and setup loses d; out of it, setup gains d and hold loses d. So
# each SRAM's slacks bound the lead that keeps every path at the flow's
# margins (setup 5 ps as at the tree stage's repair, hold 10 ps), which this
# writes as the allowed range of lead at FF. SS slacks are scaled to FF by
# the ratio of the registers' mean arrivals, since a lead set at FF is that
# much longer at SS.
#
#   SOURCE=<odb> [SPEF=<spef>] REPORTS=<dir>   writes sram_paths.rpt
set_thread_count $::env(THREADS)
source [file dirname [info script]]/corners.tcl
read_db $::env(SOURCE)
set ::clock_tree_built 1
set ::NTD_MODE func
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/clock_tree.tcl
set parasitics [corners_parasitics]
read_sdc $::env(SDC)
set setup_margin 5.0
set hold_margin 10.0

set block [ord::get_db_block]
set mean_fast [mean_clock_arrival core_clk fast]
set mean_slow [mean_clock_arrival core_clk slow]
set scale [expr {$mean_fast / $mean_slow}]

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set stream [open $::env(REPORTS)/sram_paths.rpt w]
puts $stream "SRAM paths, mode func, parasitics $parasitics"
puts $stream [format "registers' mean clock arrival: %.1f ps at SS, %.1f ps at FF" $mean_slow $mean_fast]
puts $stream "margins: setup $setup_margin ps, hold $hold_margin ps; SS slacks scaled by [format %.3f $scale] to FF"
puts $stream ""
puts $stream [format "%-16s %7s | %8s %8s %8s %8s | %8s %8s %8s %8s | %7s %7s" sram lead_ff \
  in_su_ss in_su_ff in_ho_ss in_ho_ff out_su_ss out_su_ff out_ho_ss out_ho_ff low high]
set lows {}
set highs {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set lead [expr {$mean_fast - [tree_arrival [$inst findITerm clk] fast]}]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set figures {}
  foreach {way pins} [list in $inputs out $outputs] {
    foreach {delay corner} {max slow max fast min slow min fast} {
      if {$way eq "in"} {
        set slack [worst -path_delay $delay -corner $corner -to $pins]
      } else {
        set slack [worst -path_delay $delay -corner $corner -from $pins]
      }
      if {$slack eq ""} {
        error "sram_paths: no timed path [expr {$way eq "in" ? "into" : "out of"}] $name ($delay, $corner)"
      }
      lappend figures $slack
    }
  }
  lassign $figures in_su_ss in_su_ff in_ho_ss in_ho_ff out_su_ss out_su_ff out_ho_ss out_ho_ff
  # lower bound: hold into the SRAM and setup out of it; upper: setup into it
  # and hold out of it
  set low [expr {$lead - min(($in_ho_ss - $hold_margin) * $scale, $in_ho_ff - $hold_margin,
    ($out_su_ss - $setup_margin) * $scale, $out_su_ff - $setup_margin)}]
  set high [expr {$lead + min(($in_su_ss - $setup_margin) * $scale, $in_su_ff - $setup_margin,
    ($out_ho_ss - $hold_margin) * $scale, $out_ho_ff - $hold_margin)}]
  lappend lows $low
  lappend highs $high
  puts $stream [format "%-16s %7.1f | %8.1f %8.1f %8.1f %8.1f | %8.1f %8.1f %8.1f %8.1f | %7.1f %7.1f" $name $lead \
    {*}$figures $low $high]
}
puts $stream ""
puts $stream [format "lead allowed at FF for every SRAM: %.1f to %.1f ps" [tcl::mathfunc::max {*}$lows] [tcl::mathfunc::min {*}$highs]]
puts $stream "low: the least lead that keeps hold into the SRAM and setup out of it at their margins; high: the most"
puts $stream "that keeps setup into it and hold out of it. Hold into the SRAM counts any hold buffers on its inputs."
close $stream
puts "sram_paths: see $::env(REPORTS)/sram_paths.rpt"
