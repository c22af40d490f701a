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
