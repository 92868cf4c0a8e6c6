# ----------------------------------------------------------------------------
# eco_edit_repair.tcl
# Repair of a functional ECO with its extracted wires
# ----------------------------------------------------------------------------

# The edit's own repair times the nets that it changes at their
# half-perimeter, and the timer keeps that set_load in place of their
# extracted wires. In r16 its result missed setup by 0.619 ns at func slow:
# the edit had hung new loads on buf_1 branches of the base's trees, which
# the half-perimeter did not show. This session loads the edit's result with
# the extraction of its wires alone, repairs load and slew, then setup by
# sizing and by buffering, then hold, and routes the cells that it changed.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/corner_spef.tcl
source flow/lib/eco_reroute.tcl

set eco_name  $::env(ECO_NAME)
set eco_title "ECO [string map {_ { }} $eco_name]"

set spef $::env(RESULTS_DIR)/5_5_edit.spef
foreach path [list $::env(RESULTS_DIR)/5_5_edit.odb $spef] {
  if {![file exists $path]} {
    error "$::eco_title repair: missing $path"
  }
}

set ::env(CORNERS) {slow typ fast}
load_design 5_5_edit.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [corner_spef_name $spef $corner]
}
# As in eco.tcl: scan_en changes only in shift, whose period sign-off times
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]

proc report_corners {title} {
  foreach corner $::env(CORNERS) {
    puts [format "$::eco_title repair %-6s %-5s setup WNS %8.4f ns  hold WNS %8.4f ns" $title $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
report_corners before

remove_fillers
global_route -start_incremental
set state [eco_inst_state $block]
set before [llength [$block getInsts]]
set net_state [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_state [$net getName] [llength [$net getITerms]]
  }
}

# Nets that this session makes or changes are timed at their half-perimeter
# wire load, since the timer keeps no estimate beside the extraction
set wire_cap_per_um [expr {1.73072e-4 * 1.12}]
proc load_new_nets {block net_state} {
  set loaded 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $net_state $name] && [dict get $net_state $name] == [llength [$net getITerms]]} {
      # A data net of a drawn sink changed its wire all the same
      # (the leaf's own net keeps its extraction, the longer wire)
      set drawn 0
      foreach iterm [$net getITerms] {
        if {[dict exists $::moved_cells [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
          set drawn 1
        }
      }
      if {!$drawn} {
        continue
      }
    }
    set box [$net getTermBBox]
    set_load [expr {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] * $::wire_cap_per_um}] [get_nets $name]
    incr loaded
  }
  puts "$::eco_title repair: $loaded new or changed nets carry their half-perimeter wire load"
}

# Clock leaves with a slow edge
# The edit hangs each new flop on the named leaf nearest its logic. In r16 to
# r21 one such leaf was a sink buffer of the base's ECO (a buf_4 that the
# base placed for the one register beside it), and six new flops up to
# 300 um from it gave its net 138 fF and 155 ps at typical, over sign-off's
# 150 ps; its edge read 255 ps at slow, where the slowest of the tree's
# buf_16 leaves read 119 ps. A leaf whose extracted edge is slower than
# 0.2 ns at any corner, the base ECO's bound for a clock sink, draws its
# sinks that lie farther than 100 um toward it, to that distance. Their
# data wires get their half-perimeter load below.
set leaf_slew_limit 0.2
set leaf_reach [ord::microns_to_dbu 100]
set moved_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match clk_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max])}]
    }
  }
  if {$worst <= $leaf_slew_limit} {
    continue
  }
  lassign [$inst getLocation] leaf_x leaf_y
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || [$sink getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$sink getLocation] x y
    set gap [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$gap <= $leaf_reach} {
      continue
    }
    set scale [expr {double($leaf_reach) / $gap}]
    $sink setLocation [expr {round($leaf_x + ($x - $leaf_x) * $scale)}] [expr {round($leaf_y + ($y - $leaf_y) * $scale)}]
    dict set moved_cells [$sink getName] 1
    puts [format "$::eco_title repair leaf: %s (%.3f ns) draws %s from %.0f to 100 um" [$inst getName] $worst \
            [$sink getName] [ord::dbu_to_microns $gap]]
  }
}
puts "$::eco_title repair: [dict size $moved_cells] sinks drawn toward slow leaves"
load_new_nets $block $net_state

