set platform $::env(PLATFORM)
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
if {![info exists corner]} {
  set corner SS
}

# the macros have one typical view, which stands for every corner
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
