# The clock arrival at a timer pin at one corner (slow or fast), in ps, on
# the given clock, or with clock "" on the first clock that reaches the pin;
# "" where none does.
proc tree_pin_arrival {pin corner {clock core_clk}} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {$clock eq ""} {
    foreach name [dict keys $times] {
      if {[dict exists $times $name $corner]} {
        return [sta::time_sta_ui [dict get $times $name $corner]]
      }
    }
    return ""
  }
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# the same at a database pin, on core_clk
proc tree_arrival {iterm corner} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [tree_pin_arrival [get_pins $name] $corner]
}

# The database instance of a timer name: the database escapes the brackets
# that the timer's names leave bare.
proc tree_db_inst {block name} {
  return [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
}

proc tree_is_gate {inst} {
  return [string match "ICG*" [[$inst getMaster] getName]]
}

proc tree_is_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

proc tree_clock_input {inst} {
  foreach name {A CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc tree_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# register clock pins below a net, through buffers only
proc tree_sinks {net} {
  set sinks {}
  foreach current [tree_subtree_nets $net] {
    foreach iterm [tree_loads $current] {
      set inst [$iterm getInst]
      if {![tree_is_buffer $inst] && ![tree_is_gate $inst] && ![[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# nets below a net, through buffers only, or through clock gates as well
proc tree_subtree_nets {net {through_gates 0}} {
  set found [list $net]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [tree_loads $current] {
      set inst [$iterm getInst]
      if {[tree_is_buffer $inst] || ($through_gates && [tree_is_gate $inst])} {
        set next [tree_output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
          lappend found $next
        }
      }
    }
  }
  return $found
}

proc tree_location {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc tree_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc tree_is_register_clock {iterm} {
  set inst [$iterm getInst]
  return [expr {[regexp {^(SDFH|DFFH|DLL|DHL)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# tree cells and register clock pins that a net drives
proc tree_load_counts {net} {
  set tree 0
  set registers 0
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    if {[tree_is_buffer $inst] || [tree_is_gate $inst]} {
      incr tree
    } elseif {[tree_is_register_clock $iterm]} {
      incr registers
    }
  }
  return [list $tree $registers]
}

proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![tree_is_buffer $inst]} {
      return [$inst getName]
    }
    set net [[tree_clock_input $inst] getNet]
  }
}

# Trunk nets are the ungated core_clk nets whose loads are tree cells only.
# A terminal is a trunk buffer whose loads are all leaf buffers, and a leaf
# net one with registers on it and no tree cell.
proc tree_is_leaf_net {net} {
  set registers 0
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    if {[tree_is_buffer $inst] || [tree_is_gate $inst]} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}

proc tree_trunk {block} {
  set port_net [$block findNet core_clk]
  if {$port_net eq "NULL"} {
    error "clock_plan: no net core_clk"
  }
  set trunk {}
  set terminals {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set only_tree 1
    set only_leaves 1
    foreach iterm [tree_loads $net] {
      set inst [$iterm getInst]
      if {[tree_is_buffer $inst]} {
        set next [tree_output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
          if {![tree_is_leaf_net $next]} {
            set only_leaves 0
          }
        }
      } else {
        set only_leaves 0
        if {![tree_is_gate $inst]} {
          set only_tree 0
        }
      }
    }
    set driver [$net getFirstOutput]
    if {!$only_tree || $driver eq "NULL"} {
      continue
    }
    if {$only_leaves} {
      lappend terminals [$driver getInst]
    } else {
      lappend trunk $net
    }
  }
  return [list $trunk $terminals]
}

# branch heads: clock gates on core_clk and the register tree's root
proc tree_heads {block} {
  set heads {}
  foreach inst [$block getInsts] {
    if {[tree_is_gate $inst]} {
      set input [$inst findITerm CLK]
      if {[$input getNet] ne "NULL" && [tree_arrival $input slow] ne ""} {
        lappend heads $inst
      }
    }
  }
  set roots 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_*core_clk_regs" [$inst getName]] || ![tree_is_buffer $inst]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match "clkbuf_*core_clk_regs" [[$driver getInst] getName]]} {
      lappend heads $inst
      incr roots
    }
  }
  if {!$roots} {
    error "clock tree: no root of the register tree (clkbuf_*core_clk_regs)"
  }
  return $heads
}

proc tree_branch {head corner} {
  set input [tree_clock_input $head]
  set values {}
  foreach sink [tree_sinks [tree_output_net $head]] {
    set value [tree_arrival $sink $corner]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return {}
  }
  set mean [tree_mean $values]
  return [list [tree_arrival $input $corner] $mean [llength $values]]
}

proc tree_taps {trunk} {
  set taps {}
  foreach net $trunk {
    set driver [$net getFirstOutput]
    set arrival [tree_arrival $driver slow]
    if {$arrival ne ""} {
      lappend taps [list $net $arrival {*}[tree_location [$driver getInst]]]
    }
  }
  return $taps
}
