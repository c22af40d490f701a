set_thread_count $::env(THREADS)
read_db $::env(SOURCE)
set reports $::env(REPORTS)

# Decap and filler cells go in ahead of detailed routing, since cells
# added after it can break spacing to its wires.
# Each gap takes cells of its neighbours' threshold voltage, since the
# implant layers differ.
set fill {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement -verbose

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $reports/drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $::env(OUTPUT)
