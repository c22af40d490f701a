source [file dirname [info script]]/libraries.tcl
read_db $::env(SOURCE)

# one macro left unfixed and pushed off the grid
set macro [lindex [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}}] "?*"] 0]
set inst [[ord::get_db_block] findInst $macro]
lassign [$inst getOrigin] x y
$inst setPlacementStatus PLACED
$inst setOrigin [expr {$x + 1}] $y

# a net named after an instance
set net [lindex [lmap net [[ord::get_db_block] getNets] {
  expr {[$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL" ? $net : [continue]}}] 0]
$net rename [[[$net getFirstOutput] getInst] getName]
write_db $::env(OUTPUT)

# the pass-through's output delays dropped, and a constraint on a port that
# does not exist
set stream [open $::env(SDC)]
set text [read $stream]
close $stream
regsub {set constraints [^\n]*} $text "set constraints [file normalize [file dirname $::env(SDC)]]" text
regsub {source \$constraints/passthrough.sdc} $text "" text
set stream [open $::env(BROKEN_SDC) w]
puts $stream $text
puts $stream "set_input_delay 100 -clock core_clk \[get_ports no_such_port\]"
close $stream
