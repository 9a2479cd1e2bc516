source [file dirname [info script]]/corners.tcl
open_corners $::env(IN)

# PORT BUFFERS
# Every port but the clocks meets exactly one buffer at its pin, so that a view's output arc ends at a driver next to
# its pin and the top sees one known load on every input. A buffer that already serves its port alone is moved to
# the pin; any other port gets a new one.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc place_at_pin {inst bterm} {
  global core
  set master [$inst getMaster]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setPlacementStatus PLACED
}

proc lone_buffer {iterms} {
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

set moved 0
set added 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $port in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port $port has no net"
  }
  set iterms [$net getITerms]
  set inst [lone_buffer $iterms]
  if {$inst ne ""} {
    place_at_pin $inst $bterm
    $net setDoNotTouch 1
    incr moved
    continue
  }
  set name [regsub -all {[][]} $port _]
  set inst [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set inner [odb::dbNet_create $block ${name}_core]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  place_at_pin $inst $bterm
  # Repair must not put cells between a port and its buffer.
  $net setDoNotTouch 1
  incr added
}
puts "port buffers: $added added, $moved moved to their pins"
global_connect

# CLOCK TREE
# SLVT buffers keep the slice's own insertion well inside its share of the top's cap, and the tree adds too few
# cells to move the SLVT share.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# CLOCK ROOTS AT THE PINS
# The tree's root buffer is moved to its clock pin, or a new one placed there where the tree has two roots, so
# that the top drives one known load on each clock pin, as on every other input.
set root_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
  } else {
    set inst [odb::dbInst_create $block $root_buffer clock_root_$port]
    set inner [odb::dbNet_create $block ${port}_root]
    $inner setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  }
  place_at_pin $inst $bterm
  puts "clock root of $port: [$inst getName] at its pin"
}
estimate_parasitics -placement
set_placement_padding -global -left 0 -right 0
detailed_placement

# The port budgets count from the built tree, so the constraints are read again now that it exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_tree $out/cts_tree.rpt
report_timing_summary $out/cts_before_repair.rpt

# REPAIR
# scan_en is left free here, so that the shift paths from QN to SI get hold repair and the enable its buffers.
# Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 15
detailed_placement
estimate_parasitics -placement
check_placement -verbose

report_clock_tree $out/cts_tree_after_repair.rpt
report_timing_summary $out/cts.rpt
set paths $out/cts_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes SS > $paths
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 -scenes FF >> $paths

write_checkpoint cts
report_stage cts
