source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
set stage eco_$mode
open_top_corners $::env(IN) $::env(SPEF)
source [file dirname [info script]]/port_references.tcl
source [file dirname [info script]]/../route_retry.tcl
align_port_references $out/${stage}_port_references.rpt
set block [ord::get_db_block]
report_timing_summary $out/${stage}_before_repair.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_electrical_before.rpt

# NET NAMES
# insert_buffer appends the same number to the buffer name and the net name that it is given, and the tree
# stage's delay lines give both the same stem. Verilog has one namespace for nets and instances in a module,
# so such nets are renamed before the netlist is written.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "$stage: $renamed nets renamed"

# The parasitics of the renamed nets were lost when the parasitics file was read, so they are extracted again.
if {$renamed > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${stage}_renamed.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $out/${stage}_renamed.spef
  }
  report_timing_summary $out/${stage}_renamed.rpt
}

# TRUNK WIRE WIDTH
# The trunk's rule drew M4 and M5 at twice their minimum width, which the deck forbids (M4.W.3 and M5.W.3, no even
# multiple of the minimum width). The rule keeps its double spacing there, and the trunk nets are routed again.
set trunk_rule [$block findNonDefaultRule trunk_double]
set narrowed 0
if {$trunk_rule ne "NULL"} {
  foreach name {M4 M5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
      $layer_rule setWidth [$layer getWidth]
      incr narrowed
    }
  }
}
puts "$stage: trunk rule narrowed on $narrowed layers"

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ELECTRICAL REPAIR
# The tap broadcast nets are kept from placement on, and test_mode is constant in both modes, so the resizer
# skipped both. Their far ends reach 2.2 ns (the clock muxes' select) and 511 ps (tap repeaters) at SS. The
# scan_en tree was repaired in the route stage and is left as it is.
set released 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "$stage: $released kept nets released"

# SLEW ON EXTRACTED WIRES
# repair_design judges slew on estimated wires. A tap net that the router had taken round the spine's
# congestion (7.2 kOhm, against 2 to 6 kOhm for the other tap nets) kept 358 ps at SS, above the 320 ps limit.
# A data pin over the limit on the extracted wires gets a buffer halfway between it and its driver. Clock pins
# are left to the tree stage and stay in the report.
set slew_report $out/${stage}_slew_extracted.rpt
report_check_types -max_slew -violators -no_line_splits > $slew_report
set slew_pins [dict create]
set handle [open $slew_report]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    dict set slew_pins $name 1
  }
}
close $handle
set split_nets 0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  if {![dict exists $slew_pins [get_full_name $pin]] || [llength [get_property $pin clocks]] > 0} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [location $driver] from_x from_y
  lassign [location [sta::sta_to_db_pin $pin]] to_x to_y
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [list $pin] \
    -location [list [expr {($from_x + $to_x) / 2.0}] [expr {($from_y + $to_y) / 2.0}]] \
    -buffer_name slew_buffer_$split_nets -net_name slew_net_$split_nets
  incr split_nets
}
puts "$stage: [dict size $slew_pins] pins over the slew limit on extracted wires, $split_nets data pins split"
set held [expr {$mode eq "shift" ? 1 : 0}]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis $held [get_ports test_mode]

# CLOCK PIN SLEW
# A few flops were placed far from the tree node that clocks them (preset_write, 84 um away). The clock slew
# limit is 60 ps at TT, where slews are about 6% below those at SS, so a pin above 55 ps at SS gets a buffer
# beside its flop.
set slow_pins 0
foreach pin [all_registers -clock_pins] {
  set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$flop getMaster] isBlock] && [get_property $pin slew_max] > 55.0} {
    lassign [$flop getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [list $pin] -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name clock_pin_buffer_$slow_pins -net_name clock_pin_net_$slow_pins
    incr slow_pins
  }
}
puts "$stage: $slow_pins clock pins buffered"

# SETUP REPAIR
# With the delay lines annotated, the finished layout misses setup by 4.4 ps at SS in func mode (acc[458]).
# As in the finish stage, only threshold voltages change.
if {$mode eq "func"} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin 10 -skip_last_gasp
}

