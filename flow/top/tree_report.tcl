# ROOTS
# Each group of sinks hangs from the nets of one root: a regional gate, the ungated root at the centre or
# the clk_fab mux. Once the tree stage has made the ungated group's feeds, some of which take their clock
# from the trunk, the feeds are its nets. Sinks under a synthesized clock gate keep their group with the
# suffix _gated.
proc clock_roots {} {
  set block [ord::get_db_block]
  set roots [dict create]
  set free_feeds {}
  set pair_feeds {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_clocks\.u_gate_(\w+)\.u_icg$} $name -> group]} {
      dict set roots $group [list [[$inst findITerm GCLK] getNet]]
    } elseif {[string match trunk_free* $name]} {
      set free_root [[$inst findITerm Y] getNet]
    } elseif {[regexp {^free_(flops_[0-9]+|gates)$} $name]} {
      lappend free_feeds [[$inst findITerm Y] getNet]
    } elseif {[regexp {^free_pairs_[0-9]+$} $name]} {
      lappend pair_feeds [[$inst findITerm Y] getNet]
    }
  }
  dict set roots free [expr {[llength $free_feeds] > 0 ? $free_feeds : [list $free_root]}]
  # The E6 pair registers hang from the ungated root through feeds of their own.
  if {[llength $pair_feeds] > 0} {
    dict set roots pairs $pair_feeds
  }
  set fab_mux [[lindex [[[$block findBTerm clk_fab] getNet] getITerms] 0] getInst]
  dict set roots fab [list [[$fab_mux findITerm Y] getNet]]
  return $roots
}

# The net below a chain of single buffers, where a group's tree starts
proc distribution_net {net} {
  while {1} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# Every sink pin below a net, as {iterm gated} pairs. Buffers, inverters and clock gates are passed through.
# Flops and macros are sinks, and the tree builder's dummy loads are not.
proc clock_sinks {net {gated 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend sinks {*}[clock_sinks $below $gated]
      }
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set below [[$inst findITerm GCLK] getNet]
      if {$below ne "NULL"} {
        lappend sinks {*}[clock_sinks $below 1]
      }
    } elseif {[regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock]} {
      lappend sinks [list $iterm $gated]
    }
  }
  return $sinks
}

# The clock pins of the clock gates below a net, through buffers
proc gates_below {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend gates {*}[gates_below $below]
      }
    } elseif {[string match ICG* $master]} {
      lappend gates $iterm
    }
  }
  return $gates
}

# Early and late arrival (ps) of a rising clock at a pin, per corner: {corner {min early max late}}.
proc pin_arrivals {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$edge ne "rise"} {
        continue
      }
      dict set found $corner $side [expr {$time * 1e12}]
    }
  }
  return $found
}

# The slice's own tree from its clock pin to its flops at one corner, as {earliest latest} in ps, read from
# the view that the top is timed with.
proc slice_tree_range {corner} {
  set suffix [string tolower $corner]
  set views [glob -nocomplain $::env(SLICE_VIEWS)/srx_slice_$suffix.lib $::env(SLICE_VIEWS)/srx_slice_$corner.lib]
  set handle [open [lindex $views 0]]
  set text [read $handle]
  close $handle
  regexp {pin\("clk_dsp"\)(.*?)\n    \}} $text -> body
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $body -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $body -> late
  return [list $early $late]
}