# Load first: the edit's diodes count as capacitance, and sign-off of r16's
# revision found four pins over their 300 fF limit. No buf_1, whose net is
# timed without wire until routed: in r20 a fanout buffer of this step was a
# buf_1, drove 153 fF once routed and cost 0.375 ns.
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Drivers near their load limit
# repair_design here builds its buffer trees with no wire (EST-0027), and in
# r18 to r21 it left three base nets that the edit had lengthened or loaded
# (_167907_/Y, an inv_1 at 314 fF against its 300 fF, with place26695 and
# place29824, two buf_1). The extracted load stands in this session, so each
# driver whose load is above 95% of its Liberty limit takes the next drive
# of its function, whose limit is twice as high. No cell is added. r22 sized
# only the drivers over their limit, and _168058_/Y, at the limit here,
# came to 301.4 fF once its neighbours were routed again.
set load_limit_share 0.95
proc liberty_load_limits {paths} {
  set limits [dict create]
  foreach path $paths {
    set file [open $path]
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set limits $cell/$pin $value
      }
    }
    close $file
  }
  return $limits
}
proc size_up_loaded {block share} {
  set limits [liberty_load_limits $::env(LIB_FILES)]
  if {[dict size $limits] == 0} {
    error "$::eco_title repair: no max_capacitance in $::env(LIB_FILES)"
  }
  set sized 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set key $master/[[$driver getMTerm] getName]
    if {![dict exists $limits $key] || [string match clk* [$inst getName]]} {
      continue
    }
    set load 0.0
    foreach scene [sta::scenes] {
      set load [expr {max($load, [[get_nets [$net getName]] capacitance $scene max])}]
    }
    if {$load <= $share * [dict get $limits $key] * 1e-12} {
      continue
    }
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
      error "$::eco_title repair: no stronger drive of $master for [$inst getName]"
    }
    set stronger ""
    foreach next {2 4 8 16} {
      if {$next > $drive && [llength [get_lib_cells -quiet */${family}_$next]] > 0} {
        set stronger ${family}_$next
        break
      }
    }
    if {$stronger eq ""} {
      error "$::eco_title repair: no stronger drive of $master for [$inst getName]"
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$stronger] 0]
    incr sized
    puts [format "$::eco_title repair load: %s (%s, %.1f fF of %.0f) becomes %s" [$driver getName /] $master \
            [expr {$load * 1e15}] [expr {[dict get $limits $key] * 1e3}] $stronger]
  }
  return $sized
}
puts "$::eco_title repair: [size_up_loaded $block $load_limit_share] drivers near their load limit sized up"
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
report_corners sized

# Sizing alone left g_table[1]'s A_MEN 0.036 ns short in r17, behind a new
# nor2 of the split gate's cone that drives seven loads where the base's
# drove two; buffering alone did not help (r18), so gates may be cloned too.
# Pins are never swapped, since a later repair then stops on RSZ-0074 at a
# net with no global route. Buffering and cloning make
# new nets, which get the capacitance of their half-perimeter as in eco.tcl;
# these are local splits of a driver's loads, not detours round a row. The
# nets that the load repair made get it too.
load_new_nets $block $net_state
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
load_new_nets $block $net_state
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
report_corners buffered