# SWAPS THAT SETUP DOES NOT NEED
# The swap sequence takes whole paths to a faster threshold voltage. On the sixth pass it took the seven hold
# buffers behind fec_freeze from RVT to SLVT for 7.4 ps of functional setup, which left 70.9 ps there and took
# 21 ps at FF from the shift mode's hold check on the same path, which this session does not time (sign-off:
# -10.5 ps). Each swap is therefore undone, one cell at a time, wherever the worst setup slack stays at or above
# the lesser of the margin and what the repair reached. Fewer swaps also leak less.
proc undo_spare_swaps {masters margin} {
  global stage
  set vt_suffix {_ASAP7_75t_(L|R|SL)$}
  set floor [expr {min($margin, [sta::worst_slack -max])}]
  set undone 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      continue
    }
    set old [dict get $masters $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new || [regsub $vt_suffix $old ""] ne [regsub $vt_suffix $new ""]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $old]
    if {[sta::worst_slack -max] < $floor} {
      $inst swapMaster [[ord::get_db] findMaster $new]
      incr kept
    } else {
      incr undone
    }
  }
  puts [format "%s: %d threshold swaps undone, %d kept, worst setup slack %.1f ps (floor %.1f ps)" $stage \
    $undone $kept [sta::worst_slack -max] $floor]
}
if {$mode eq "func"} {
  undo_spare_swaps $masters 10.0
}

# HOLD REPAIR
# Each mode has its own session, because the constraints of one session cannot be replaced. In shift mode SE is
# held at the flops and left free at the clock gates, so that the registers behind them are timed.
if {$mode eq "shift"} {
  hold_scan_enable_at_flops
}

# SCAN CLOCK AT THE SLICES
# The shift stage matched each slice's clk_adc pin to its clk_dsp pin on placement estimates. On extracted routes
# the trunk's path came out faster and the clk_adc lines slower, so that clk_adc reached the slices 4 to 50 ps after
# clk_dsp (mean of SS and FF), and 187 adc_data inputs missed hold. Each slice's delay line in front of its mux
# loses as many buffers as its difference holds, at the line's own delay a buffer, or gains them where clk_adc is
# early. A removed buffer's loads move to its input net, whose wires are routed again.
set pads_removed 0
proc remove_pad {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set output [$inst findITerm Y]
  set in_net [[$inst findITerm A] getNet]
  set out_net [$output getNet]
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  if {[$in_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$in_net getWire]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
proc mean_over_corners {pin} {
  return [expr {([mean_latency [list $pin] SS] + [mean_latency [list $pin] FF]) / 2.0}]
}
if {$mode eq "shift"} {
  set report [open $out/${stage}_scan_clock.rpt w]
  for {set index 0} {$index < 8} {incr index} {
    set pads {}
    foreach inst [$block getInsts] {
      if {[string match scan_delay_*_slice${index}_adc_* [$inst getName]]} {
        lappend pads [$inst getName]
      }
    }
    set pads [lsort $pads]
    set difference [expr {[mean_over_corners u_slice$index/clk_adc] - [mean_over_corners u_slice$index/clk_dsp]}]
    set step 0.0
    foreach pad $pads {
      set step [expr {$step + ([mean_over_corners $pad/Y] - [mean_over_corners $pad/A]) / [llength $pads]}]
    }
    if {$step <= 0.0} {
      set step 9.0
    }
    set count [expr {round($difference / $step)}]
    if {$count > 0} {
      set count [expr {min($count, [llength $pads])}]
      foreach pad [lrange $pads 0 [expr {$count - 1}]] {
        remove_pad $pad
        incr pads_removed
      }
    } elseif {$count < 0} {
      set mux [[[[$block findInst u_slice$index] findITerm clk_adc] getNet] getFirstOutput] getInst]
      foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL" &&
            [string match scan_* [[[[$iterm getNet] getFirstOutput] getInst] getName]]} {
          insert_chain [list [get_pins [pin_name $iterm]]] [expr {-$count}] BUFx4f_ASAP7_75t_SL [location $iterm] \
            [location $iterm] scan_trim_slice$index
        }
      }
    }
    puts $report [format "u_slice%d  clk_adc - clk_dsp %6.1f ps (mean of SS and FF), %d buffers of %.1f ps, %+d" \
      $index $difference [llength $pads] $step [expr {-$count}]]
  }
  close $report
  puts "$stage: $pads_removed scan clock delay buffers removed"
}
hold_margin_at_slice_outputs $::env(SLICE_HOLD_DERATE)
repair_timing -hold -hold_margin 5