# TREE REPORT
# One line per group and corner with the late arrival at its sinks, as the own clock checks count latency.
# A slice's flops are its clock pin plus the earliest and latest path of its own tree from its view, which
# overstates their spread by the early derate of the earliest one. Then the insertion and skew of every
# clk_dsp flop of both levels, and the regional gates' outputs.
proc report_top_tree {file} {
  sta::worst_slack_cmd max
  set handle [open $file w]
  set by_group [dict create]
  dict for {group nets} [clock_roots] {
    foreach sink [concat {*}[lmap net $nets {clock_sinks $net}]] {
      lassign $sink iterm gated
      set label $group
      if {$gated} {
        append label _gated
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        append label "/[[$iterm getMTerm] getName]"
      }
      dict lappend by_group $label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }

  puts $handle [format "%-16s %-3s %6s %9s %9s %9s %8s" group cor sinks min_ps mean_ps max_ps spread]
  set dsp_low [dict create]
  set dsp_high [dict create]
  foreach label [lsort [dict keys $by_group]] {
    set times [dict create]
    foreach pin [dict get $by_group $label] {
      dict for {corner sides} [pin_arrivals $pin] {
        set time [dict get $sides max]
        if {[string match slice*/clk_dsp $label]} {
          lassign [slice_tree_range $corner] early late
          set time [list [expr {$time + $early}] [expr {$time + $late}]]
        }
        dict lappend times $corner {*}$time
      }
    }
    foreach corner [lsort [dict keys $times]] {
      set values [dict get $times $corner]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set count [llength [dict get $by_group $label]]
      puts $handle [format "%-16s %-3s %6d %9.1f %9.1f %9.1f %8.1f" $label $corner $count $low $mean $high [expr {$high - $low}]]
      if {![string match fab* $label] && (![string match */* $label] || [string match slice*/clk_dsp $label])} {
        dict set dsp_low $corner [expr {[dict exists $dsp_low $corner] ? min([dict get $dsp_low $corner], $low) : $low}]
        dict set dsp_high $corner [expr {[dict exists $dsp_high $corner] ? max([dict get $dsp_high $corner], $high) : $high}]
      }
    }
  }
  foreach corner [lsort [dict keys $dsp_low]] {
    set low [dict get $dsp_low $corner]
    set high [dict get $dsp_high $corner]
    puts $handle [format "clk_dsp both levels %-3s insertion %6.1f to %6.1f  skew %6.1f  (limits 595, 100)" \
      $corner $low $high [expr {$high - $low}]]
  }

  # Regional gates, late arrival at the output as the gate targets count it
  puts $handle ""
  puts $handle [format "%-28s %-3s %9s %9s" gate cor late_ps early_ps]
  set late [dict create]
  foreach gate [lsort [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]] {
    if {![string match u_clocks.u_gate_*.u_icg $gate]} {
      continue
    }
    dict for {corner sides} [pin_arrivals $gate/GCLK] {
      puts $handle [format "%-28s %-3s %9.1f %9.1f" $gate $corner [dict get $sides max] [dict get $sides min]]
      dict lappend late $corner [dict get $sides max]
    }
  }
  dict for {corner values} $late {
    set high [tcl::mathfunc::max {*}$values]
    set low [tcl::mathfunc::min {*}$values]
    puts $handle [format "gates %-3s latest %6.1f (limit 260)  spread %5.1f (limit 25)" $corner $high [expr {$high - $low}]]
  }
  close $handle
  puts [read [set handle [open $file]]][close $handle]
}

# CLOCK GATE ENABLES
# Worst setup and hold slack (ps) at the enable of every clock gate, the regional gates first, at each corner
proc report_gate_enables {file} {
  set handle [open $file w]
  puts $handle [format "%-32s %-3s %10s %10s" gate cor setup_ps hold_ps]
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
  }
  set regional [lsort [lsearch -all -inline -glob $gates u_clocks.*]]
  set worst [dict create]
  foreach gate [concat $regional [lsort [lsearch -all -inline -not -glob $gates u_clocks.*]]] {
    foreach corner {SS FF} {
      set slacks {}
      foreach side {max min} {
        set ends [find_timing_paths -to [get_pins $gate/ENA] -path_delay $side -scenes $corner]
        set slack [expr {[llength $ends] > 0 ? [[lindex $ends 0] slack] * 1e12 : "none"}]
        lappend slacks $slack
        if {$slack ne "none"} {
          set key [list [expr {[string match u_clocks.* $gate] ? "regional" : "synthesized"}] $corner $side]
          dict set worst $key [expr {[dict exists $worst $key] ? min([dict get $worst $key], $slack) : $slack}]
        }
      }
      puts $handle [format "%-32s %-3s %10s %10s" $gate $corner {*}[lmap slack $slacks {
        expr {$slack eq "none" ? "none" : [format %.1f $slack]}}]]
    }
  }
  dict for {key slack} $worst {
    puts $handle [format "worst %-11s %-3s %-5s %8.1f" {*}$key $slack]
  }
  close $handle
}

