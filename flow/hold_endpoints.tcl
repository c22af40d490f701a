# Hold cells by the register pins that they feed, on any database of the
# flow: each cell named hold* is followed forward through buffers, hold
# cells and logic to the first register, clock gate, SRAM or output port,
# and counted under the base names (bit and loop indices dropped) of the
# first two such pins, so that one line stands for one bus.
#
#   openroad -no_splash -exit flow/hold_endpoints.tcl with
#   POST=<database>   the database to read
#
# It needs no constraints or parasitics. flow/hold_classes.tcl classes the
# same cells by the kind of path that they mend.
read_db $::env(POST)
set block [ord::get_db_block]

proc downstream {net} {
  set pins {}
  set stack [list $net]
  set seen {}
  set steps 0
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [$inst getMaster]
      if {![dict exists $seen $name] && ![$master isBlock] &&
          ![regexp {^(SDFH|DFFH|DLL|DHL|ICG)} [$master getName]] && [incr steps] < 2000} {
        dict set seen $name 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend stack [$out getNet]
          }
        }
      } else {
        lappend pins "$name/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend pins [$bterm getName]
      }
    }
  }
  return $pins
}

set tally {}
set total 0
foreach inst [$block getInsts] {
  if {![string match "hold*" [$inst getName]]} {
    continue
  }
  incr total
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    dict incr tally "(no load)"
    continue
  }
  set keys {}
  foreach pin [downstream $net] {
    regsub -all {\\?\[[0-9]+\\?\]} $pin {[]} key
    lappend keys $key
  }
  dict incr tally [join [lrange [lsort -unique $keys] 0 1] " "]
}
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $tally] {
  puts [format "%5d %s" $count $key]
}
puts "hold_endpoints: $total hold cells"
