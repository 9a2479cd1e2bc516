source [file dirname [info script]]/../open.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_views SS
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# OUTLINE
# The side is 0.024 um above a multiple of the 0.048 um M4 and M5 pitch, so that a copy in R0 or in R180
# at an origin on the top's 0.048 um grid puts every pin on a top track.
set pitch 0.048
set side [expr {(round(($::env(SLICE_SIZE) - 0.024) / $pitch)) * $pitch + 0.024}]
set margin 1.08
initialize_floorplan -site $site \
  -die_area [list 0 0 $side $side] \
  -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
source $platform/openRoad/make_tracks.tcl

# PINS
suppress_message PPL 70
# Pin centres sit on M4 and M5 tracks (0.012 + 0.048k), two tracks apart where the edge has room.
proc track {position} {
  return [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
}

proc bus_bits {port width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$port\[$i\]"
  }
  return $names
}

proc place_row {names layer edge centre} {
  global side pitch margin
  set count [llength $names]
  set pin_step [expr {2 * $pitch}]
  if {$count * $pin_step > $side - 2 * $margin} {
    set pin_step $pitch
  }
  set start [track [expr {$centre - ($count - 1) * $pin_step / 2.0}]]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pin_step}]
    switch $edge {
      north { set location [list $along $side] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
      east  { set location [list $side $along] }
    }
    if {$layer eq "M5"} {
      set size {0.024 0.192}
    } else {
      set size {0.192 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return [expr {$start + ($count - 1) * $pin_step}]
}

proc port_width {port} {
  set width 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$port\\\[*" [$bterm getName]]} {
      incr width
    }
  }
  return $width
}

# South edge: the converter group, with its clock in the middle of the word
set adc [bus_bits adc_data [port_width adc_data]]
set half [expr {[llength $adc] / 2}]
place_row [concat [lrange $adc 0 [expr {$half - 1}]] clk_adc [lrange $adc $half end]] M5 south [expr {$side / 2.0}]

# North edge: gradient and tap bits by tap index, the narrow spine buses and clk_dsp in the middle
set taps [expr {[port_width tap_in] / 6}]
set west_taps {}
set east_taps {}
for {set i 0} {$i < $taps} {incr i} {
  set group {}
  for {set b 0} {$b < 7} {incr b} {
    lappend group "grad_out\[[expr {7 * $i + $b}]\]"
  }
  for {set b 0} {$b < 6} {incr b} {
    lappend group "tap_in\[[expr {6 * $i + $b}]\]"
  }
  if {$i < $taps / 2} {
    lappend west_taps {*}$group
  } else {
    lappend east_taps {*}$group
  }
}
set control [concat [bus_bits ref_in 8] ref_train [bus_bits xt_coef 12] [bus_bits dec_out 8] [bus_bits err_out 8] \
  eb_start eb_release [bus_bits eb_trim 2] eb_ready [bus_bits eb_depth 5] eb_error \
  rst_n clk_dsp scan_en [bus_bits scan_in 2] [bus_bits scan_out 2]]
place_row [concat $west_taps $control $east_taps] M5 north [expr {$side / 2.0}]

# West and east edges: neighbour samples, next to the north corner
set nbr_bits [port_width nbr_in]
set nbr_centre [expr {$side - $margin - 1.0 - ($nbr_bits - 1) * $pitch}]
place_row [lreverse [bus_bits nbr_in $nbr_bits]] M4 west $nbr_centre
place_row [lreverse [bus_bits nbr_out $nbr_bits]] M4 east $nbr_centre

# Every pin centre must lie on a track in this copy and in a copy turned by R180.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set off_track 0
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M5"} {
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set turned [expr {round($side * $dbu) - $along}]
      foreach position [list $along $turned] {
        if {($position - round(0.012 * $dbu)) % round($pitch * $dbu) != 0} {
          incr off_track
          puts "off track: [$bterm getName] on $layer at [expr {$position / double($dbu)}]"
        }
      }
    }
  }
}
if {$off_track > 0} {
  error "$off_track pin positions off track"
}

# TAPS
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform/openRoad/tapcell.tcl

# PORT BANDS
# Global placement keeps logic out of a band four rows deep behind each edge's pins, and the tree stage puts
# every port's buffer there. Without it, placement packs the rows under the north pins to about 90%. The
# blockages are soft, because a hard one takes the taps and row ends under it out of their rows.
set band [expr {round(4 * 0.270 * $dbu)}]
set reach [expr {round(1.0 * $dbu)}]
set core_box [[ord::get_db_block] getCoreArea]
set spans [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] in {clk_dsp clk_adc}} {
    continue
  }
  set box [$bterm getBBox]
  set side_dbu [expr {round($side * $dbu)}]
  if {[$box yMax] >= $side_dbu} {
    set edge north
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box yMin] <= 0} {
    set edge south
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box xMin] <= 0} {
    set edge west
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set edge east
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[dict exists $spans $edge]} {
    lassign [dict get $spans $edge] low high
    dict set spans $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
  } else {
    dict set spans $edge [list $along $along]
  }
}
dict for {edge span} $spans {
  lassign $span low high
  set low [expr {$low - $reach}]
  set high [expr {$high + $reach}]
  switch $edge {
    north { set box [list $low [expr {[$core_box yMax] - $band}] $high [$core_box yMax]] }
    south { set box [list $low [$core_box yMin] $high [expr {[$core_box yMin] + $band}]] }
    west  { set box [list [$core_box xMin] $low [expr {[$core_box xMin] + $band}] $high] }
    east  { set box [list [expr {[$core_box xMax] - $band}] $low [$core_box xMax] $high] }
  }
  [odb::dbBlockage_create [ord::get_db_block] {*}$box] setSoft
  puts "port band $edge: [join [lmap value $box {format %.3f [expr {$value / double($dbu)}]}] { }]"
}

write_checkpoint floorplan
report_stage floorplan
