source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
open_top_corners $::env(IN) $::env(SPEF)
report_timing_summary $out/finish_before_repair.rpt

# SETUP REPAIR ON EXTRACTED PARASITICS
# Only the threshold voltage of cells on failing paths changes. The flavours share one footprint and pin
# geometry, so the routed wires stay as they are. The global router must be open for the resizer's callbacks.
# The global router drops the wires of every net on a changed cell, so those nets are routed again.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin 10 -skip_last_gasp
global_route -end_incremental
set violations $out/finish_drc.rpt
# The reroute is cut at eight passes, because markers that the main route left stay put and each further
# pass takes the whole die. Markers are counted and left to sign-off's routing and DRC checks.
# After a DRT-1231 stop (flow/route_retry.tcl) the cells' nets are routed again globally, and the route started
# over with fresh pin access, four times at most.
source [file dirname [info script]]/../route_retry.tcl
set options {}
for {set attempt 1} {1} {incr attempt} {
  set route_log $out/finish_route_$attempt.log
  set command [list detailed_route -output_drc $violations -save_guide_updates -verbose 1 -droute_end_iter 8 \
    {*}$options]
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
set handle [open $out/finish_checks.rpt w]
puts $handle "drc_markers     $drc_count"
close $handle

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
write_checkpoint finish
report_stage finish

# ROUTED TIMING
# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/finish.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/finish.spef
}
report_timing_summary $out/finish_timing.rpt
report_top_tree $out/finish_tree.rpt
report_gate_enables $out/finish_gate_enables.rpt
set paths $out/finish_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes SS > $paths
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes FF >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/finish_electrical.rpt
