source [file dirname [info script]]/../open.tcl
set corner $::env(CORNER)
set suffix [string tolower $corner]

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model would count the driving cell of the clock ports into every arc, so the views are written
# from copies of the constraints without set_driving_cell.
file mkdir $out/sdc_$suffix
foreach name {srx_top.func.sdc srx_top.common.sdc} {
  set handle [open constraints/$name]
  set lines [split [read $handle] \n]
  close $handle
  set handle [open $out/sdc_$suffix/$name w]
  puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $handle
}
set ::env(SDC) $out/sdc_$suffix/srx_top.func.sdc

# One corner a session, so that each view keeps its own clock-to-output
read_views $corner
read_db $::env(IN)
set ::clock_tree_built 1
# Parasitics before the constraints, as sign-off reads them, and again after them for the port loads.
read_spef $::env(SPEF)
read_constraints
read_spef $::env(SPEF)

write_timing_model -library_name srx_top_$suffix -cell_name srx_top $out/srx_top_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/srx_top.lef
}
report_worst_slack -max > $out/views_$suffix.rpt
report_worst_slack -min >> $out/views_$suffix.rpt
