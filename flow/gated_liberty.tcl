# Copies of the kit's Liberty for timing with the clock gates held open by their test enable, read by the flat and
# hand-off sessions and by the top's shift-mode sessions.
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, because the condition on its
# falling arc disables the default arc. In shift mode that would leave every gated flop unclocked, so the
# condition is dropped in a copy of each library that holds the gates. The copies are written with the prefix
# given, next to the session, and the kit's other files are listed as they are.
proc edited_liberty_files {corner prefix} {
  set files {}
  foreach lib [liberty_files $corner] {
    if {[file extension $lib] eq ".lib"} {
      set handle [open $lib]
      set text [read $handle]
      close $handle
      set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
      if {[regsub -all $pattern $text {\1} text] > 0} {
        set lib ${prefix}_[file tail $lib]
        set handle [open $lib w]
        puts -nonewline $handle $text
        close $handle
      }
    }
    lappend files $lib
  }
  return $files
}

