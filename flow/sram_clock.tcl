# The SRAMs need 50 ps of hold on every input and give their read data
# about 200 ps after the clock, so their clock pins take a tap that leads
# the registers' mean by about 60 ps at FF: hold into them is met without
# chains of delay cells, and hold out of them keeps its margin. Each pin
# has a buffer of its own beside it, since its 25 fF would slow a tree net.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set sram_lead 60
set sram_buffer BUFx8_ASAP7_75t_L
set buffer_delay 12
set register_mean [mean_clock_arrival core_clk fast]
set target [expr {$register_mean - $sram_lead - $buffer_delay}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf*" [$inst getName]]} {
    continue
  }

  # only buffers that the core_clk port drives through buffers alone
  set upstream $inst
  set root ""
  while {1} {
    set input [$upstream findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      set root [[$input getNet] getName]
      break
    }
    set upstream [$driver getInst]
    if {![string match "clkbuf*" [$upstream getName]]} {
      break
    }
  }
  if {$root ne "core_clk"} {
    continue
  }

  set output [lindex [get_pins [$inst getName]/Y] 0]
  set vertex [lindex [$output vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals core_clk fast]} {
    continue
  }
  set arrival [sta::time_sta_ui [dict get $arrivals core_clk fast]]
  lassign [$inst getLocation] x y
  lappend taps [list [$inst findITerm Y] $arrival [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "cts: register mean arrival at FF [format %.1f $register_mean] ps, SRAM tap target [format %.1f $target] ps, [llength $taps] buffers"

# Each SRAM takes the tap whose arrival at the SRAM is predicted nearest the
# target. The wire from the tap to the SRAM's buffer adds about 0.55 ps per
# um of distance at FF on these M5 clock wires.
set master [[ord::get_db] findMaster $sram_buffer]
foreach sram $srams {
  lassign $sram clock_pin old_net
  set sram_name [[$clock_pin getInst] getName]
  set pin_box [$clock_pin getBBox]
  set pin_x [ord::dbu_to_microns [$pin_box xMin]]
  set pin_y [ord::dbu_to_microns [$pin_box yMin]]
  set best {}
  set best_offset 1e30
  foreach tap $taps {
    lassign $tap output arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set offset [expr {abs($arrival + 0.55 * $distance - $target)}]
    if {$offset < $best_offset} {
      set best_offset $offset
      set best $tap
    }
  }
  lassign $best output arrival x y

  set name [string map {. _} $sram_name]_clock
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$output getNet]
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  set macro_box [[$clock_pin getInst] getBBox]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set buffer_x [expr {[ord::dbu_to_microns [$macro_box xMin]] - 4.0}]
  } else {
    set buffer_x [expr {[ord::dbu_to_microns [$macro_box xMax]] + 3.0}]
  }
  $buffer setLocation [ord::microns_to_dbu $buffer_x] [ord::microns_to_dbu $pin_y]
  $buffer setPlacementStatus PLACED
  puts "cts: $sram_name from [[$output getNet] getName] at [format %.1f $arrival] ps, [format %.1f [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] um away"
}
detailed_placement
global_connect