# E6 PAIR CLOCK
# Each column's mean latency at FF against the goal that the tree stage set from the slices' launch, and the
# worst hold slack into its D pins with the hold repair's derate on the slices. A column fails when it lies
# outside its band: later than the goal by more than late_ps leaves slice-to-E6 paths to hold buffers, and
# earlier by more than early_ps adds skew against the slices' flops. Returns the number of failing columns.
proc report_pair_clock {file early_ps late_ps} {
  set block [ord::get_db_block]
  set feeds [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^free_pairs_[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}}]]
  if {[llength $feeds] == 0} {
    error "no E6 pair feeds (free_pairs_<column>) in the database"
  }
  hold_margin_at_slice_outputs $::env(SLICE_HOLD_DERATE)
  set handle [open $file w]
  puts $handle [format "%-14s %5s %10s %8s %10s %12s  %s" feed sinks latency_ff goal_ff difference hold_slack_ff band]
  set outside {}
  foreach name $feeds {
    set property [odb::dbDoubleProperty_find $block ${name}_goal_ff]
    if {$property eq "NULL"} {
      close $handle
      error "$name has no goal in the database"
    }
    set goal [$property getValue]
    set pins [lmap sink [clock_sinks [[[$block findInst $name] findITerm Y] getNet]] {pin_name [lindex $sink 0]}]
    set latency [mean_latency $pins FF]
    set d_pins [lmap pin $pins {sta::find_pin [file dirname $pin]/D}]
    set slack [expr {[[lindex [find_timing_paths -path_delay min -to $d_pins -scenes FF] 0] slack] * 1e12}]
    set difference [expr {$latency - $goal}]
    set inside [expr {$difference >= -$early_ps && $difference <= $late_ps}]
    if {!$inside} {
      lappend outside $name
    }
    puts $handle [format "%-14s %5d %10.1f %8.1f %10.1f %12.1f  %s" $name [llength $pins] $latency $goal $difference \
      $slack [expr {$inside ? "inside" : "OUTSIDE"}]]
  }
  puts $handle [format "band: %.1f ps early to %.1f ps late of the goal; %d of %d columns outside" $early_ps $late_ps \
    [llength $outside] [llength $feeds]]

  # How early the columns may be clocked is bounded by the slices' outputs into E6 at SS, and how late by the
  # E6 to E7 cycle at SS.
  set pairs [get_cells u_gradient_reduce.e6_pair*]
  set d_pins [get_pins -of_objects $pairs -filter "direction == input && name == D"]
  set halves [get_pins -of_objects [get_cells e7_step*] -filter "direction == input && name == D"]
  foreach {label side corner from to} [list "slice outputs to E6 setup" max SS {} $d_pins \
    "E6 to E7 setup" max SS $pairs $halves "E6 to E7 hold" min FF $pairs $halves] {
    set arguments [list -path_delay $side -scenes $corner]
    if {$from ne ""} {
      lappend arguments -from $from
    }
    set paths [find_timing_paths {*}$arguments -to $to]
    if {[llength $paths] == 0} {
      puts $handle [format "%-26s %s  no path" $label $corner]
    } else {
      puts $handle [format "%-26s %s %8.1f ps at %s" $label $corner [expr {[[lindex $paths 0] slack] * 1e12}] \
        [get_full_name [[lindex $paths 0] pin]]]
    }
  }
  puts $handle [expr {[llength $outside] > 0 ? "FAIL outside the band: [join $outside {, }]" : "PASS"}]
  close $handle
  set_timing_derate -early -cell_delay 0.95 [get_cells u_slice*]
  puts [read [set handle [open $file]]][close $handle]
  return [llength $outside]
}
