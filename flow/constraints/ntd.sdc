# NTD_MODE selects the mode. The sign-off modes are func, shift and
# scan_enable, and flow, the default, leaves scan_en free for placement and
# repair.
if {[info exists ::NTD_MODE]} {
  set ntd_mode $::NTD_MODE
} elseif {[info exists ::env(NTD_MODE)]} {
  set ntd_mode $::env(NTD_MODE)
} else {
  set ntd_mode flow
}
if {$ntd_mode ni {flow func shift scan_enable}} {
  error "NTD_MODE is '$ntd_mode', not one of flow, func, shift and scan_enable"
}
set constraints [file dirname [info script]]

# clocks
source $constraints/core_clk.sdc
source $constraints/apb_clk.sdc

# test mode
# In functional mode scan_en is held low, so the scan muxes and clock gate
# test enables stay out of the functional paths.
if {$ntd_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# In shift mode scan_en is held high, so only the shift paths are timed.
if {$ntd_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
# The mode scan_enable leaves scan_en free at the shift clock, so that its
# own rise and fall are timed to every scan flop and clock gate, beside the
# shift and capture paths.

# environment
# The block's timing models are written without driving cells, which the
# model would count into every arc. Its SDC views keep them.
if {![info exists ::NTD_DRIVERS] || $::NTD_DRIVERS} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_128x64}]

# interfaces
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set apb_arrival [at_mean_arrival apb_clk]

source $constraints/latent.sdc
source $constraints/command.sdc
source $constraints/result.sdc
source $constraints/register.sdc
source $constraints/passthrough.sdc
source $constraints/scan.sdc
source $constraints/crossing.sdc
