# The detailed router can stop with DRT-1231 (a pin without an access point) on a cell that no change touched.
# The wires of every cell that its log names are destroyed, so that a new route reaches those pins again. Called
# between global_route -start_incremental and -end_incremental; returns the cells.
proc free_unreachable_pins {route_log stage} {
  set block [ord::get_db_block]
  set handle [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {[llength $pins] == 0} {
    error "$stage: DRT-1231 without a named pin in $route_log"
  }
  set insts {}
  foreach {match pin} $pins {
    set name [file dirname $pin]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "$stage: no instance $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lappend insts $inst
    puts "$stage: wires of [$inst getName] destroyed"
  }
  return $insts
}
