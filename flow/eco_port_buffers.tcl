# Input port buffers sized up on paths under the eco stage's setup aim, after
# its setup repair. No stage sources this script: it ran in the eco stage at
# 949fcc8 (run rel13b), where it sized input11988 of lat_valid[0] from BUFx4
# to BUFx6f (+11.5 to +29.3 ps on the routed parasitics), and at 192f245
# (runs rel14 and rel14b), where the same buffer was already a BUFx12f, the
# largest of the list, and it changed nothing. It needs eco.tcl's block and
# reports folder, and defines pin_slack, which flow/eco_far_registers.tcl
# also uses.
# input port buffers
# The repair leaves the input ports' buffers at their size. In run rel13 the
# BUFx4 of lat_valid[0] drove 29.6 fF and held u_lat_in.owed_q[7] at +10.8 ps,
# where a BUFx6f gave +28.7. Each port buffer on a path under the aim takes
# the smallest larger size that meets it, else the best one.
set port_sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f}
proc pin_slack {name} {
  return [get_property [get_pins $name] slack_max]
}
set_case_analysis 0 [get_ports scan_en]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
      continue
    }
    set best $master
    set best_slack [pin_slack $name/Y]
    if {$best_slack >= $::env(ECO_SETUP_MARGIN)} {
      continue
    }
    set first $best_slack
    foreach larger [lrange $port_sizes [expr {[lsearch $port_sizes $size] + 1}] end] {
      replace_cell $name ${larger}_ASAP7_75t_$flavour
      set slack [pin_slack $name/Y]
      if {$slack > $best_slack} {
        set best ${larger}_ASAP7_75t_$flavour
        set best_slack $slack
      }
      if {$slack >= $::env(ECO_SETUP_MARGIN)} {
        break
      }
    }
    replace_cell $name $best
    set stream [open $reports/eco.rpt a]
    puts $stream [format "port buffer %s (%s): %s %.1f ps, %s %.1f ps" $name [$bterm getName] $master $first $best $best_slack]
    close $stream
  }
}
unset_case_analysis [get_ports scan_en]
