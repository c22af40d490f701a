set platform $::env(PLATFORM)
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM

# The FF corner of one library also ships in a later release whose arcs
# differ, so each library is read at the platform's release.
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# setup at SS, hold at SS and FF
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} $releases {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    }
  }

  # the macros have one typical view, which stands for every corner
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Parasitics for both corners: the extracted SPEF when SPEF names one, else
# the placement estimate with the clock wires on M5. Returns what was read.
proc corners_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF)
    }
    return "extracted ($::env(SPEF))"
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "estimated from placement"
}
