# Chain 7 starts on the apb_clk flops, so its input is timed on apb_clk. The
# other chains and every chain's end are on core_clk.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set apb_scan_inputs [get_ports {scan_in[7]}]
set scan_outputs [get_ports {scan_out[*]}]

# The tester's budgets hold in shift. In the other modes the scan ports are
# live too (scan_out follows the last flop of its chain), and they take the
# budgets of the south edge where they sit.
if {$ntd_mode eq "shift"} {
  set scan_input_delay 4000
  set scan_output_delay 4000
} else {
  set scan_input_delay 440
  set scan_output_delay 400
}

set_input_delay {*}$core_arrival -max $scan_input_delay $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_input_delay {*}$apb_arrival -max 4000 $apb_scan_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_scan_inputs
set_output_delay {*}$core_arrival -max $scan_output_delay $scan_outputs
set_output_delay {*}$core_arrival -min 0 $scan_outputs

# Chain 7's 65 apb_clk flops take scan_en too. In the mode scan_enable both
# clocks run at the tester's 10 ns and scan_en changes between shift and
# capture, so it counts from apb_clk as well, with the same budget, and its
# change is timed into those flops for setup and hold on apb_clk like into
# the core_clk flops on core_clk.
if {$ntd_mode eq "scan_enable"} {
  set_input_delay {*}$apb_arrival -max $scan_input_delay -add_delay [get_ports scan_en]
  set_input_delay {*}$apb_arrival -min 0 -add_delay [get_ports scan_en]
  # The core_clk-referenced change of scan_en into the apb_clk flops is the
  # same change that the apb_clk reference above times on their own clock.
  # As a crossing it keeps a bound, of one tester period in this mode, in
  # place of the functional core period that crossing.sdc gives.
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
  # hold is meaningless across the crossing, see above
  set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
  # Likewise the apb_clk reference into the core_clk flops and clock gates,
  # which the core_clk reference times.
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
  # hold is meaningless across the crossing, see above
  set_false_path -hold -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}

# scan_en changes only in scan test, where every clock runs at 10 ns and the
# mode scan_enable times it without these exceptions. The flow runs core_clk
# at 889 ps, so it gives scan_en eleven cycles to core_clk (9,779 ps, inside
# the 10 ns that sign-off allows) and keeps its hold on the launch edge.
if {$ntd_mode eq "flow"} {
  set_multicycle_path -setup 11 -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path -hold 10 -from [get_ports scan_en] -to [get_clocks core_clk]
  # the crossing into chain 7's apb_clk flops, which the mode scan_enable
  # times on apb_clk (above)
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks apb_clk]
}
