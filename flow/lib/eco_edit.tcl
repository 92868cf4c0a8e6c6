# ----------------------------------------------------------------------------
# eco_edit.tcl
# Functional ECO on a routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/leaf_groups.tcl
source flow/lib/corner_spef.tcl
source flow/lib/eco_reroute.tcl

# The change's name, the synthesized netlist of the start's RTL and the
# extraction of the start's final database
set eco_name   $::env(ECO_NAME)
set eco_title  "ECO [string map {_ { }} $eco_name]"
set base_synth $::env(ECO_BASE_SYNTH)
set base_spef  $::env(ECO_BASE_SPEF)
set clock_plan $::env(ECO_CLOCK_LEAVES)
if {$clock_plan ni {named copies}} {
  error "$eco_title: ECO_CLOCK_LEAVES is named or copies, not '$clock_plan'"
}
foreach path [list $base_synth $::env(RESULTS_DIR)/1_2_yosys.v $::env(RESULTS_DIR)/5_3_base.odb] {
  if {![file exists $path]} {
    error "$eco_title: missing $path"
  }
}

# The base's final database, copied here by make, timed at every corner that
# sign-off times
set ::env(CORNERS) {slow typ fast}
load_design 5_3_base.odb 5_route.sdc
set_propagated_clock [all_clocks]
set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Logic difference
# ============================================================================

set layout_netlist $::env(RESULTS_DIR)/5_5_${eco_name}_base.v
set edit           $::env(RESULTS_DIR)/5_5_${eco_name}_edit.tcl
write_verilog -remove_cells [find_physical_only_masters] $layout_netlist
exec python3 scripts/eco_difference.py --base $base_synth \
  --revision $::env(RESULTS_DIR)/1_2_yosys.v --layout $layout_netlist \
  --liberty {*}$::env(LIB_FILES) --prefix eco_${eco_name}_ --out $edit >@ stdout 2>@ stderr
source $edit

# ============================================================================
# Netlist edit
# ============================================================================

remove_fillers
global_route -start_incremental

# State before the edit, to find the cells that legalization moves
set inst_state [eco_inst_state $block]
set net_state  [eco_net_state $block]

proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc net_named {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc leaf_group {name} {
  dict for {group patterns} $::leaf_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

set new_insts {}
set clock_sources [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name clock pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "$::eco_title: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "$::eco_title: cannot create $name"
  }
  foreach pin $pins {
    lassign $pin pin_name net_name
    [$inst findITerm $pin_name] connect [net_named $block $net_name]
  }
  if {$clock ne ""} {
    dict set clock_sources $name $clock
  }
  lappend new_insts $inst
}
foreach move $eco_moves {
  lassign $move inst_name pin_name old_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {[[$iterm getNet] getName] ne $old_name} {
    error "$::eco_title: $inst_name/$pin_name is on [[$iterm getNet] getName], not $old_name"
  }
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}
global_connect
puts "$::eco_title: [llength $new_insts] cells added, [llength $eco_moves] pins moved"

# ============================================================================
# First places
# ============================================================================

# Each new cell starts at the mean of the cells it connects to, the new ones
# included, so that chains of new registers spread between their ends
proc spread {insts places pinned} {
  for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $insts {
      if {[dict exists $pinned [$inst getName]]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 20} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $places [$other_inst getName]]} {
            lassign [dict get $places [$other_inst getName]] x y
          } else {
            lassign [$other_inst getLocation] x y
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} {
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      if {$count > 0} {
        dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  return $places
}

set places [dict create]
set box [$block getCoreArea]
foreach inst $new_insts {
  dict set places [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set places [spread $new_insts $places {}]

# A segment flop sits in the loop, so it starts among the existing cells
# that its output reaches, through new cells if need be
foreach inst $new_insts {
  if {[leaf_group [$inst getName]] ne "segment"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  set pending [list [[$inst findITerm Q] getNet]]
  for {set hop 0} {$hop < 3 && $count == 0} {incr hop} {
    set following {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || $load eq $inst} {
          continue
        }
        if {[dict exists $places [$load getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        } else {
          lassign [$load getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    set pending $following
  }
  if {$count > 0} {
    dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

proc distance {place inst} {
  lassign $place x y
  lassign [$inst getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}


# ============================================================================
# Clock leaves
# ============================================================================

# The tree's source of a clock net: a clock gate, or the clock port
proc clock_root {net} {
  for {set step 0} {$step < 100} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return [plain [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Named leaves and gate leaves with their output nets and the roots they
# hang on. A gate that also drives tree buffers is no leaf.
set leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_leaf_* $name]} {
    lappend leaves [list $inst [[$inst findITerm X] getNet] [clock_root [[$inst findITerm A] getNet]]]
  } elseif {[plain $name] in $gate_leaves} {
    set net [[$inst findITerm GCLK] getNet]
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        incr branches
      }
    }
    if {$branches == 0} {
      lappend leaves [list $inst $net [plain $name]]
    }
  }
}

# Each flop takes the named leaf nearest to the place its logic gives it,
# under the clock source that synthesis gave it, with a free slot below the
# kit's fanout limit of 8. The base holds the named leaves to six sinks so
# that the change can fill them to that limit (datasheet, section 7.3); the
# stage fills them to seven, so that an antenna diode on a leaf net keeps it
# within the limit (r15's clock leaf check failed on such a diode). A
# leaf of the flop's own group is preferred over one 100 um nearer of
# another group. Every flop stays at its logic's place, so that its data
# wires are short; its clock wire runs from the leaf. r15 held the leaves
# to six sinks, found 5 free slots for 25 flops, and placed settings flops
# beside leaves up to 1,017 um from their logic.
set kit_fanout 8
set leaf_fill [expr {$kit_fanout - 1}]
set group_penalty [ord::microns_to_dbu 100]
set clock_order {}
foreach inst $new_insts {
  if {[dict exists $clock_sources [$inst getName]]} {
    lappend clock_order [list [expr {[leaf_group [$inst getName]] eq "segment" ? 0 : 1}] $inst]
  }
}
set pinned [dict create]

# With leaf copies, the flops of each clock source take copies of the tree's
# plain leaf buffer nearest to them, beside it on the same input net, six
# sinks a copy. The base's leaves keep their sinks and the new sinks sit as
# deep in the tree as their neighbours.
proc by_place {places first second} {
  lassign [dict get $places [$first getName]] first_x first_y
  lassign [dict get $places [$second getName]] second_x second_y
  if {$first_x != $second_x} {
    return [expr {$first_x < $second_x ? -1 : 1}]
  }
  return [expr {$first_y < $second_y ? -1 : ($first_y > $second_y ? 1 : 0)}]
}

if {$clock_plan eq "copies"} {
  set plain_leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend plain_leaves [list $inst [clock_root [[$inst findITerm A] getNet]]]
    }
  }
  set by_source [dict create]
  foreach entry $clock_order {
    set inst [lindex $entry 1]
    dict lappend by_source [dict get $clock_sources [$inst getName]] $inst
  }
  set copies 0
  dict for {source flops} $by_source {
    set flops [lsort -command [list by_place $places] $flops]
    for {set first 0} {$first < [llength $flops]} {incr first $leaf_limit} {
      set chunk [lrange $flops $first [expr {$first + $leaf_limit - 1}]]
      set sum_x 0
      set sum_y 0
      foreach inst $chunk {
        lassign [dict get $places [$inst getName]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre [list [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]]
      set best ""
      foreach leaf $plain_leaves {
        lassign $leaf leaf_inst root
        set input [[$leaf_inst findITerm A] getNet]
        if {$root ne $source || [input_count $input] >= $kit_fanout} {
          continue
        }
        set gap [distance $centre $leaf_inst]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $leaf_inst $input]
        }
      }
      if {$best eq ""} {
        error "$::eco_title: no plain leaf under $source has room on its input net"
      }
      lassign $best gap leaf_inst input
      set copy [odb::dbInst_create $block [$leaf_inst getMaster] "eco_${eco_name}_clock_leaf_$copies"]
      set net [odb::dbNet_create $block "eco_${eco_name}_clock_$copies"]
      $net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $net
      foreach inst $chunk {
        [$inst findITerm CLK] connect $net
        dict set pinned [$inst getName] 1
      }
      dict set places [$copy getName] [$leaf_inst getLocation]
      dict set pinned [$copy getName] 1
      lappend new_insts $copy
      puts [format "$::eco_title clock: %d flops on %s, a copy of %s on %s, %4.0f um from their centre" \
              [llength $chunk] [$copy getName] [$leaf_inst getName] [$input getName] [ord::dbu_to_microns $gap]]
      incr copies
    }
  }
  set clock_order {}
}

foreach entry [lsort -integer -index 0 $clock_order] {
  set inst  [lindex $entry 1]
  set name  [$inst getName]
  set group [leaf_group $name]
  set source [dict get $clock_sources $name]
  set place  [dict get $places $name]
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_inst net root
    if {$root ne $source || [input_count $net] >= $leaf_fill} {
      continue
    }
    set leaf_name [$leaf_inst getName]
    set gap [distance $place $leaf_inst]
    if {$group ne "" && ![string match clk_leaf_${group}_* $leaf_name] && [plain $leaf_name] ni $gate_leaves} {
      incr gap $group_penalty
    }
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $leaf_inst $net]
    }
  }
  if {$best eq ""} {
    error "$::eco_title: no leaf under $source has a free slot for $name"
  }
  lassign $best gap leaf_inst net
  [$inst findITerm CLK] connect $net
  dict set pinned $name 1
  puts [format "$::eco_title clock: %-52s %-8s %-26s %4.0f um from its first place" [plain $name] $group \
          [$leaf_inst getName] [ord::dbu_to_microns [distance $place $leaf_inst]]]
}
set places [spread $new_insts $places $pinned]

# A function that exists on several nets, a buffer tree's branches, is taken
# from the branch whose driver is nearest and has room under the kit's fanout
# limit of 8
set retaken 0
foreach inst $new_insts {
  set place [dict get $places [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $eco_equal_nets [$net getName]]} {
      continue
    }
    set best ""
    foreach name [dict get $eco_equal_nets [$net getName]] {
      set other [$block findNet $name]
      set driver [net_driver $other]
      if {$driver eq "NULL" || [input_count $other] >= $kit_fanout} {
        continue
      }
      set gap [distance $place $driver]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $other]
      }
    }
    if {$best ne "" && [lindex $best 1] ne $net} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
      incr retaken
    }
  }
}
puts "$::eco_title: $retaken inputs taken from a nearer branch of the same function"

# ============================================================================
# Scan
# ============================================================================

# The new flops join core_clk chains, each module's flops in one run.
set scan_flops {}
foreach inst $new_insts {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}

# Scan enable from the nearest scan flop's branch with room
foreach inst $scan_flops {
  set place [dict get $places [$inst getName]]
  set best ""
  foreach other [$block getInsts] {
    set other_sce [$other findITerm SCE]
    if {$other eq $inst || $other_sce eq "NULL" || [$other_sce getNet] eq "NULL"
        || [string match sg13g2_slgcp* [[$other getMaster] getName]]} {
      continue
    }
    set net [$other_sce getNet]
    if {[input_count $net] >= $kit_fanout} {
      continue
    }
    set gap [distance $place $other]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq ""} {
    error "$::eco_title: no scan enable branch with room for [$inst getName]"
  }
  [$inst findITerm SCE] connect [lindex $best 1]
}

# Each module's new flops enter a core_clk chain between two neighbouring
# flops of it: after the base scan flop nearest to the group's centre whose
# output feeds the scan input of exactly one other flop, in nearest
# neighbour order from there, and back to that flop's old successor. r15
# joined them at the chain ends, so that the scan wires ran from each chain's
# last flop across the die to its scan_out buffer. Synchronizers, reset
# flops and the chain banks' read registers, which start the segment loop,
# take no new scan load.
set core_flops [dict create]
foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
  dict set core_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    }
  }
  return $found
}

