# Limits that the flow's electrical repair works to, on top of Liberty's.
# They are the flow's own and stay out of the sign-off constraints.
#
# Fanout: in run closure every pin over 270 ps of slew at FF on the routed
# layout (287 pins) sat on one of ten nets of 52 to 160 loads, each driven by
# a placement repair buffer, and the worst net's far loads read 341 ps routed
# against 238 ps estimated at global route (net9388, a BUFx24 driving 160
# loads over 13 by 15 um). Nets of at most 51 loads stayed under 270 ps. A
# cap of 40 loads splits that class with room, at 532 nets of the closing
# layout.
set_max_fanout 40 [current_design]

# Delay cells for hold repair. The platform bars them with the other
# fractional-drive cells (*xp*). The repair takes one cell type for a whole
# run, the one with the most hold delay per area among the buffers of the
# least leaky threshold voltage, so only the RVT delay cells can serve: with
# the LVT ones freed, as the stages did until release 1.2, it took
# BUFx2_ASAP7_75t_R at about 7 ps a cell at FF. On the tree stage's database
# before hold repair of run fix12b, freeing the RVT ones took the repair from
# 2,158 BUFx2_ASAP7_75t_R cells to 1,091 HB4xp67_ASAP7_75t_R
# (runs/hold12.rst). The stages that repair hold free them.
set hold_delay_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}
