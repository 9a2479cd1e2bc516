source [file dirname [info script]]/open.tcl
read_db $::env(IN)

# The supply straps hide the cells, so they are dropped from this session's copy before the picture.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
# AREA (x1 y1 x2 y2 in um), if set, draws that part of the layout alone, PIXELS high.
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  lassign $::env(AREA) x1 y1 x2 y2
  save_image -area [list $x1 $y1 $x2 $y2] -resolution [expr {($y2 - $y1) / double($::env(PIXELS))}] $::env(PICTURE)
} else {
  set height [expr {[[[ord::get_db_block] getBBox] getDY] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  save_image -resolution [expr {$height / $::env(PIXELS)}] $::env(PICTURE)
}
