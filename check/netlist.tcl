source flow/lefs.tcl
read_db $::env(CHECK_ODB)

# Taps, fill and decap carry no logic and have no model, so they are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: $::env(NETLIST) from $::env(CHECK_ODB), without [llength $physical] physical cell types"
