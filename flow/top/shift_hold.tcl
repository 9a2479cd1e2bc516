source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
open_top_corners $::env(IN)
estimate_parasitics -placement
report_timing_summary $out/shift_hold_before_repair.rpt

# HOLD IN SHIFT MODE
# scan_clk reaches every tree through the test muxes, so the chains' QN to SI paths, and the D inputs of the
# synchronizers' first stages, whose hold is false between the clocks in functional mode, are timed here.
repair_timing -hold -hold_margin 10
detailed_placement
estimate_parasitics -placement
check_placement -verbose
report_timing_summary $out/shift_hold_timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes FF > $out/shift_hold_paths.rpt

write_checkpoint shift_hold
report_stage shift_hold
