# ----------------------------------------------------------------------------
# ir_difference.tcl
# Static IR drop of one supply under chosen conditions
# ----------------------------------------------------------------------------

# Runs under openroad -exit on a finished database (IR_ODB) for one supply
# (IR_NET). Its current is either the timer's own power with its default
# activity at IR_CORNER, from IR_SDC and IR_SPEF, as in the flow's final
# report, or a table of instance powers in W (IR_POWER, columns instance and
# total_w). IR_RESISTANCE is flow for the layer resistance that setRC.tcl
# left in the database, or kit for the kit's tech LEF values. Results go to
# IR_OUT.

foreach name {IR_ODB IR_SDC IR_SPEF IR_NET IR_CORNER IR_RESISTANCE IR_OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ir: $name is not set"
  }
}
set net_name   $::env(IR_NET)
set corner     $::env(IR_CORNER)
set resistance $::env(IR_RESISTANCE)
if {$net_name ni {VDD VSS} || $corner ni {slow typ} || $resistance ni {flow kit}} {
  error "ir: IR_NET, IR_CORNER or IR_RESISTANCE out of range"
}
set power_file [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : ""}]
file mkdir $::env(IR_OUT)
set stem [expr {$power_file eq "" ? "$::env(IR_OUT)/${net_name}_${resistance}_default_$corner" : "$::env(IR_OUT)/${net_name}_${resistance}_workload"}]

# ============================================================================
# Design and power
# ============================================================================

# With a power table the timer is not loaded at all. Once the timer has
# libraries, analyze_power_grid draws each instance's current from the
# timer's own power and ignores psm::set_inst_power (seen in r11: the
# workload's 97.7 mW gave the same 250 mV as the default 1.10 W).
if {$power_file eq ""} {
  # The flow's corners, or those given. The timer's default activity, and so
  # the flow's power figure, depends on the set of corners defined.
  set corners [expr {[info exists ::env(IR_CORNERS)] ? $::env(IR_CORNERS) : {slow fast}}]
  if {$corner ni $corners} {
    error "ir: corner $corner is not among $corners"
  }
  define_corners {*}$corners
  foreach name $corners {
    # The platform's cell libraries, which the flow reads, differ from the kit's
    set cell_corner  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $name]
    set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $name]
    read_liberty -corner $name $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_corner}.lib
    foreach macro {512x32 512x64 256x32} {
      read_liberty -corner $name \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_${macro_corner}.lib
    }
  }
  read_db $::env(IR_ODB)
  read_sdc $::env(IR_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(IR_SPEF)
  set scene_args [list -corner $corner]
} else {
  read_db $::env(IR_ODB)
  set scene_args {}
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

if {$power_file ne ""} {
  set table [open $power_file]
  set header [split [gets $table] "\t"]
  set name_column  [lsearch -exact $header instance]
  set power_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $power_column < 0} {
    error "ir: $power_file has no instance and total_w columns"
  }
  set powers [dict create]
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set powers [lindex $fields $name_column] [lindex $fields $power_column]
  }
  close $table
  set matched 0
  set total 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name]} {
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
      set total [expr {$total + [dict get $powers $name]}]
      incr matched
    }
  }
  if {$matched < [dict size $powers] * 0.99} {
    error "ir: only $matched of [dict size $powers] instance powers match the database"
  }
  puts [format "ir: %d instance powers, %.4f W" $matched $total]
} else {
  report_power -corner $corner

  # The timer's power of every instance, to find where the current is drawn
  set table [open $stem.power.tsv w]
  puts $table "instance\tcell\tx\ty\ttotal_w"
  set scene [sta::find_scene $corner]
  set dbu [$block getDbUnitsPerMicron]
  foreach sta_inst [get_cells *] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set box [$inst getBBox]
    puts $table [format "%s\t%s\t%.2f\t%.2f\t%.6g" [$inst getName] [[$inst getMaster] getName] \
                   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                   [lindex [sta::instance_power $sta_inst $scene] 3]]
  }
  close $table
}

# ============================================================================
# Layer resistance
# ============================================================================

# The kit's sheet and cut resistances, from its tech LEF, in place of the
# values that setRC.tcl stored in the database
if {$resistance eq "kit"} {
  set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  set stream [open $lef]
  set layer ""
  set done [dict create]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      continue
    }
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $layer} {
      set layer ""
      continue
    }
    if {$layer ne "" && ![dict exists $done $layer]
        && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.]+)\s*;} $line -> ohms]} {
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer ne "NULL"} {
        puts [format "ir: %-10s %8.4f ohm (database %8.4f)" $layer $ohms [$tech_layer getResistance]]
        $tech_layer setResistance $ohms
        dict set done $layer 1
      }
    }
  }
  close $stream
  foreach layer {Metal1 Via1 Metal5 TopVia1 TopMetal1} {
    if {![dict exists $done $layer]} {
      error "ir: no resistance for $layer in $lef"
    }
  }
} else {
  foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
    puts [format "ir: %-10s %8.4f ohm (database)" $layer [[$tech findLayer $layer] getResistance]]
  }
}

# ============================================================================
# Analysis
# ============================================================================

# Sources are the block's own supply pins, its TopMetal1 straps
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 1.2
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0.0
  }
}
analyze_power_grid -net $net_name {*}$scene_args -voltage_file $stem.voltage.csv -error_file $stem.error.rpt
puts "ir: wrote $stem.voltage.csv"

# ============================================================================
# Rail ends
# ============================================================================

# A Metal1 rail reaches the straps only through its Metal1 to TopMetal1 via
# stacks. The length of rail beyond its last stack at each end, and the
# widest span between two stacks, show rails that are fed from one side.
set net [$block findNet $net_name]
set dbu [$block getDbUnitsPerMicron]
set rails {}
set stacks [dict create]
foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "Metal1"} {
        dict lappend stacks [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      }
    } elseif {[$sbox getWireShapeType] eq "FOLLOWPIN"} {
      lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
set ends {}
foreach rail $rails {
  lassign $rail x1 y1 x2 y2
  set xs {}
  dict for {y row} $stacks {
    if {$y >= $y1 && $y <= $y2} {
      foreach x $row {
        if {$x >= $x1 && $x <= $x2} {
          lappend xs $x
        }
      }
    }
  }
  set xs [lsort -integer $xs]
  if {[llength $xs] == 0} {
    lappend ends [list [expr {double($x2 - $x1) / $dbu}] $x1 $y1 $x2 unfed]
    continue
  }
  set gap 0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set gap [expr {max($gap, $right - $left)}]
  }
  lappend ends [list [expr {double([lindex $xs 0] - $x1) / $dbu}] $x1 $y1 $x2 west]
  lappend ends [list [expr {double($x2 - [lindex $xs end]) / $dbu}] $x1 $y1 $x2 east]
  lappend ends [list [expr {double($gap) / $dbu / 2}] $x1 $y1 $x2 "half span"]
}
set table [open $stem.rails.tsv w]
puts $table "length_um\tend\tx1\tx2\ty"
foreach entry [lsort -real -decreasing -index 0 $ends] {
  lassign $entry length x1 y1 x2 end
  puts $table [format "%.2f\t%s\t%.2f\t%.2f\t%.2f" $length $end [expr {double($x1) / $dbu}] \
                 [expr {double($x2) / $dbu}] [expr {double($y1) / $dbu}]]
}
close $table
puts "ir: [llength $rails] rails, [llength [concat {*}[dict values $stacks]]] stacks, ends in $stem.rails.tsv"
