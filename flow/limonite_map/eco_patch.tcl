# Limonite-MAP ECO patch file

# Write the design as DEF with every wire marked FIXED, so that the router keeps each wire as it is and
# routes only the nets that have none
proc write_fixed_def {patched fixed} {
  write_def $patched
  set input [open $patched]
  set output [open $fixed w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END NETS|END SPECIALNETS)\M} $line -> keyword]} {
      set section $keyword
    }
    if {$section eq "NETS"} {
      regsub {\+ ROUTED } $line {+ FIXED } line
    }
    puts $output $line
  }
  close $input
  close $output
}