set groups [dict create]
foreach inst $scan_flops {
  dict lappend groups [lindex [split [plain [$inst getName]] .] 0] $inst
}
set used_links [dict create]
dict for {module flops} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [dict get $places [$inst getName]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  set best ""
  foreach other [$block getInsts] {
    set name [$other getName]
    if {[dict exists $new_names $name] || ![dict exists $core_flops $name] || [dict exists $used_links $name]
        || [string match u_cdc.* $name] || [string match *_reset.* $name] || [string match g_bank* $name]
        || [$other findITerm SCD] eq "NULL" || [$other findITerm Q] eq "NULL"} {
      continue
    }
    set q_net [[$other findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      continue
    }
    set next [scan_successors $q_net]
    if {[llength $next] != 1 || ![dict exists $core_flops [[[lindex $next 0] getInst] getName]]} {
      continue
    }
    set gap [distance $centre $other]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $other [lindex $next 0]]
    }
  }
  if {$best eq ""} {
    error "$::eco_title: no core_clk chain link for the $module flops"
  }
  lassign $best gap previous successor
  dict set used_links [$previous getName] 1

  # Nearest neighbour order from the flop before them
  set order {}
  set here [$previous getLocation]
  set left $flops
  while {[llength $left] > 0} {
    set best_flop ""
    foreach inst $left {
      lassign [dict get $places [$inst getName]] x y
      set gap [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best_flop eq "" || $gap < [lindex $best_flop 0]} {
        set best_flop [list $gap $inst]
      }
    }
    set inst [lindex $best_flop 1]
    lappend order $inst
    set here [dict get $places [$inst getName]]
    set left [lsearch -all -inline -not -exact $left $inst]
  }

  # previous -> new flops -> successor
  set previous_net [[$previous findITerm Q] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous_net
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block "[plain [$inst getName]]_scan"]
      [$inst findITerm Q] connect $q_net
    }
    set previous_net $q_net
  }
  $successor disconnect
  $successor connect $previous_net
  puts [format "$::eco_title scan: %d %s flops join a chain between %s and %s, %.0f um from their centre" \
          [llength $order] $module [plain [$previous getName]] [plain [[$successor getInst] getName]] \
          [ord::dbu_to_microns [distance $centre $previous]]]
}

