source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
open_top_corners $::env(IN)
hold_scan_enable_at_flops
estimate_parasitics -placement
report_timing_summary $out/shift_hold_before_repair.rpt

# SCAN CLOCK AT THE SLICES
# The slice is signed off in shift mode with scan_clk at both clock pins at once. Each slice's clk_adc mux is
# reached by the scan clock's lines ahead of the slice's clk_dsp pin, which scan_clk reaches through the trunk,
# the regional gate and the branch, so a line of buffers in front of the mux's scan input brings the clk_adc pin
# to the clk_dsp pin's latency. The lines carry more wire than the trunk's path, so they scale less from SS to
# FF, and the two pins are matched in their mean over SS and FF.
set ::balance_corners {SS FF}
set block [ord::get_db_block]
set units {}
for {set index 0} {$index < 8} {incr index} {
  set mux [[[[$block findInst u_slice$index] findITerm clk_adc] getNet] getFirstOutput]
  set scan_input ""
  foreach iterm [[$mux getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match scan_clock_* [[$driver getInst] getName]]} {
      set scan_input [pin_name $iterm]
    }
  }
  if {$scan_input eq ""} {
    error "no scan clock line reaches the clk_adc mux of u_slice$index"
  }
  set goal [expr {([mean_latency [list u_slice$index/clk_dsp] SS] + [mean_latency [list u_slice$index/clk_dsp] FF]) / 2.0}]
  lappend units [list slice${index}_adc [list u_slice$index/clk_adc] 0.0 [list $scan_input] $goal]
}
set report [open $out/shift_hold_scan_clock.rpt w]
proc report_scan_clock {handle label} {
  foreach corner {SS FF} {
    for {set index 0} {$index < 8} {incr index} {
      set dsp [mean_latency [list u_slice$index/clk_dsp] $corner]
      set adc [mean_latency [list u_slice$index/clk_adc] $corner]
      puts $handle [format "%-8s %s u_slice%d  clk_dsp %6.1f  clk_adc %6.1f  difference %6.1f" $label $corner $index \
        $dsp $adc [expr {$adc - $dsp}]]
    }
  }
}
report_scan_clock $report before
balance $units scan_delay
estimate_parasitics -placement
report_scan_clock $report after
close $report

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
