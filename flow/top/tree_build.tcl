# Procedures that build and balance the top's clock distribution: the tree stage and the shift-mode stage use
# them. Locations are in microns, latencies in ps.

proc find_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "expected one instance $pattern, found [llength $found]"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}
proc location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A point at a given length along the path that runs first in x, then in y
proc along_path {from to length} {
  lassign $from x0 y0
  lassign $to x1 y1
  set run [expr {abs($x1 - $x0)}]
  if {$length <= $run} {
    return [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $length}] $y0]
  }
  return [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * min($length - $run, abs($y1 - $y0))}]]
}

# Buffers in series in front of load pins, spread evenly from one point to the other, the last one at the
# loads. Returns the input pin of the first. insert_buffer appends the same number to the buffer's name and
# the net's, so the two stems differ: Verilog has one namespace for the nets and instances of a module.
proc insert_chain {loads count cell from to name} {
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  for {set stage $count} {$stage >= 1} {incr stage -1} {
    set point [along_path $from $to [expr {$length * $stage / double($count)}]]
    insert_buffer -buffer_cell $cell -load_pins $loads -location $point -buffer_name ${name}_$stage \
      -net_name ${name}_net_$stage
    set net [get_nets -of_objects [lindex $loads 0]]
    set loads [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]] \
      -filter "direction == input"]
  }
  return $loads
}

# Mean of the midpoint latencies (ps) of some pins at one corner
proc mean_latency {pins corner} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set sides [dict get [pin_arrivals $pin] $corner]
    set total [expr {$total + ([dict get $sides min] + [dict get $sides max]) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

# A unit's latency is read at SS, or as the mean over the corners that balance_corners names.
set ::balance_corners {SS}
proc unit_latency {unit} {
  lassign $unit name pins offset
  set total 0.0
  foreach corner $::balance_corners {
    set total [expr {$total + [mean_latency $pins $corner]}]
  }
  return [expr {$total / [llength $::balance_corners] + $offset}]
}

# PARASITICS
# The tree stage balances on global routes, because at the route stage the long clock nets along the spine
# were detoured round the gradient buses on M4 and M6 and came out up to 11 ps a net later than their
# placement estimate on M5. Between changes the routes are kept in incremental mode, so each update reroutes
# only the nets that changed. The shift-mode stage stays on the placement estimate.
set ::tree_parasitics placement
proc update_parasitics {} {
  if {$::tree_parasitics eq "global_routing"} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# Each unit is {name pins offset loads goal}: the mean latency of its pins plus the offset is brought up to
# the goal by lines of buffers in front of the loads. The buffers are SLVT like the trees, so that a unit
# balanced at SS stays balanced at FF. The first pass counts 20 ps a buffer, more than one adds at SS, so
# that no unit passes its goal. The later passes count what the first one measured, and the last rounds to
# the nearest buffer.
proc balance {units label} {
  set step 20.0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set added 0
    set moved 0.0
    set padded {}
    set latencies [lmap unit $units {unit_latency $unit}]
    foreach unit $units latency $latencies {
      lassign $unit name pins offset loads goal
      set count [expr {int(($goal - $latency) / $step + ($pass == 3 ? 0.5 : 0.0))}]
      if {$count < 1} {
        continue
      }
      set load [lindex $loads 0]
      set at [location [[[ord::get_db_block] findInst [file dirname $load]] findITerm [file tail $load]]]
      # A chain stacked at one point filled a gcell beside the spine's buses (E6 column 2: six buffers within
      # 1 um, one overflow at global route), so each chain runs 1.5 um a buffer towards the die's centre line.
      set centre_x [expr {[[[ord::get_db_block] getDieArea] xCenter] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      set run [expr {($centre_x > [lindex $at 0] ? 1.5 : -1.5) * $count}]
      set from [list [expr {[lindex $at 0] + $run}] [lindex $at 1]]
      insert_chain [lmap pin $loads {get_pins $pin}] $count BUFx4f_ASAP7_75t_SL $from $at \
        ${label}_${pass}_[regsub -all {\W} $name _]
      incr added $count
      lappend padded [list $unit $latency]
    }
    update_parasitics
    foreach entry $padded {
      lassign $entry unit latency
      set moved [expr {$moved + [unit_latency $unit] - $latency}]
    }
    if {$added > 0} {
      set step [expr {$moved / $added}]
    }
    puts [format "%s pass %d: %d buffers, %.1f ps each" $label $pass $added $step]
  }
}

# SHIFT MODE IN THE FLOW
# The shift constraints hold scan_en high. A clock gate whose SE is held high passes no rising edge in OpenSTA,
# so everything behind the regional gates, the slices' clk_dsp pins among them, would be left untimed. The
# sessions of shift mode therefore hold SE high at each scan flop's pin and leave the gates' SE free.
proc hold_scan_enable_at_flops {} {
  unset_case_analysis [get_ports scan_en]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend pins [get_pins [$inst getName]/SE]
    }
  }
  set_case_analysis 1 $pins
  puts "scan_en held high at [llength $pins] flops, free at the clock gates"
}

# The hold repair sets the slices' early derate on the instances, which overrides the constraints' derate on the
# views. Release 1.0 used 0.78 here, about 20 ps more of every path that a slice launches at FF, for the views'
# optimism that the constraints' slice_view_derates now cover.
proc hold_margin_at_slice_outputs {derate} {
  set slices [get_cells -quiet u_slice*]
  if {[llength $slices] != 8} {
    error "[llength $slices] slices found, not 8"
  }
  set_timing_derate -early -cell_delay $derate $slices
  puts "hold margin at slice outputs: early derate $derate on the slices"
}
