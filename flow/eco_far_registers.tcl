# Far registers moved beside their clock drivers, after the eco stage's hold
# repair. No stage sources this script: it ran in the eco stage at 949fcc8
# (run rel13b), where the two registers that it moved read 377.7 ps of data
# slew at SS against Liberty's 320, since nothing repaired their stretched
# data nets after the move. The tree stage now gives such registers a leaf
# buffer of their own instead (flow/clock_plan.tcl). At 949fcc8 the eco
# stage sourced it after its hold repair, and left the registers in `moved`
# out of the cells that it holds LOCKED around detailed_placement. It needs
# eco.tcl's block and reports folder, and pin_slack from
# flow/eco_port_buffers.tcl.
# far registers
# The tree builder can leave a register far from its leaf's driver. In run
# rel13 first_word_slab lay 96 um from its leaf on the gated first_word_clk
# and read 73.6 ps of clock slew at TT against 60. A register more than 60 um
# from its clock driver moves beside it when every path through it keeps
# 100 ps of setup for the longer data wires, and is listed either way.
source [file dirname [info script]]/clock_tree.tcl
set moved {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [tree_loads $net] {
    if {![tree_is_register_clock $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if {$distance <= 60.0} {
      continue
    }
    set margin ""
    set_case_analysis 0 [get_ports scan_en]
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" || [$pin getSigType] in {POWER GROUND CLOCK} || [[$pin getMTerm] getName] eq "CLK"} {
        continue
      }
      set slack [pin_slack "[$inst getName]/[[$pin getMTerm] getName]"]
      if {[string is double -strict $slack] && ($margin eq "" || $slack < $margin)} {
        set margin $slack
      }
    }
    unset_case_analysis [get_ports scan_en]
    set stream [open $reports/eco.rpt a]
    if {$margin ne "" && $margin >= 100.0} {
      $inst setLocation $driver_x $driver_y
      lappend moved [$inst getName]
      puts $stream [format "far register %s: %.1f um from %s, %.1f ps of setup through it, moved beside it" \
        [$inst getName] $distance [$driver getName] $margin]
    } else {
      puts $stream [format "far register %s: %.1f um from %s, %s ps of setup through it, left in place" \
        [$inst getName] $distance [$driver getName] $margin]
    }
    close $stream
  }
}