# DETAILED ROUTE
# The router's first two passes visit every tile of its gcell grid, however few nets lost their wires (11.5 to 15
# minutes each over this die on eight threads). The nets without wires and the changed cells are therefore
# routed inside one window: for the session the die area and the gcell grid are cut down to the box around them,
# and every net that leaves the box has its guides taken away, so that the router keeps its wires as they are.
# Nets wholly inside the box keep their guides and may be moved to clear a marker. A box above half of the core
# is routed over the whole die as before.
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# The box holds the guides and pins of every net without wires and the changed cells, 3 um around, on gcell
# lines. It is returned with the gcell pattern of each axis inside it.
proc route_window {nets insts} {
  set block [ord::get_db_block]
  set margin [expr {3 * [$block getDbUnitsPerMicron]}]
  set rects {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      lappend rects [$guide getBox]
    }
    foreach iterm [$net getITerms] {
      lappend rects [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend rects [$bterm getBBox]
    }
  }
  foreach inst $insts {
    lappend rects [$inst getBBox]
  }
  if {[llength $rects] == 0} {
    return {}
  }
  set x1 inf; set y1 inf; set x2 -inf; set y2 -inf
  foreach rect $rects {
    set x1 [expr {min($x1, [$rect xMin] - $margin)}]
    set y1 [expr {min($y1, [$rect yMin] - $margin)}]
    set x2 [expr {max($x2, [$rect xMax] + $margin)}]
    set y2 [expr {max($y2, [$rect yMax] + $margin)}]
  }
  set grid [$block getGCellGrid]
  lassign [$grid getGridPatternX 0] origin_x count_x step_x
  lassign [$grid getGridPatternY 0] origin_y count_y step_y
  set ix1 [expr {max(0, int(floor(($x1 - $origin_x) / double($step_x))))}]
  set iy1 [expr {max(0, int(floor(($y1 - $origin_y) / double($step_y))))}]
  set ix2 [expr {min($count_x, int(ceil(($x2 - $origin_x) / double($step_x))))}]
  set iy2 [expr {min($count_y, int(ceil(($y2 - $origin_y) / double($step_y))))}]
  set box [list [expr {$origin_x + $ix1 * $step_x}] [expr {$origin_y + $iy1 * $step_y}] \
    [expr {$origin_x + $ix2 * $step_x}] [expr {$origin_y + $iy2 * $step_y}]]

  # The router stretches the first and last gcells to the die edge, so a box that reaches them takes the edge
  # too. Cut short there, it left the pins on that edge without an access point (DRT-1231 on fec_freeze).
  set die [$block getDieArea]
  if {$ix1 == 0} {
    lset box 0 [$die xMin]
  }
  if {$iy1 == 0} {
    lset box 1 [$die yMin]
  }
  if {$ix2 == $count_x} {
    lset box 2 [$die xMax]
  }
  if {$iy2 == $count_y} {
    lset box 3 [$die yMax]
  }
  return [list $box [list [expr {$origin_x + $ix1 * $step_x}] [expr {$ix2 - $ix1}] $step_x] \
    [list [expr {$origin_y + $iy1 * $step_y}] [expr {$iy2 - $iy1}] $step_y]]
}

# Takes the guides from every net with wires outside the box and returns the nets that the router may move.
proc hold_guides {box nets} {
  global held_guides
  lassign $box x1 y1 x2 y2
  set movable [dict create]
  foreach net $nets {
    dict set movable [$net getName] 1
  }
  set held_guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    set guides [$net getGuides]
    if {[dict exists $movable $name] || [llength $guides] == 0} {
      continue
    }
    set inside 1
    set saved {}
    foreach guide $guides {
      set rect [$guide getBox]
      if {[$rect xMin] < $x1 || [$rect yMin] < $y1 || [$rect xMax] > $x2 || [$rect yMax] > $y2} {
        set inside 0
      }
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {$inside} {
      dict set movable $name 1
    } else {
      dict set held_guides $name $saved
      $net clearGuides
    }
  }
  return $movable
}

proc release_guides {} {
  global held_guides
  set block [ord::get_db_block]
  dict for {name saved} $held_guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach item $saved {
      lassign $item layer via_layer x1 y1 x2 y2 congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
  set held_guides [dict create]
}

# Counts the markers in a report that touch one of the given nets.
proc markers_on_nets {file names} {
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match *srcs:* $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {[dict exists $names $name]} {
          incr count
          break
        }
      }
    }
  }
  close $handle
  return $count
}