# The database's chain records are left as they are. A record appended here
# has no scan clock or access pins, which the Tcl interface cannot set
# (setScanClock takes a string_view), and write_def then stops on it.

# ============================================================================
# Placement
# ============================================================================

foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Timing repair
# ============================================================================

# The base's nets keep their extracted wires at each corner. A net whose pins
# the edit or the repair changed gets the capacitance of its half-perimeter
# at the layer RC's signal wire, scaled for max RC, which takes precedence
# over its stale extracted wires in the timer. r15 repaired nothing and read
# -4.069 ns into stack_full_or_short.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [corner_spef_name $base_spef $corner]
}
set_false_path -setup -from [get_ports scan_en]
set wire_cap_per_um [expr {1.73072e-4 * 1.12}]
proc load_changed_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::net_state $name] && [dict get $::net_state $name] eq [eco_net_pins $net]} {
      continue
    }
    set box [$net getTermBBox]
    set length [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    set_load [expr {$length * $::wire_cap_per_um}] [get_nets $name]
    incr count
  }
  return $count
}
puts "$::eco_title: [load_changed_nets] changed nets carry their half-perimeter wire load"
foreach corner $::env(CORNERS) {
  puts [format "$::eco_title before repair %-5s setup WNS %8.3f ns  hold WNS %8.3f ns" $corner \
          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# The repair places no buf_1, whose nets are timed without wire until routed
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
puts "$::eco_title: [load_changed_nets] changed nets carry their half-perimeter wire load after the first repair"
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach corner $::env(CORNERS) {
  puts [format "$::eco_title after repair  %-5s setup WNS %8.3f ns  hold WNS %8.3f ns (estimate)" $corner \
          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ============================================================================
# Legalization
# ============================================================================

eco_legalize $block $inst_state

set moved 0
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] final_x final_y
  set moved [expr {max($moved, abs($x - $final_x) + abs($y - $final_y))}]
}
puts [format "$::eco_title: new cells legalized at most %.1f um from their first places" [ord::dbu_to_microns $moved]]

# ============================================================================
# Routing
# ============================================================================

# Every net whose pins changed loses its wires too, and so does every net
# that a pin was moved from
set old_nets [lmap move $eco_moves {lindex $move 2}]
lassign [eco_release_wires $block $inst_state $net_state $old_nets] changed dirty
puts "$::eco_title: $changed cells added or moved, $dirty nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco_name}.rpt
eco_route 5_5_$eco_name

write_db $::env(RESULTS_DIR)/5_route.odb

# ============================================================================
# Timing
# ============================================================================

# Extraction changes the database in memory, so it comes after the write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_5_${eco_name}.spef
foreach corner $::env(CORNERS) {
  set corner_spef [corner_spef_name $::env(RESULTS_DIR)/5_5_${eco_name}.spef $corner]
  write_corner_spef $::env(RESULTS_DIR)/5_5_${eco_name}.spef $corner_spef [dict get $corner_cap_scale $corner]
}
# The timing of the result is read in sessions of their own
# (flow/lib/eco_min_length_timing.tcl for the revision), because in this one the changed nets'
# set_load would take precedence over their extracted wires.

