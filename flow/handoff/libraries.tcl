source [file dirname [info script]]/../checks/flat_setup.tcl

# LIBRARIES
# 'edited' reads the sequential files without the clock gates' test-enable condition, as the flat timing sessions
# do, so that the flops behind the gates are clocked in shift mode. 'kit' reads the kit's files as they stand.
proc read_handoff_libraries {corner liberty prefix slice_view} {
  switch -- $liberty {
    edited { set files [edited_liberty_files $corner $prefix] }
    kit { set files [liberty_files $corner] }
    default { error "LIBERTY is '$liberty', not edited or kit" }
  }
  if {$::design eq "srx_top"} {
    lappend files $::sram_lib $slice_view
  }
  foreach lib $files {
    read_liberty $lib
  }
}
