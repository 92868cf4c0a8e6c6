# ----------------------------------------------------------------------------
# long_nets.tcl
# Buffers for routed nets whose extracted slew or load breaks a limit
# ----------------------------------------------------------------------------

# repair_design judges a net by a Steiner estimate of its wire, which on some
# routed nets is a quarter of the extracted load. In r11 one net read 0.75 ns
# of slew by that estimate and 2.98 ns extracted, so repair_design found the
# miss and left it. These procedures take the misses from the timer while it
# holds the extracted parasitics, and buffer each net by its geometry: a
# strong buffer beside the driver, and where loads lie far from it, a buffer
# beside them with repeaters in between.

# Loads within this distance of the driver stay on the driver's buffer, and
# repeaters stand at most this far apart (Manhattan, um). At the 0.42 to
# 0.77 fF/um that r11's worst nets were extracted at, a step stays under
# 230 fF, within the 300 fF limit.
set long_net_reach_um 300.0
set long_net_buffer  sg13g2_buf_8

# Names of the driver pins of the nets with a slew or load miss at any corner
proc long_net_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      # A port or an unmatched name: counted, never buffered here
      puts "long nets: no single pin for '$name', left to repair_design"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "long nets: net [get_full_name $net] has no single driver pin, left to repair_design"
      continue
    }
    dict set drivers [get_full_name $driver] 1
  }
  return [dict keys $drivers]
}

# Location of a pin in um
proc long_net_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "long nets: no location for [get_full_name $pin]"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Input pin of the buffer that now drives a load. insert_buffer may number
# the name it is given, so the buffer is found from the load.
proc long_net_buffer_input {load} {
  set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "long nets: no single driver of [get_full_name $load] after buffering"
  }
  set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  if {[llength $input] != 1} {
    error "long nets: the buffer before [get_full_name $load] has [llength $input] inputs"
  }
  return $input
}

# Buffers one net. Nets of the tree's cells, nets into a clock pin and tie
# nets are left alone: the clock and tie steps of the ECO own them.
proc buffer_long_net {driver_name index} {
  global long_net_reach_um long_net_buffer
  set driver [get_pins $driver_name]
  set master [[[sta::sta_to_db_pin $driver] getInst] getMaster]
  if {[string match clk* [get_full_name [get_cells -of_objects $driver]]]
      || [string match sg13g2_tie* [$master getName]]} {
    return 0
  }
  set net [get_nets -of_objects $driver]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  foreach load $loads {
    if {[lsearch -exact {CLK A_CLK GATE} [get_property $load lib_pin_name]] >= 0} {
      return 0
    }
  }
  lassign [long_net_xy $driver] dx dy
  set near {}
  set far {}
  set far_x 0.0
  set far_y 0.0
  foreach load $loads {
    lassign [long_net_xy $load] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) <= $long_net_reach_um} {
      lappend near $load
    } else {
      lappend far $load
      set far_x [expr {$far_x + $lx}]
      set far_y [expr {$far_y + $ly}]
    }
  }
  set added 0
  set head_loads $near
  if {[llength $far] > 0} {
    set fx [expr {$far_x / [llength $far]}]
    set fy [expr {$far_y / [llength $far]}]
    set steps [expr {max(1, int(ceil((abs($fx - $dx) + abs($fy - $dy)) / $long_net_reach_um)))}]
    # From the far end back toward the driver
    set next $far
    for {set step $steps} {$step >= 1} {incr step -1} {
      set name "eco_long_${index}_$step"
      set x [expr {$dx + ($fx - $dx) * $step / double($steps)}]
      set y [expr {$dy + ($fy - $dy) * $step / double($steps)}]
      insert_buffer -buffer_cell $long_net_buffer -load_pins $next -buffer_name $name \
        -net_name ${name}_net -location [list $x $y]
      set next [long_net_buffer_input [lindex $next 0]]
      incr added
    }
    lappend head_loads $next
  }
  set name "eco_long_${index}_0"
  insert_buffer -buffer_cell $long_net_buffer -load_pins $head_loads -buffer_name $name \
    -net_name ${name}_net -location [list $dx $dy]
  incr added
  puts [format "long nets: %s (%s), %d loads near, %d far, %d buffers" $driver_name \
          [$master getName] [llength $near] [llength $far] $added]
  return $added
}