# Passes of the router's own schedule: tile size, offset, maze iterations, DRC, marker and fixed-shape costs,
# marker decay, rip-up mode (3 routes the nets without wires, 0 the nets at markers) and whether guides bind.
# The first two passes visit every tile of the window, the later ones only tiles with markers. Routing stops
# when no marker is left that the router may clear, when a pass cleared none and none touches a net routed
# again, or when two passes in a row cleared none, because each stubborn-tile pass on markers that stay takes
# minutes.
set window_passes {
  {7 0 3 8 0 8 0.95 3 1}
  {7 0 8 8 32 16 0.95 0 0}
  {7 -1 8 8 32 16 0.95 0 0}
  {7 -2 8 8 32 16 0.95 0 0}
  {7 -3 8 8 32 16 0.95 0 0}
  {7 -4 8 8 32 16 0.95 0 0}
  {7 -5 8 8 32 16 0.95 0 0}
  {7 -6 8 8 32 16 0.95 0 0}
  {7 0 8 16 32 24 0.95 0 0}
  {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 24 0.95 0 0}
  {7 -3 8 16 32 24 0.95 0 0}
}
proc route_in_window {window movable rerouted violations refresh} {
  global window_passes
  set block [ord::get_db_block]
  lassign $window box pattern_x pattern_y
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridPatternX 0]
  set grid_y [$grid getGridPatternY 0]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  $block setDieArea [odb::new_Rect {*}$box]
  $grid resetGrid
  $grid addGridPatternX {*}$pattern_x
  $grid addGridPatternY {*}$pattern_y
  set failed [catch {
    set options {}
    if {$refresh} {
      pin_access
      set options -no_pin_access
    }
    detailed_route -output_drc $violations -save_guide_updates -verbose 1 -single_step_dr -drc_report_iter_step 1 \
      {*}$options
    set pass 0
    set history {}
    foreach arguments $window_passes {
      drt::step_dr {*}$arguments
      incr pass
      set markers [drt::detailed_route_num_drvs]
      set iteration_report $violations-[expr {$pass - 1}].rpt
      set fixable $markers
      set new $markers
      if {[file exists $iteration_report]} {
        set fixable [markers_on_nets $iteration_report $movable]
        set new [markers_on_nets $iteration_report $rerouted]
        file delete $iteration_report
      }
      puts "window pass $pass: $markers markers, $fixable on nets that may move, $new on nets routed again"
      lappend history $markers
      set stalled [expr {$pass > 2 && $markers >= [lindex $history end-1]}]
      if {$markers == 0 || ($pass > 1 && $fixable == 0) || ($stalled && $new == 0) ||
          ($pass > 3 && $markers >= [lindex $history end-2])} {
        break
      }
    }
    drt::step_end
  } message failure]
  $block setDieArea [odb::new_Rect {*}$die_box]
  $grid resetGrid
  $grid addGridPatternX {*}$grid_x
  $grid addGridPatternY {*}$grid_y
  release_guides
  foreach category [$block getMarkerCategories] {
    if {[string match "DRC - iter*" [$category getName]]} {
      odb::dbMarkerCategory_destroy $category
    }
  }
  if {$failed} {
    return -options $failure $message
  }
}

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked while the new ones are legalized, so that only their nets are routed again. A cell
# that only changed its threshold voltage keeps its footprint and pins, so it stays locked and out of the route
# window: on the third pass the setup repair's swaps spread the window over the whole die.
proc threshold_swap {old new} {
  set vt_suffix {_ASAP7_75t_(L|R|SL)$}
  return [expr {[regsub $vt_suffix $old ""] eq [regsub $vt_suffix $new ""]}]
}
proc place_changes {masters} {
  global stage
  set block [ord::get_db_block]
  set locked {}
  set changed {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name] ||
        ([dict get $masters $name] ne $master && ![threshold_swap [dict get $masters $name] $master])} {
      lappend changed $inst
      continue
    }
    if {[dict get $masters $name] ne $master} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "$stage: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [llength $locked] locked,\
    [llength $changed] changed, $swapped threshold swaps"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  return $changed
}

