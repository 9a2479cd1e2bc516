source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
open_corners $::env(IN)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
report_timing_summary $out/finish_before_repair.rpt

# SETUP REPAIR ON EXTRACTED PARASITICS
# Only the threshold voltage of cells on failing paths changes. The flavours share one footprint and pin
# geometry, so the routed wires stay as they are. The global router must be open for the resizer's callbacks.
# The global router drops the wires of every net on a changed cell, so those nets are routed again.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin 10 -skip_last_gasp
global_route -end_incremental
set violations $out/finish_drc.rpt

# After a DRT-1231 stop the cells' nets are routed again globally, and the route started over with fresh pin access,
# four times at most.
source [file dirname [info script]]/../route_retry.tcl
set options {}
for {set attempt 1} {1} {incr attempt} {
  set route_log $out/finish_route_$attempt.log
  set command [list detailed_route -output_drc $violations -save_guide_updates -verbose 1 {*}$options]
  if {![catch {tee -file $route_log $command} message]} {
    break
  }
  if {$message ne "DRT-1231" || $attempt == 4} {
    error "finish: detailed route stopped in attempt $attempt: $message"
  }
  global_route -start_incremental
  free_unreachable_pins $route_log finish
  global_route -end_incremental -allow_congestion
  pin_access
  set options -no_pin_access
}
set handle [open $violations]
set drc_count [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$drc_count > 0} {
  error "detailed route after the setup repair: $drc_count DRC markers"
}

# FILL
# Plain fillers only, because the decap cells' M1 shapes could come too close to the routed wires. Each gap
# takes the flavour of its neighbours' implant.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect

# The router's patches are lost in extraction, so the database is written first.
write_checkpoint final
write_def $out/final.def
write_verilog $out/final.v
report_stage final

# ROUTED TIMING
# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/final.spef
}
report_timing_summary $out/final_timing.rpt
report_clock_tree $out/final_tree.rpt
set paths $out/final_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes SS > $paths
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes FF >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt
