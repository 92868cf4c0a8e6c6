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
  # exceptions that name flops empty. Reading the constraints again restores them.
  source $::env(DESIGN_SDC)
} else {
  execute_dft_plan
}
