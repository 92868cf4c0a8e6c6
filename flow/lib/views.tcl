# ----------------------------------------------------------------------------
# views.tcl
# Abstract, netlist, constraints and timing models for integration
# ----------------------------------------------------------------------------

# One job a session, named by VIEWS_JOB: "abstract" writes the LEF and the
# netlist, a mode (func, shift) writes that mode's constraints, and a mode
# and corner (func_slow ... shift_fast) write the timing model of the pair.

source $::env(SCRIPTS_DIR)/util.tcl

# ============================================================================
# Settings
# ============================================================================

set design  $::env(DESIGN_NAME)
set routed  $::env(RESULTS_DIR)/6_final.odb
set corners {slow typ fast}
set modes   {func shift}
set jobs    [concat abstract $modes]
foreach mode $modes {
  foreach corner $corners {
    lappend jobs ${mode}_$corner
  }
}

if {![info exists ::env(VIEWS_JOB)] || $::env(VIEWS_JOB) ni $jobs} {
  error "views: VIEWS_JOB must be one of $jobs"
}
set job $::env(VIEWS_JOB)

if {![info exists ::env(VIEWS_DIR)] || $::env(VIEWS_DIR) eq ""} {
  error "views: VIEWS_DIR is not set"
}
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

if {![file exists $routed]} {
  error "views: missing $routed"
}

proc spef_view {corner} {
  return $::views_dir/${::design}_$corner.spef
}

proc sdc_view {mode} {
  return $::views_dir/${::design}_$mode.sdc
}

proc require {paths} {
  foreach path $paths {
    if {![file exists $path] || [file size $path] == 0} {
      error "views: $path is missing or empty"
    }
  }
}

proc written {paths} {
  require $paths
  foreach path $paths {
    puts [format "views: wrote %-70s %12d bytes" $path [file size $path]]
  }
}

# Parasitics must cover every routed net of the database; a SPEF from an
# older database leaves nets without them.
proc check_annotation {corner} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  puts $report
  if {![regexp {Found\s+(\d+)\s+unannotated drivers} $report -> unannotated]} {
    error "views: report_parasitic_annotation gave no count of unannotated drivers at $corner"
  }
  if {![regexp {Found\s+(\d+)\s+partially unannotated drivers} $report -> partial]} {
    error "views: report_parasitic_annotation gave no count of partial drivers at $corner"
  }
  puts "views: $corner parasitics leave $unannotated drivers unannotated and $partial in part"
  if {$partial > 0} {
    error "views: [spef_view $corner] misses part of $partial nets of the database"
  }
}

# ============================================================================
# Abstract and netlist
# ============================================================================

