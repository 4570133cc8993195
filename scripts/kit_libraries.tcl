# Liberty files of the kit at one corner (ss, ff or tt), for the own timing scripts
#
# The same Vt families and file versions as the flow, and the macros' single
# typical view at every corner.

proc fbc_kit_libraries {corner} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set nldm $flow_home/platforms/asap7/lib/NLDM
  set kit_corner [dict get {ss SS ff FF tt TT} $corner]
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libraries $nldm/asap7sc7p5t_[format $family $vt $kit_corner]
    }
  }
  foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    lappend libraries $nldm/$macro.lib
  }
  return $libraries
}