# Cloning by hand
# In these incremental sessions every buffering and cloning move of
# repair_timing fails (RSZ-0075, r19), so a driver of five or more loads on a
# path still below the margin gets a copy beside it, which takes every load
# but the path's own. The copy reads the same inputs.
proc clone_heavy_drivers {block margin min_fanout} {
  set cloned 0
  set done [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                  -sort_by_slack -slack_max $margin] {
    set points [get_property $path points]
    for {set index 0} {$index + 1 < [llength $points]} {incr index} {
      set pin [get_property [lindex $points $index] pin]
      if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [dict exists $done [$inst getName]]
          || [llength [$master getMTerms]] > 8} {
        continue
      }
      set output [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
      set net [$output getNet]
      set next_pin [get_property [lindex $points [expr {$index + 1}]] pin]
      if {[$next_pin instance] eq "NULL"} {
        continue
      }
      set next_inst [sta::sta_to_db_inst [$next_pin instance]]
      set next_mterm [lindex [split [get_full_name $next_pin] /] end]
      set moved {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]
            && !([$iterm getInst] eq $next_inst && [[$iterm getMTerm] getName] eq $next_mterm)} {
          lappend moved $iterm
        }
      }
      if {[llength $moved] + 1 < $min_fanout || [llength [$net getBTerms]] > 0} {
        continue
      }
      dict set done [$inst getName] 1
      incr cloned
      set name "eco_${::eco_name}_clone_$cloned"
      set copy [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block "${name}_net"]
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation {*}[$inst getLocation]
      $copy setPlacementStatus PLACED
      puts [format "$::eco_title repair clone: %s (%s) gives %d of %d loads to %s" [$inst getName] \
              [$master getName] [llength $moved] [expr {[llength $moved] + 1}] $name]
    }
  }
  global_connect
  return $cloned
}
puts "$::eco_title repair: [clone_heavy_drivers $block 0.05 5] drivers cloned"
load_new_nets $block $net_state
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
report_corners cloned
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_corners repaired
puts "$::eco_title repair: [expr {[llength [$block getInsts]] - $before}] cells added"

eco_legalize $block $state
lassign [eco_release_wires $block $state] changed dirty
puts "$::eco_title repair: $changed cells added, resized or moved, $dirty nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco_name}_repair.rpt
eco_route 5_6_${eco_name}_repair

# Antenna misses that the rounds left
# In r22 the rounds of eco_route put a diode on net26156 each time and left
# the edit's or2 eco_min_length_188058/B on a Metal2 run of 240.9 times its
# gate area (at most 200): the router joined the diodes to other branches of
# the net. In r23 the net's whole wire was routed again with the diodes of
# its global route (repair_antennas found no miss there), and the router
# drew the same run. Each gate pin still in miss now gets a buf_4 beside it,
# which drives that pin alone: the run then ends on the buffer's input,
# whose gate of 0.3146 um2 against the or2's 0.1807 takes the ratio to
# about 138.
proc antenna_miss_pins {report} {
  set file [open $report]
  set pin ""
  set pins [dict create]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        error "$::eco_title repair: $report has a miss before any pin"
      }
      dict set pins $pin 1
    }
  }
  close $file
  return [dict keys $pins]
}
if {[check_antennas]} {
  set report $::env(REPORTS_DIR)/5_6_${eco_name}_repair_antenna_pins.log
  check_antennas -report_file $report
  set pins [antenna_miss_pins $report]
  if {[llength $pins] == 0} {
    error "$::eco_title repair: check_antennas found misses, but $report names no pin in miss"
  }
  remove_fillers
  global_route -start_incremental
  set antenna_state [eco_inst_state $block]
  set antenna_buffers 0
  foreach name $pins {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "$::eco_title repair: no location for $name"
    }
    incr antenna_buffers
    set buffer "eco_${eco_name}_antenna_$antenna_buffers"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -buffer_name $buffer -net_name ${buffer}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "$::eco_title repair antenna: $name gets $buffer"
  }
  load_new_nets $block $net_state
  report_corners antenna
  eco_legalize $block $antenna_state
  lassign [eco_release_wires $block $antenna_state] changed dirty
  puts "$::eco_title repair antenna: $changed cells added or moved, $dirty nets to route again"
  global_route -end_incremental
  eco_route 5_6_${eco_name}_repair_antenna
}

write_db $::env(RESULTS_DIR)/5_route.odb

# Extraction of the result, under the stem that the revision's timing and
# views read
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_5_${eco_name}.spef
foreach corner $::env(CORNERS) {
  write_corner_spef $::env(RESULTS_DIR)/5_5_${eco_name}.spef \
    [corner_spef_name $::env(RESULTS_DIR)/5_5_${eco_name}.spef $corner] [dict get $corner_cap_scale $corner]
}
