# ----------------------------------------------------------------------------
# corner_spef.tcl
# Parasitics of each timing corner from one nominal extraction
# ----------------------------------------------------------------------------

# Capacitance scale of each corner: sign-off's max RC at slow and min RC at
# fast are 1.12 and 0.88 times the nominal capacitance, with the nominal
# resistance at all three.
set corner_cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# The corner's copy beside the nominal file: NAME.spef gives NAME_CORNER.spef
proc corner_spef_name {nominal corner} {
  return "[file rootname $nominal]_$corner.spef"
}

# Copies the nominal SPEF with its capacitance unit scaled. The header must
# give the unit as 1 PF, or the copy is refused.
proc write_corner_spef {nominal target scale} {
  set in [open $nominal r]
  set out [open $target w]
  set found 0
  for {set line_number 0} {$line_number < 100 && [gets $in line] >= 0} {incr line_number} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      if {$value != 1 || $unit ne "PF"} {
        close $in
        close $out
        error "corner SPEF: $nominal gives the capacitance unit as '$value $unit', not '1 PF'"
      }
      puts $out "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $out $line
  }
  if {!$found} {
    close $in
    close $out
    file delete $target
    error "corner SPEF: no *C_UNIT line in the header of $nominal"
  }
  fcopy $in $out
  close $in
  close $out
  puts "corner SPEF: wrote $target with *C_UNIT $scale PF"
}
