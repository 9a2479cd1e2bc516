source [file dirname [info script]]/../slice/corners.tcl
source [file dirname [info script]]/tree_report.tcl
source [file dirname [info script]]/tree_build.tcl
source [file dirname [info script]]/../gated_liberty.tcl

# The top's sessions also read the SRAM, whose one typical view serves both corners, and the slice's view of
# each corner.
proc open_top_corners {odb {spef ""}} {
  global platform sram_lib
  source $platform/liberty_suppressions.tcl
  define_corners SS FF
  # Sign-off times shift mode with copies of the Liberty in which a clock gate held open by its test enable
  # passes the clock, so that the gated flops are clocked and count in each clock's mean arrival, which places
  # the port budgets. The shift-mode sessions read the same copies.
  set shift [string match *.shift.sdc $::env(SDC)]
  foreach corner {SS FF} {
    set libs [expr {$shift ? [edited_liberty_files $corner $::out/gated_$corner] : [liberty_files $corner]}]
    foreach lib $libs {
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
  # The SDC places each port budget at the register nearest the clock's mean arrival, measured when the SDC is
  # read. Sign-off reads the parasitics first, so a session after the tree does too: the routed parasitics where
  # the stage has them, else the placement estimate. The SPEF is read again after the SDC, for the port loads.
  if {$spef ne ""} {
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
  } elseif {[info exists ::clock_tree_built] && $::clock_tree_built} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  read_constraints
  if {$spef ne ""} {
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
  }
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
  set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
}