if {$job eq "abstract"} {
  log_cmd read_db $routed

  # Fill and decap cells have no signal pin and are left out. Antenna
  # diodes stay: they load their nets, the SPEF names them and the cell
  # Liberty holds them.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  puts "views: left out of the netlist: [lsort $physical]"

  log_cmd write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  log_cmd write_verilog -remove_cells $physical $views_dir/$design.v

  # Pin and macro list for the integration notes, from the database
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [expr {double([$block getDefUnits])}]
  set pins_file $views_dir/${design}_pins.txt
  set out [open $pins_file w]
  puts $out "# Pins and macros of $design, read from 6_final.odb by flow/lib/views.tcl (um)"
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    set edges {}
    set layers {}
    foreach box $boxes {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
    }
    set box [lindex $boxes 0]
    puts $out [format "pin   %-22s %-6s %-7s %-10s %-12s %4d %10.3f %10.3f %8.3f %8.3f" [$bterm getName] \
                 [$bterm getIoType] [$bterm getSigType] [join [lsort -unique $layers] ,] \
                 [join [lsort -unique $edges] ,] [llength $boxes] \
                 [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}] \
                 [expr {([$box xMax] - [$box xMin]) / $micron}] [expr {([$box yMax] - [$box yMin]) / $micron}]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    puts $out [format "macro %-30s %-32s %-3s %10.3f %10.3f %10.3f %10.3f" [$inst getName] [$master getName] \
                 [$inst getOrient] [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                 [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }
  puts $out [format "die   %10.3f %10.3f %10.3f %10.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
               [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
  close $out

  # Routed signal nets, which the SPEF must cover
  set nets_file $views_dir/routed_nets.txt
  set out [open $nets_file w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    puts $out [$net getName]
  }
  close $out

  written [list $views_dir/$design.lef $views_dir/$design.v $pins_file $nets_file]
  exit
}

# ============================================================================
# Constraints of a mode
# ============================================================================

# The port budgets count from the register nearest the mean clock arrival at
# every corner, as sign-off times them, so all three corners are loaded here.
# Only the constraints are written from this session.
if {$job in $modes} {
  require [lmap corner $corners {spef_view $corner}]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib_path $::env([string toupper $corner]_LIB_FILES) {
      log_cmd read_liberty -corner $corner $lib_path
    }
  }
  log_cmd read_db $routed
  foreach corner $corners {
    log_cmd read_spef -corner $corner [spef_view $corner]
  }

  set ::env(SIGNOFF_MODE) $job
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(DESIGN_SDC)
  set_propagated_clock [all_clocks]

  foreach clock {core_clk rx_clk} {
    foreach corner $corners {
      puts [format "views: %s mean %s arrival at %-4s %.3f ns" $job $clock $corner \
              [mean_clock_arrival $clock $corner]]
    }
  }
  report_worst_slack -max
  report_worst_slack -min

  log_cmd write_sdc -no_timestamp [sdc_view $job]
  written [list [sdc_view $job]]
  exit
}

# ============================================================================
# Timing model of a mode and corner
# ============================================================================

# One corner a session. With several corners loaded, the model of the fast
# corner takes the delays of the slow one.
lassign [split $job _] mode corner
require [list [spef_view $corner] [sdc_view $mode]]
if {![info exists ::env(VIEWS_TRANSITIONS)] || [llength $::env(VIEWS_TRANSITIONS)] < 2} {
  error "views: VIEWS_TRANSITIONS must hold the input transitions of the check tables"
}
foreach lib_path $::env([string toupper $corner]_LIB_FILES) {
  log_cmd read_liberty $lib_path
}
log_cmd read_db $routed
log_cmd read_spef [spef_view $corner]
check_annotation $corner

# write_timing_model keeps the port drivers of the SDC and adds their delay
# into every arc, where the top's own driver would count it again. OpenSTA
# has no command that removes a driving cell, so the SDC is read with
# set_driving_cell turned into a no-op. The drivers are kept for the check
# tables below.
set port_drivers {}
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  lappend ::port_drivers $args
  puts "views: port driver left out for [llength [lindex $args end]] ports"
}
log_cmd read_sdc [sdc_view $mode]
rename set_driving_cell ""
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# write_timing_model times the outputs with the SDC's load in place, and
# then takes only the block's own net load out of its delay tables, so the
# top would count the SDC's load twice. The model is made at no port load.
set_load 0 [all_outputs]

report_worst_slack -max
report_worst_slack -min

set lib_file $views_dir/${design}_${mode}_$corner.lib
log_cmd write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $lib_file
written [list $lib_file]

# ============================================================================
# Checks against the input transition
# ============================================================================

# The setup and hold values above are taken at an ideal edge on the port.
# The model is written again at each input transition of VIEWS_TRANSITIONS,
# and once with the SDC's own drivers on the data inputs, and
# scripts/views.py makes tables of the values from these models.
set data_inputs [all_inputs -no_clocks]
set stem        $views_dir/${design}_${mode}_$corner
set index       0
foreach transition $::env(VIEWS_TRANSITIONS) {
  set_input_transition $transition $data_inputs
  log_cmd write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design ${stem}_transition$index.lib
  written [list ${stem}_transition$index.lib]
  incr index
}

# set_input_transition puts an ideal ramp on the port, and at the loads of a
# long port net OpenSTA adds the wire's own slew to that ramp: core_rst_n's
# buffer sees 0.43 ns at slow behind a 0.32 ns ramp, and 0.35 ns behind the
# SDC's buf_4 giving the port the same 0.32 ns. The model is therefore also
# written with the SDC's drivers on the data inputs, which sets the level of
# each table.
set data_names [lmap port $data_inputs {get_full_name $port}]
foreach driver $port_drivers {
  set ports [lmap port [lindex $driver end] {
    if {[get_full_name $port] ni $data_names} continue
    set port
  }]
  if {$ports ne ""} {
    set_driving_cell {*}[lrange $driver 0 end-1] $ports
  }
}
log_cmd write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design ${stem}_driver.lib

# The top sees the port as the lumped load of the model's pin, so each
# port's transition and its driver's delay to the loads are taken with the
# lumped_cap delay calculator. write_timing_model sets the SDC's derates
# back after leaving them out.
foreach side {-early -late} {
  set_timing_derate $side 1.0
}
set_delay_calculator lumped_cap
report_worst_slack -max
report_worst_slack -min

# With a lumped load, every load of a net has the same arrival
set out [open ${stem}_driver.txt w]
foreach port $data_inputs {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set load [lindex [get_pins -of_objects [get_nets $name] -filter "direction == input"] 0]
  foreach edge {rise fall} {
    foreach side {max min} {
      set arrival [get_property $load arrival_${side}_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        puts $out [format "%-16s %-4s %-3s %9.5f %9.5f" $name $edge $side [get_property $port slew_${side}_$edge] \
                     [expr {$arrival - [get_property $pin arrival_${side}_$edge]}]]
      }
    }
  }
}
close $out
written [list ${stem}_driver.lib ${stem}_driver.txt]
