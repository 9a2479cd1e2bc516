source [file dirname [info script]]/../open.tcl

# The Liberty views are written flat by flow/top/flat_liberty.tcl.
read_db $::env(IN)
write_abstract_lef -bloat_occupied_layers $out/srx_top.lef
