source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
open_top_corners $::env(IN)

proc count_markers {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line $pattern [read $handle]]
  close $handle
  return $count
}

# GLOBAL ROUTE
set congestion $out/global_route_congestion.rpt
file delete -force $congestion
pin_access
global_route -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing
report_timing_summary $out/global_route_before_repair.rpt
report_top_tree $out/global_route_tree.rpt
# The E6 columns against the goal that the tree stage set; the band's late side is the tree stage's guard.
set pairs_outside [report_pair_clock $out/global_route_pairs.rpt 15.0 15.0]

# REPAIR ON GLOBAL ROUTES
# As in the tree stage, scan_en is free only for the electrical repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 5
hold_margin_at_slice_outputs $::env(SLICE_HOLD_DERATE)
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
estimate_parasitics -global_routing

# ANTENNAS
# The kit's LEF carries no antenna rules, so the check is expected to find nothing. A repair would need a diode
# that the kit lacks, so a violation stops the run here.
set antenna_violations [check_antennas -report_file $out/global_route_antennas.rpt]

# JUDGEMENT BEFORE DETAILED ROUTING
set overflow [count_markers $congestion {^violation type}]
set wns [sta::worst_slack -max -scene SS]
report_timing_summary $out/global_route_timing.rpt
set handle [open $out/global_route_timing.rpt a]
puts $handle "overflow_markers $overflow"
puts $handle "antenna_violations $antenna_violations"
puts $handle "pair_clock_outside $pairs_outside"
close $handle
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes SS > $out/global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes FF >> $out/global_route_paths.rpt
write_checkpoint global_route
report_stage global_route
if {$overflow > 0 || $antenna_violations > 0 || $wns < $::env(WNS_FLOOR)} {
  error "global route: $overflow overflow markers, $antenna_violations antenna violations, setup WNS $wns ps"
}

# DETAILED ROUTE
# The route is cut at 20 passes. On the first top the markers fell to three by the fifth pass and then stayed
# through the stubborn-tile passes, which take one to two minutes each on the whole die.
set violations $out/route_drc.rpt
detailed_route -output_drc $violations -save_guide_updates -verbose 1 -droute_end_iter 20
set antenna_violations [check_antennas -report_file $out/route_antennas.rpt]
set drc_count [count_markers $violations {^violation type}]

write_checkpoint route
report_stage route
set handle [open $out/route_checks.rpt w]
puts $handle "drc_markers     $drc_count"
puts $handle "antenna_viol    $antenna_violations"
close $handle
# Markers are left to sign-off's routing and DRC checks, so that the finished layout shows every miss.
if {$drc_count > 0 || $antenna_violations > 0} {
  puts "detailed route: $drc_count DRC markers, $antenna_violations antenna violations"
}
