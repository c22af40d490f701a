set_thread_count $::env(THREADS)
read_db $::env(SOURCE)
set reports $::env(REPORTS)

# Decap and filler cells go in ahead of detailed routing, since cells
# added after it can break spacing to its wires.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $::env(OUTPUT)