# As in the route stage, overflow is counted here rather than left to the router's own iterations, which ran for
# over twenty minutes on one thread after 704 hold buffers.
proc end_global_route {label} {
  global out stage
  set congestion $out/${label}_congestion.rpt
  file delete -force $congestion
  global_route -end_incremental -allow_congestion -congestion_iterations 20 -congestion_report_file $congestion
  set overflow 0
  if {[file exists $congestion]} {
    set handle [open $congestion]
    set overflow [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts "$stage: $overflow overflow markers after the incremental global route"
  return $overflow
}

# On a routed database the router can stop with DRT-1231 (a pin without an access point) on an instance that the
# repair did not touch. The wires on that instance are then destroyed (flow/route_retry.tcl), its nets routed again
# globally, and the detailed route started over, four times at most. The router keeps the die area of its first run in the
# session, so every later run first reads the design again with pin_access, after the window is set.
# Returns the markers on nets that were routed from scratch.
proc route_changes {label changed_insts fresh} {
  global out stage
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set violations $out/${label}_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    set route_log $out/${label}_route_$attempt.log
    set refresh [expr {!$fresh || $attempt > 1}]
    set nets [unrouted_nets]
    set window [route_window $nets $changed_insts]
    set window_area 0.0
    if {[llength $window] > 0} {
      lassign [lindex $window 0] x1 y1 x2 y2
      set window_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    }
    set core [$block getCoreArea]
    set in_window [expr {$window_area > 0 && $window_area <= 0.5 * [$core dx] * [$core dy]}]
    set rerouted [dict create]
    foreach net $nets {
      dict set rerouted [$net getName] 1
    }
    if {$in_window} {
      set movable [hold_guides [lindex $window 0] $nets]
      puts [format "$stage: %d nets routed in a window of %.1f x %.1f um at (%.1f %.1f), %d nets may move" \
        [llength $nets] [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [dict size $movable]]
      set command [list route_in_window $window $movable $rerouted $violations $refresh]
    } else {
      puts "$stage: [llength $nets] nets routed over the whole die"
      set options {}
      if {$refresh} {
        pin_access
        lappend options -no_pin_access
      }
      set command [list detailed_route -output_drc $violations -save_guide_updates -verbose 1 -droute_end_iter 12 \
        {*}$options]
    }
    if {![catch {tee -file $route_log $command} message]} {
      return [markers_on_nets $violations $rerouted]
    }
    if {$message ne "DRT-1231" || $attempt == 4} {
      error "$stage: detailed route stopped in attempt $attempt: $message"
    }
    global_route -start_incremental
    lappend changed_insts {*}[free_unreachable_pins $route_log $stage]
    global_route -end_incremental -allow_congestion
  }
}

proc count_markers {file} {
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# PLACEMENT AND ROUTE OF THE CHANGES
set changed_insts [place_changes $masters]
set changed [expr {$pads_removed + [llength $changed_insts]}]
if {$narrowed > 0} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $trunk_rule && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "$stage: [$net getName] to be routed again"
    }
  }
}
set overflow [end_global_route $stage]

# A session that changed no cell and no rule keeps the routes as they are.
set violations $out/${stage}_drc.rpt
set rerouted_markers 0
if {$changed == 0 && $narrowed == 0} {
  puts "$stage: nothing changed, detailed route skipped"
  close [open $violations w]
} else {
  set rerouted_markers [route_changes $stage $changed_insts 1]
}

# The markers that touch a net routed from scratch in this session are counted apart. A fresh read of a routed
# database shows markers that no change caused (205 metal-spacing markers on M1 to M3 over the finish database
# with nothing changed), and those left in a window lie between clock nets with a non-default rule and the rails
# at their pin vias. Outside a window such markers are not looked at.
set handle [open $out/${stage}_checks.rpt w]
puts $handle "renamed_nets    $renamed"
puts $handle "overflow        $overflow"
puts $handle "drc_markers     [count_markers $violations]"
puts $handle "drc_rerouted    $rerouted_markers"
close $handle

# The shift session hands its routed database and parasitics to the functional one.
if {$mode eq "shift"} {
  write_checkpoint $stage
  report_stage $stage
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$stage.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $out/$stage.spef
  }
  report_timing_summary $out/${stage}_timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_electrical.rpt
  exit
}

# FILL
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect

write_checkpoint final
write_def $out/final.def
write_verilog $out/final.v
report_stage final

# ROUTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/final.spef
}
report_timing_summary $out/final_timing.rpt
report_top_tree $out/final_tree.rpt
report_gate_enables $out/final_gate_enables.rpt
set paths $out/final_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes SS > $paths
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes FF >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt
