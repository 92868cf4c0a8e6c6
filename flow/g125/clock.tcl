# ----------------------------------------------------------------------------
# clock.tcl
# SRAM clock taps by group, named leaves and repair
# ----------------------------------------------------------------------------

# Release 1.1's hook (flow/lib/clock.tcl) with an SRAM clock lead for each
# group of macros instead of one for all. Release 1.1's file stays as it is,
# since its stages digest it.

source flow/lib/leaf_groups.tcl

set block [ord::get_db_block]

# ============================================================================
# Tree walk
# ============================================================================

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                || $master eq "sg13g2_slgcp_1"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Fanout
# ============================================================================

# With buffers every 300 um the tree builder hangs the clusters of a small
# tree straight on its root buffer: in r43 clkbuf_0_rx_clk drove 32 leaves
# and clkbuf_0_u_config.frame_clk 16, where the kit allows 8 on clocks too.
# Such a net's loads go, in order of their x, to copies of its buffer on the
# same net, at most 8 each, which adds one level under that root.
set fanout_limit 8
set split_count 0
set split_queue {}
foreach root {core_clk rx_clk} {
  lappend split_queue [$block findNet $root]
}
set split_seen [dict create]
while {[llength $split_queue]} {
  set split_queue [lassign $split_queue net]
  if {[dict exists $split_seen [$net getName]]} {
    continue
  }
  dict set split_seen [$net getName] 1
  set loads [net_loads $net]
  foreach load $loads {
    set inst [$load getInst]
    if {[is_tree_cell $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend split_queue [$iterm getNet]
        }
      }
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "clock net [$net getName] drives [llength $loads] pins, and no buffer drives it"
  }
  set ranked {}
  foreach load $loads {
    lappend ranked [list [centre_x [$load getInst]] [centre_y [$load getInst]] $load]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  if {$groups > $fanout_limit} {
    error "clock net [$net getName] drives [llength $loads] pins, more than one level of copies can take"
  }
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ranked [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    incr split_count
    set copy [odb::dbInst_create $block [$driver getMaster] "clk_split_$split_count"]
    set copy_net [odb::dbNet_create $block "clk_split_${split_count}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $net
    [$copy findITerm X] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y load
      $load disconnect
      $load connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    # At the centre of its loads; detailed placement legalizes it
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
  }
  puts "Clock net split: [$net getName], [llength $loads] loads over $groups copies of [[$driver getMaster] getName]"
}
puts "Clock nets split: $split_count copies"

# Breadth-first walk of core_clk and rx_clk. Each tree net records its parent
# net and whether a clock gate lies above it.
set parent [dict create]
set gated  [dict create]
set leaf_nets {}
set queue {}
foreach root {core_clk rx_clk} {
  set net [$block findNet $root]
  dict set parent [$net getName] ""
  dict set gated  [$net getName] 0
  lappend queue $net
}

set pure_leaf [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set has_sink 0
  set has_tree 0
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[is_tree_cell $inst]} {
      set child "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set child [$iterm getNet]
        }
      }
      # Dummy loads of the tree builder drive nothing
      if {$child ne "NULL"} {
        set has_tree 1
      }
      if {$child ne "NULL" && ![dict exists $parent [$child getName]]} {
        dict set parent [$child getName] [$net getName]
        dict set gated  [$child getName] [expr {[dict get $gated [$net getName]]
                                                || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
        lappend queue $child
      }
    } else {
      set has_sink 1
    }
  }
  if {$has_sink} {
    lappend leaf_nets $net
    dict set pure_leaf [$net getName] [expr {!$has_tree}]
  }
}
puts "Clock tree nets: [dict size $parent], leaf nets: [llength $leaf_nets]"

# ============================================================================
# Named leaves
# ============================================================================

proc sink_group {inst groups} {
  set name [$inst getName]
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

proc clock_domain {net parent block} {
  set name [$net getName]
  while {[dict get $parent $name] ne ""} {
    set driver [net_driver [$block findNet $name]]
    if {$driver ne "NULL" && [[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      break
    }
    set name [dict get $parent $name]
  }
  return $name
}

# The tree builder clusters about leaf_limit sinks a leaf, but not exactly.
# The sinks of a named leaf beyond the limit, farthest from its driver first,
# move to the nearest leaf of the same clock gate that has a free slot and
# lies within move_limit_um. A leaf qualifies only if it drives sinks alone:
# a net that also feeds tree buffers spans its whole branch, and a sink on it
# sees that net's slow edge. Without such a leaf, a copy of the full leaf's
# buffer beside it takes the rest.
set move_limit_um 100
set domain [dict create]
foreach net $leaf_nets {
  dict set domain [$net getName] [clock_domain $net $parent $block]
}

proc nearest_free_leaf {inst net leaf_nets domain pure_leaf leaf_limit limit_dbu} {
  set best "NULL"
  set best_distance 0
  foreach other $leaf_nets {
    if {$other eq $net || [dict get $domain [$other getName]] ne [dict get $domain [$net getName]]} {
      continue
    }
    if {![dict get $pure_leaf [$other getName]] || [llength [net_loads $other]] >= $leaf_limit} {
      continue
    }
    set other_driver [net_driver $other]
    if {$other_driver eq "NULL"} {
      continue
    }
    set distance [expr {abs([centre_x $inst] - [centre_x $other_driver])
                        + abs([centre_y $inst] - [centre_y $other_driver])}]
    if {$distance <= $limit_dbu && ($best eq "NULL" || $distance < $best_distance)} {
      set best $other
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
set limit_dbu [ord::microns_to_dbu $move_limit_um]

# Sinks that the tree builder left on a net that also feeds tree buffers move
# to a nearby leaf first, for the same reason.
set lifted 0
set sink_buffers 0
set db [ord::get_db]
foreach net $leaf_nets {
  if {[dict get $pure_leaf [$net getName]]} {
    continue
  }
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[is_tree_cell $inst]} {
      continue
    }
    lassign [nearest_free_leaf $inst $net $leaf_nets $domain $pure_leaf $leaf_limit $limit_dbu] best distance
    if {$best eq "NULL"} {
      # No leaf nearby has room: a leaf buffer of its own beside the sink
      # takes its slot on the branch net, so that the sink sees a short
      # wire. r39 left ten such sinks, at up to 0.232 ns of slew at slow,
      # for the ECO stage's second round to buffer.
      incr sink_buffers
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "clk_sink_buffer_$sink_buffers"]
      set buffer_net [odb::dbNet_create $block "clk_sink_buffer_${sink_buffers}_net"]
      $buffer_net setSigType CLOCK
      $load disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffer_net
      $load connect $buffer_net
      set box [$inst getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      lappend leaf_nets $buffer_net
      dict set pure_leaf [$buffer_net getName] 1
      dict set gated [$buffer_net getName] [dict get $gated [$net getName]]
      dict set domain [$buffer_net getName] [dict get $domain [$net getName]]
      dict set parent [$buffer_net getName] [$net getName]
      puts [format "Sink buffered off a branch net: %s on %s" [$inst getName] [$net getName]]
      continue
    }
    $load disconnect
    $load connect $best
    incr lifted
    puts [format "Sink lifted off a branch net: %s from %s to %s, %.0f um" [$inst getName] [$net getName] \
            [$best getName] [ord::dbu_to_microns $distance]]
  }
}
puts "Sinks lifted off branch nets: $lifted, buffered: $sink_buffers"

set moved 0
set copies 0
foreach net $leaf_nets {
  set driver [net_driver $net]
  set loads [net_loads $net]
  set named 0
  foreach load $loads {
    if {[sink_group [$load getInst] $leaf_groups] ne ""} {
      set named 1
    }
  }
  if {!$named || [llength $loads] <= $leaf_limit} {
    continue
  }
  set ranked {}
  foreach load $loads {
    set distance [expr {abs([centre_x [$load getInst]] - [centre_x $driver])
                        + abs([centre_y [$load getInst]] - [centre_y $driver])}]
    lappend ranked [list $distance $load]
  }
  set ranked [lsort -integer -decreasing -index 0 $ranked]
  foreach entry [lrange $ranked 0 [expr {[llength $loads] - $leaf_limit - 1}]] {
    set load [lindex $entry 1]
    set inst [$load getInst]
    lassign [nearest_free_leaf $inst $net $leaf_nets $domain $pure_leaf $leaf_limit $limit_dbu] best best_distance
    if {$best eq "NULL"} {
      # No leaf of this clock gate has room: a copy of the leaf buffer on the
      # same input net takes the rest, which keeps the number of levels.
      set input [input_net $driver]
      if {[llength [net_loads $input]] >= 8} {
        # The input net is full as well: a copy of its own driver, on the
        # net above, takes half of its other loads.
        set upper_driver [net_driver $input]
        set upper_input [input_net $upper_driver]
        if {$upper_input eq "NULL" || [llength [net_loads $upper_input]] >= 8} {
          error "no leaf with a free slot for [$inst getName] of [$net getName]"
        }
        incr copies
        set upper_copy [odb::dbInst_create $block [$upper_driver getMaster] "clk_branch_copy_$copies"]
        set upper_net [odb::dbNet_create $block "clk_branch_copy_${copies}_net"]
        $upper_net setSigType CLOCK
        [$upper_copy findITerm A] connect $upper_input
        [$upper_copy findITerm X] connect $upper_net
        set others {}
        foreach other_load [net_loads $input] {
          if {[$other_load getInst] ne $driver} {
            lappend others [list [centre_x [$other_load getInst]] $other_load]
          }
        }
        set others [lsort -integer -index 0 $others]
        set half [lrange $others 0 [expr {[llength $others] / 2 - 1}]]
        foreach entry $half {
          [lindex $entry 1] disconnect
          [lindex $entry 1] connect $upper_net
        }
        $upper_copy setLocation [[$upper_driver getBBox] xMin] [[$upper_driver getBBox] yMin]
        $upper_copy setPlacementStatus PLACED
        foreach entry $half {
          set moved_net [[[lindex $entry 1] getInst] findITerm X]
          dict set parent [[$moved_net getNet] getName] [$upper_net getName]
        }
        dict set parent [$upper_net getName] [$upper_input getName]
      }
      incr copies
      set copy [odb::dbInst_create $block [$driver getMaster] "clk_leaf_copy_$copies"]
      set best [odb::dbNet_create $block "clk_leaf_copy_${copies}_net"]
      $best setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $best
      # Beside the full leaf's buffer, so that the input net keeps its span;
      # detailed placement legalizes it
      $copy setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
      $copy setPlacementStatus PLACED
      lappend leaf_nets $best
      dict set pure_leaf [$best getName] 1
      set best_distance [expr {abs([centre_x $inst] - [centre_x $driver]) + abs([centre_y $inst] - [centre_y $driver])}]
      dict set gated [$best getName] [dict get $gated [$net getName]]
      dict set domain [$best getName] [dict get $domain [$net getName]]
      dict set parent [$best getName] [$input getName]
    }
    $load disconnect
    $load connect $best
    incr moved
    puts [format "Leaf sink moved: %s from %s to %s, %.0f um" [$inst getName] [$net getName] \
            [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}
puts "Sinks moved to keep named leaves within $leaf_limit: $moved, leaf copies: $copies"
global_connect

# ============================================================================
# Timing after the tree
# ============================================================================

# The port budgets count from the built tree's mean arrival, so the
# constraints are read again now that the tree exists. The flow's own copy
# of them holds, from scan replacement, exceptions that lost their flop pins
# and now cover every path from their clocks or ports. Those go first.
foreach start [list [get_clocks core_clk] [get_clocks rx_clk] [all_clocks] \
                    [get_ports rx_rst_n] [get_ports core_rst_n] [get_ports {rx_rst_n core_rst_n}]] {
  unset_path_exceptions -from $start
}
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "Mean core_clk register arrival at %s: %.3f ns" $corner [mean_clock_arrival core_clk $corner]]
}

# ============================================================================
# SRAM clock taps
# ============================================================================

# Each SRAM's clock buffer joins the ancestor of its nearest plain core_clk
# leaf whose arrival at the slow corner, with the buffer's delay and input
# wire, lies nearest the registers' mean arrival less its group's lead. The
# segment loop and the
# splitter's writes end at the chain banks' and tables' pins and pay their
# lead, while their reads have time to spare, so they take less lead than
# the other groups (run r34).
set sram_leads {g_bank* 0.2 g_table* 0.2 * 0.5}
set register_mean [mean_clock_arrival core_clk slow]
puts [format "Mean core_clk register arrival for the SRAM taps: %.3f ns" $register_mean]

proc sram_lead {inst leads} {
  foreach {pattern lead} $leads {
    if {[string match $pattern [$inst getName]]} {
      return $lead
    }
  }
  error "no SRAM lead for [$inst getName]"
}

set core_leaf_drivers {}
foreach net $leaf_nets {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [dict get $gated [$net getName]]} {
    continue
  }
  set level_net [$net getName]
  while {[dict get $parent $level_net] ne ""} {
    set level_net [dict get $parent $level_net]
  }
  if {$level_net eq "core_clk" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    lappend core_leaf_drivers $driver
  }
}

set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}

# The ancestor of an SRAM's nearest leaf, with a free slot, whose arrival
# plus the SRAM's offset lies nearest the target. The net that already
# drives the SRAM's clock keeps its slot.
proc sram_tap {nearest target offset current parent block} {
  set tap "NULL"
  set tap_error 0
  set net [input_net $nearest]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    if {$net eq $current || [llength [net_loads $net]] < 8} {
      set arrival [get_property [get_pins "[$driver getName]/X"] arrival_max_rise]
      set miss [expr {abs($arrival + $offset - $target)}]
      if {$tap eq "NULL" || $miss < $tap_error} {
        set tap $net
        set tap_error $miss
      }
    }
    set above [dict get $parent [$net getName]]
    set net [expr {$above eq "" ? "NULL" : [$block findNet $above]}]
  }
  return $tap
}

# Each SRAM's clock pin has a buffer of its own beside it. A tap net high in
# the tree spans hundreds of microns at the 300 um buffer pitch, and on r39
# the pins of three SRAMs hung on such nets saw 0.170 to 0.177 ns of slew at
# typical, against sign-off's 150 ps. The buffer's delay and its input wire
# are measured once it is in, and the tap is chosen again with them.
set sram_buffer_cell sg13g2_buf_8
set sram_nearest [dict create]
set sram_buffer  [dict create]
set sram_gap [ord::microns_to_dbu 12]
foreach inst $srams {
  set sram_target [expr {$register_mean - [sram_lead $inst $sram_leads]}]
  set clock_pin [$inst findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest "NULL"
  set nearest_distance 0
  foreach driver $core_leaf_drivers {
    set distance [expr {abs([centre_x $driver] - $pin_x) + abs([centre_y $driver] - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no core_clk leaf found for [$inst getName]"
  }
  set tap [sram_tap $nearest $sram_target 0 "NULL" $parent $block]
  if {$tap eq "NULL"} {
    error "no tap net with a free slot for [$inst getName]"
  }

  # The buffer stands outside the macro, 12 um off the edge that holds the
  # pin; detailed placement legalizes it
  set index [expr {[dict size $sram_buffer] + 1}]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_buffer_cell] "clk_sram_buffer_$index"]
  set buffer_net [odb::dbNet_create $block "clk_sram_buffer_${index}_net"]
  $buffer_net setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $buffer_net
  $clock_pin connect $buffer_net
  set box [$inst getBBox]
  set target_y [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? [$box yMin] - $sram_gap : [$box yMax] + $sram_gap}]
  $buffer setLocation $pin_x $target_y
  $buffer setPlacementStatus PLACED
  dict set parent [$buffer_net getName] [$tap getName]
  dict set sram_nearest [$inst getName] $nearest
  dict set sram_buffer  [$inst getName] $buffer
  puts [format "SRAM clock tap: %-48s %-32s target %.3f ns, %.0f um from its leaf" \
          [$inst getName] [$tap getName] $sram_target [ord::dbu_to_microns $nearest_distance]]
}
estimate_parasitics -placement

foreach inst $srams {
  set sram_target [expr {$register_mean - [sram_lead $inst $sram_leads]}]
  set buffer [dict get $sram_buffer [$inst getName]]
  set tap [input_net $buffer]
  set tap_arrival [get_property [get_pins "[[net_driver $tap] getName]/X"] arrival_max_rise]
  set offset [expr {[get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise] - $tap_arrival}]
  set retap [sram_tap [dict get $sram_nearest [$inst getName]] $sram_target $offset $tap $parent $block]
  if {$retap ne $tap} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $retap
    dict set parent [[[$buffer findITerm X] getNet] getName] [$retap getName]
  }
  puts [format "SRAM clock retap: %-48s %-32s buffer and wire %.3f ns" [$inst getName] [$retap getName] $offset]
}
global_connect
estimate_parasitics -placement

foreach inst $srams {
  set pin [get_pins "[$inst getName]/A_CLK"]
  puts [format "SRAM clock arrival: %-48s %.3f ns, slew %.3f ns" [$inst getName] [get_property $pin arrival_max_rise] \
          [get_property $pin slew_max]]
}

# ============================================================================
# Leaf names
# ============================================================================

# Each leaf that clocks a named register takes its group's name
set leaf_count [dict create]
foreach net $leaf_nets {
  set driver [net_driver $net]
  set loads [net_loads $net]
  set votes [dict create]
  foreach load $loads {
    set group [sink_group [$load getInst] $leaf_groups]
    if {$group ne ""} {
      dict incr votes $group
    }
  }
  if {![dict size $votes]} {
    continue
  }
  set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  if {[llength $loads] > $leaf_limit} {
    error "leaf net [$net getName] of group $group drives [llength $loads] sinks"
  }
  if {$driver ne "NULL" && [$driver getName] in $gate_leaves} {
    continue
  }
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "leaf net [$net getName] of group $group is not driven by a buffer"
  }
  dict incr leaf_count $group
  set name [format "clk_leaf_%s_%d" $group [dict get $leaf_count $group]]
  $driver rename $name
  $net rename "${name}_net"
}
dict for {group count} $leaf_count {
  puts "Named leaves: $count in group $group"
}

# ============================================================================
# Repair
# ============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
