# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop replacement and chain stitching
# ----------------------------------------------------------------------------

# Chain plan
# With no_mix the chain limit binds each clock on its own. A length limit of
# one seventh of the core_clk registers gives core_clk seven chains and leaves
# the few rx_clk flops on one, which the tool numbers first.
set core_flops  [llength [all_registers -clock [get_clocks core_clk] -cells]]
set rx_flops    [llength [all_registers -clock [get_clocks rx_clk] -cells]]
set chain_limit [expr {($core_flops + 6) / 7}]
if {$rx_flops > $chain_limit} {
  error "rx_clk has $rx_flops flops, more than one chain of $chain_limit"
}

set_dft_config -max_chains 7 \
               -max_length $chain_limit \
               -clock_mixing no_mix \
               -scan_enable_name_pattern scan_en \
               -scan_in_name_pattern {scan_in[{}]} \
               -scan_out_name_pattern {scan_out[{}]}
report_dft_config
puts "Scan flops: $core_flops on core_clk, $rx_flops on rx_clk, at most $chain_limit a chain"

# Replacement before the floorplan, stitching after the first global placement
# scan_replace fails once the power grid exists, and stitching orders each
# chain by location.
if {[llength [[ord::get_db_block] getRows]] == 0} {
  scan_replace

  # scan_replace swaps every flop for a new instance, which leaves the
  # exceptions that name flops empty. One left with only its clocks or ports
  # would cover every path from them, so those go before the constraints are
  # read again.
  foreach start [list [get_clocks core_clk] [get_clocks rx_clk] [all_clocks] \
                      [get_ports rx_rst_n] [get_ports core_rst_n] [get_ports {rx_rst_n core_rst_n}]] {
    unset_path_exceptions -from $start
  }
  source $::env(DESIGN_SDC)
} else {
  execute_dft_plan
}

# ============================================================================
# Chain ends and clocks
# ============================================================================

# The rest works on the stitched chains
if {[llength [[ord::get_db_block] getRows]] == 0} {
  return
}

# Flops in shift order, from the net on scan_in to the one on scan_out
proc scan_chain_flops {block index} {
  set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[$block findBTerm "scan_out\[$index\]"] ni [$net getBTerms]} {
    set scan_inputs {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend scan_inputs $iterm
      }
    }
    if {[llength $scan_inputs] != 1 || [llength $flops] > 100000} {
      error "chain $index does not run from scan_in to scan_out, [llength $scan_inputs] scan inputs on [$net getName]"
    }
    set flop [[lindex $scan_inputs 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  return $flops
}

proc synchronizer_first_stage {flop} {
  set name [$flop getName]
  foreach pattern {u_cdc.*u_sync.meta* u_rx_reset.meta* u_core_reset.meta* u_input_reset.meta*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]

set flop_clocks {}
foreach clock {core_clk rx_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict lappend flop_clocks [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

# Tail reorder
# A synchronizer's first stage at a chain end would also drive the scan_out
# wire and its buffers, and that load costs the flop resolution time. The last
# flop of the chain that is no first stage is moved to the end instead.
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set flops [scan_chain_flops $block $index]
  if {![synchronizer_first_stage [lindex $flops end]]} {
    continue
  }

  set position [expr {[llength $flops] - 1}]
  while {$position >= 0 && [synchronizer_first_stage [lindex $flops $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "chain $index holds only synchronizer first stages"
  }

  set moved     [lindex $flops $position]
  set next      [lindex $flops [expr {$position + 1}]]
  set last      [lindex $flops end]
  set before    [[$moved findITerm SCD] getNet]
  set moved_q   [[$moved findITerm Q] getNet]
  set last_q    [[$last findITerm Q] getNet]
  set scan_out  [$block findBTerm "scan_out\[$index\]"]

  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $before
  [$moved findITerm SCD] disconnect
  [$moved findITerm SCD] connect $last_q
  $scan_out disconnect
  $scan_out connect $moved_q
  puts "Chain $index ended on [$last getName], moved [$moved getName] from position [expr {$position + 1}] of [llength $flops] to the end"
}

# Final chains
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set flops  [scan_chain_flops $block $index]
  set clocks {}
  foreach flop $flops {
    set name [$flop getName]
    if {![dict exists $flop_clocks $name]} {
      error "chain $index holds $name, which no clock reaches"
    }
    lappend clocks {*}[dict get $flop_clocks $name]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "chain $index mixes clocks $clocks"
  }
  if {[synchronizer_first_stage [lindex $flops end]]} {
    error "chain $index still ends on [[lindex $flops end] getName]"
  }
  puts [format "Chain %d: %4d flops on %-8s ends on %s" $index [llength $flops] $clocks [[lindex $flops end] getName]]
}
