# ----------------------------------------------------------------------------
# clock_prepare.tcl
# Takes the SRAM clock pins off the tree builder's sinks
# ----------------------------------------------------------------------------

# The SRAMs must be clocked about 0.5 ns ahead of the flops. The tree builder
# balances every sink alike, so the SRAM clock pins leave core_clk here and
# join the built tree some levels above its leaves in clock.tcl.
set block [ord::get_db_block]
set sram_count 0

foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL" || [$clock_net getName] ne "core_clk"} {
    error "[$inst getName]/A_CLK is not on core_clk"
  }
  $clock_pin disconnect
  incr sram_count
}

puts "SRAM clock pins taken off core_clk: $sram_count"
if {$sram_count != 14} {
  error "expected 14 SRAMs, found $sram_count"
}
