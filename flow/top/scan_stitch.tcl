source [file dirname [info script]]/../open.tcl
open_checkpoint $::env(IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# CLOCK GATE TEST ENABLES
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_net [[$inst findITerm SE] getNet]
    if {$test_net eq "NULL" || [$test_net getName] ne [$scan_enable getName]} {
      error "clock gate [$inst getName] has its SE pin off scan_en"
    }
    incr gates
  }
}

# CLOCK DOMAIN OF EACH SCAN FLOP
# The test muxes are mapped to plain gates, so every input of a logic cell on a clock path is followed, and
# a clock gate only through its CLK pin. The ports reached are kept for each net.
set sources [dict create]
proc clock_sources {net} {
  global sources
  if {$net eq "NULL"} {
    return {<open>}
  }
  set name [$net getName]
  if {[dict exists $sources $name]} {
    return [dict get $sources $name]
  }
  dict set sources $name {}
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      lappend found "<[$driver getName]>"
    } elseif {[string match ICG* [$master getName]]} {
      lappend found {*}[clock_sources [[$driver findITerm CLK] getNet]]
    } else {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[clock_sources [$input getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set sources $name $found
  return $found
}

# In shift mode every flop must see scan_clk, and in func mode exactly one clock that has a chain.
set domains {clk_dsp 16 clk_fab 17}
set members [dict create 16 {} 17 {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set test_net [[$inst findITerm SE] getNet]
  if {$test_net eq "NULL" || [$test_net getName] ne [$scan_enable getName]} {
    error "scan flop [$inst getName] has its SE pin off scan_en"
  }
  set reached [clock_sources [[$inst findITerm CLK] getNet]]
  if {"scan_clk" ni $reached} {
    error "scan flop [$inst getName] is not reached by scan_clk (clock from '$reached')"
  }
  set functional [lsearch -all -inline -not -regexp $reached {^(scan_clk|test_mode)$}]
  if {[llength $functional] != 1 || ![dict exists $domains [lindex $functional 0]]} {
    error "scan flop [$inst getName] is clocked from '$functional', which has no chain"
  }
  dict lappend members [dict get $domains $functional] $inst
}

# CHAIN ORDER
# A hop between two clock trees meets the skew between them and needs hold buffers, so the flops of each
# clock net (the trunk, a regional gate or a synthesized gate) form one run of the chain. Each chain is cut
# at the median height of its own flops. The runs whose flops lie mostly on the port's side of the cut
# leave scan_in in order of distance from the port, the others come back to scan_out, and each run is
# walked in serpentine columns.
set band [expr {round(2.16 * $dbu)}]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts port_x outbound} {
  global band cut
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend keyed [list [expr {abs($x - $port_x) / $band}] [expr {abs($y - $cut)}] $inst]
  }
  set columns [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {!$outbound} {
    set columns [lreverse $columns]
  }
  set inward [expr {$outbound ? 1 : [llength $columns] % 2 == 0}]
  set ordered {}
  foreach column $columns {
    set in_column [lsearch -all -inline -index 0 -integer $keyed $column]
    set in_column [lsort -integer -index 1 [expr {$inward ? "-increasing" : "-decreasing"}] $in_column]
    foreach entry $in_column {
      lappend ordered [lindex $entry 2]
    }
    set inward [expr {!$inward}]
  }
  return $ordered
}

# The tree stage gives the E6 pair registers of each column a tree of their own, so each column is a run.
# Column c stands between slices c and 7-c, and a register takes the column of the nearest south slice in x.
proc pair_column {x} {
  set block [ord::get_db_block]
  set best 0
  set best_distance ""
  for {set index 0} {$index < 4} {incr index} {
    set box [[$block findInst u_slice$index] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# A synchronizer's first stage may be metastable, so it never drives a scan output.
proc first_stage {inst} {
  return [regexp {sync\.stage\\?\[0\\?\]} [$inst getName]]
}

set report [open $out/scan_chains_top.rpt w]
set order_file [open $out/scan_chains_top.txt w]
foreach chain {16 17} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[llength [dict get $members $chain]] == 0} {
    error "chain $chain has no scan flops"
  }
  set heights [lsort -integer [lmap inst [dict get $members $chain] {lindex [centre $inst] 1}]]
  set cut [lindex $heights [expr {[llength $heights] / 2}]]
  set in_box [$scan_in getBBox]
  set out_box [$scan_out getBBox]
  set in_north [expr {[$in_box yMin] + [$in_box yMax] >= 2 * $cut}]
  set runs [dict create]
  foreach inst [dict get $members $chain] {
    set run [[[$inst findITerm CLK] getNet] getName]
    if {[string match u_gradient_reduce.e6_pair* [$inst getName]]} {
      append run /pairs_[pair_column [lindex [centre $inst] 0]]
    }
    dict lappend runs $run $inst
  }
  set leaving {}
  set returning {}
  dict for {clock_net insts} $runs {
    set sum_x 0
    set on_port_side 0
    foreach inst $insts {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      incr on_port_side [expr {($y >= $cut) == $in_north}]
    }
    set mean_x [expr {$sum_x / [llength $insts]}]
    if {2 * $on_port_side >= [llength $insts]} {
      lappend leaving [list [expr {abs($mean_x - [$in_box xMin])}] $insts]
    } else {
      lappend returning [list [expr {abs($mean_x - [$out_box xMin])}] $insts]
    }
  }
  set order {}
  foreach run [lsort -integer -index 0 $leaving] {
    lappend order {*}[serpentine [lindex $run 1] [$in_box xMin] 1]
  }
  foreach run [lsort -integer -decreasing -index 0 $returning] {
    lappend order {*}[serpentine [lindex $run 1] [$out_box xMin] 0]
  }
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [first_stage [lindex $order $last]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
  }

  # STITCHING
  set previous [$scan_in getNet]
  set wire 0
  set previous_centre ""
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $previous
    }
    set here [centre $inst]
    if {$previous_centre ne ""} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous_centre 0]) + abs([lindex $here 1] - [lindex $previous_centre 1])}]
    }
    set previous_centre $here
    puts $order_file "$chain [$inst getName]"
  }

  # OUTPUT POLARITY
  # Every SDFHx1 stage inverts (QN only), so a chain of odd length ends on an inverter in place of the port
  # buffer. scan_out then shows scan_in exactly as many scan_clk edges later as the chain has flops.
  set port_driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer, so the database may be stitched already"
  }
  set port_input [$port_driver findITerm A]
  set tie_net [$port_input getNet]
  $port_input disconnect
  $port_input connect $previous
  set length [llength $order]
  if {$length % 2} {
    set inverter [regsub {^BUF} [[$port_driver getMaster] getName] INV]
    $port_driver swapMaster [[ord::get_db] findMaster $inverter]
  }

  # The tie cell that held both ports low goes once neither buffer uses it.
  if {$tie_net ne "NULL"} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set domain [lindex $domains [expr {[lsearch -exact $domains $chain] - 1}]]
  puts $report [format "chain %d  %-8s  flops %5d  clock_nets %3d  port_cell %-22s  first %s  last %s  wire_um %.0f" \
    $chain $domain $length [dict size $runs] [[$port_driver getMaster] getName] [[lindex $order 0] getName] \
    [[lindex $order end] getName] [expr {double($wire) / $dbu}]]
}
puts $report "clock gates on scan_en: $gates"
close $order_file
close $report
puts [read [set handle [open $out/scan_chains_top.rpt]]][close $handle]

# The port driver is now a cell of another kind where a chain inverts, so placement is legalized again.
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
write_checkpoint scan_stitch
report_stage scan_stitch
