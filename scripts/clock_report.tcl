# ----------------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay and skew at one corner
# ----------------------------------------------------------------------------

foreach name {CLOCK_LIBERTY CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC CLOCK_DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
}

foreach path $::env(CLOCK_LIBERTY) {
  read_liberty $path
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_DESIGN)
read_spef $::env(CLOCK_SPEF)

# Insertion delay counts from the clock pin, which the chip's tree drives, so
# the SDC's port driver is left off the clock ports
set clock_ports {core_clk rx_clk}
rename set_driving_cell report_set_driving_cell
proc set_driving_cell {args} {
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $::clock_ports} {
      return
    }
  }
  report_set_driving_cell {*}$args
}
read_sdc $::env(CLOCK_SDC)
rename set_driving_cell ""
rename report_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The insertion delay is the extracted one, without the SDC's derate
foreach side {-early -late} {
  set_timing_derate $side 1.0
}

# ============================================================================
# Sinks
# ============================================================================

# Clock gates are tree cells, and all_registers leaves them out. It counts
# the SRAM clock pins as registers, which are listed apart here.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  lappend sinks [list [expr {[string match RM_IHPSG13_* $cell] ? "srams" : "registers"}] $pin]
}

# ============================================================================
# Arrival at each sink
# ============================================================================

set stats [dict create]
foreach sink $sinks {
  lassign $sink group pin
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "clock report: [get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  set key [list $clock $group]
  if {![dict exists $stats $key]} {
    dict set stats $key [list 0 0.0 1e9 "" -1e9 ""]
  }
  lassign [dict get $stats $key] count sum least least_pin most most_pin
  incr count
  set sum [expr {$sum + $arrival}]
  if {$arrival < $least} {
    set least $arrival
    set least_pin [get_full_name $pin]
  }
  if {$arrival > $most} {
    set most $arrival
    set most_pin [get_full_name $pin]
  }
  dict set stats $key [list $count $sum $least $least_pin $most $most_pin]
}

dict for {key values} $stats {
  lassign $key clock group
  lassign $values count sum least least_pin most most_pin
  puts [format "CLOCK %s %s %d %.4f %.4f %.4f %s %s" $clock $group $count $least $most \
          [expr {$sum / $count}] $least_pin $most_pin]
}
puts "CLOCK REPORT DONE"
