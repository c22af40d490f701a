# The walk from a net forward to the pins that end it, shared by
# flow/hold_classes.tcl and flow/hold_endpoints.tcl. It passes buffers, hold
# cells and logic alike, up to the first register, clock gate, SRAM or
# output port, and gives instance names with their brackets unescaped.
proc hold_downstream {net} {
  set ::steps 0
  set pins {}
  set stack [list $net]
  set seen {}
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
          ![regexp {^(SDFH|DFFH|DLL|DHL|ICG)} [$master getName]] && [incr ::steps] < 20000} {
        dict set seen $name 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend stack [$out getNet]
          }
        }
      } else {
        lappend pins "[string map [list "\\\[" "\[" "\\\]" "\]"] $name]/[[$iterm getMTerm] getName]"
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
