source [file dirname [info script]]/../slice/corners.tcl
source [file dirname [info script]]/tree_report.tcl
source [file dirname [info script]]/tree_build.tcl

# The top's sessions also read the SRAM, whose one typical view serves both corners, and the slice's view of
# each corner.
proc open_top_corners {odb} {
  global platform sram_lib
  source $platform/liberty_suppressions.tcl
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    set suffix [string tolower $corner]
    set views [glob -nocomplain $::env(SLICE_VIEWS)/srx_slice_$suffix.lib $::env(SLICE_VIEWS)/srx_slice_$corner.lib]
    if {[llength $views] == 0} {
      error "no slice view for $corner in $::env(SLICE_VIEWS)"
    }
    read_liberty -corner $corner [lindex $views 0]
  }
  read_db $odb
  read_constraints
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
  set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
}
