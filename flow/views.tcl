set_thread_count $::env(THREADS)
set view $::env(VIEW)
set views $::env(VIEWS)

# Each timing view is written in a session of its own with one corner
# loaded, since with several the fast view takes the slow clock-to-output.
if {$view in {SS FF TT}} {
  set corner $view
  source [file dirname [info script]]/libraries.tcl
} else {
  source [file dirname [info script]]/corners.tcl
}
read_db $::env(SOURCE)

# The SDC is read once the final parasitics are loaded, since its port
# budgets count from the mean clock arrival of the routed tree.
set ::clock_tree_built 1
set ::NTD_MODE [expr {$view in {shift scan_enable} ? $view : "func"}]

switch $view {
  abstract {
    # flow/abstract.py redraws the obstructions of this abstract into ntd.lef
    write_abstract_lef -bloat_occupied_layers $views/ntd.written.lef
  }
  func -
  shift -
  scan_enable {
    # the constraints that sign-off times: both corners' parasitics and the
    # driving cells of the inputs
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF)
    }
    read_sdc $::env(SDC)
    write_sdc $views/ntd_$view.sdc
  }
  default {
    # The timing models are written without driving cells, which would be
    # counted into every arc of the model.
    read_spef $::env(SPEF)
    set ::NTD_DRIVERS 0
    read_sdc $::env(SDC)
    write_timing_model -library_name ntd_[string tolower $view] -cell_name ntd $views/ntd_[string tolower $view].lib
  }
}
