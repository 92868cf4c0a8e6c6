# ----------------------------------------------------------------------------
# eco_final.tcl
# Last repairs of the routed database, by cell sizing, in sessions of their own
# ----------------------------------------------------------------------------

# The three rounds of eco.tcl repair with the changed nets at their
# half-perimeter wire load, which the timer keeps in place of the extracted
# wires for the rest of the session (a net's set_load takes precedence over
# its parasitics). So a round's closing report, and the next repair in the
# same session, see those nets lighter than they are: r14's third round read
# +0.080 ns at func slow, where sign-off read -0.0098 ns on _136802_/Y, whose
# net goes round an SRAM row and carries 68 fF against its 18 fF estimate.
# This round loads the third round's database with the extraction of its
# wires alone, repairs setup by sizing, and then hold with the flow's margin.
# Sizing makes no new net, so every net keeps its extracted wires; a resized
# cell's nets are routed again. A driver whose extracted edge is slow on a
# failing path first gets a buffer by its net's geometry, because sizing
# cannot help a cell that has no larger size: in r46 an sg13g2_a22oi_1 drove
# 137 fF with a 1.77 ns edge and left the round at -0.387 ns. A slow SRAM
# clock pin gets a buffer as well. A first version ran eco.tcl a fourth time:
# its second repair_design stopped on RSZ-0074 at a net whose pins the first
# repair had swapped, which has no global route in the incremental session.
#
# The script runs twice, as rounds 4 and 5, each on the routed result of the
# round before and its own extraction. A net whose pins change loses its
# extracted parasitics in the timer, so the first round times an SRAM clock
# buffer's input net, which keeps its long wire, with no wire delay: in r51
# that wire held 0.087 ns at fast, and the first round's hold repair, which
# saw the SRAM's clock that much early, left -0.011 ns at A_DIN[12] of two
# row buffers. The second round times that net with its wire, and finds no
# SRAM clock pin above the limit and no slow driver on a failing path, unless
# the first round's routing made one.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/corner_spef.tcl
source flow/lib/eco_reroute.tcl

set round $::env(ECO_ROUND)
if {$round ni {4 5}} {
  error "ECO final: unknown round '$round'"
}
set input 5_4_eco_[expr {$round - 1}].odb
set spef  $::env(RESULTS_DIR)/5_4_eco_${round}_routed.spef
if {![file exists $spef]} {
  error "ECO final: missing $spef from the extraction step"
}

# The setup margin covers the wires that the round draws again
set setup_margin 0.05

set ::env(CORNERS) {slow typ fast}
load_design $input 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [corner_spef_name $spef $corner]
}
# As in eco.tcl: scan_en changes only in shift, whose period sign-off times
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]

proc report_corners {title} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO final %s %-6s %-5s setup WNS %8.4f ns  hold WNS %8.4f ns" $::env(ECO_ROUND) $title $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
report_corners before
report_checks -path_delay max -corner slow -format full -fields {cap slew fanout} -digits 3

remove_fillers
global_route -start_incremental
set state     [eco_inst_state $block]
set net_state [eco_net_state $block]

# SRAM clock pins with a slow edge
# Sign-off holds clock pins to 150 ps at the typical corner, and the rounds
# buffer an SRAM clock pin only above 0.5 ns at slow. In r46 six of them read
# 0.19 to 0.26 ns at typical (0.24 to 0.33 ns at slow). The edge at slow is
# about 1.25 times the typical one, so a pin above 0.17 ns at slow gets a
# large buffer beside it, which delays that SRAM's clock by one stage.
set sram_clock_slew_ns 0.17
set sram_buffers 0
foreach pin [get_pins -hierarchical */A_CLK] {
  set slew [get_property $pin slew_max]
  if {$slew <= $sram_clock_slew_ns} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  incr sram_buffers
  set name "clk_sram_final_${round}_$sram_buffers"
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $pin] -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
  puts [format "ECO final SRAM clock buffer: %s, %.3f ns" [$inst getName] $slew]
}

# Slow drivers on failing paths
# Their buffers and nets are new, so each net whose pins changed is timed at
# the capacitance of its half-perimeter until the router draws it, as in
# eco.tcl.
source flow/lib/long_nets.tcl
set slow_edge_ns     0.5
set wire_cap_per_um  [expr {1.73072e-4 * 1.12}]
set slow_done        [dict create]
set slow_buffers     0
set slow_index       0

# Each pass takes up to ten paths per failing endpoint, since the drivers of
# a mux's parallel legs lie on different paths to one endpoint
for {set pass 1} {$pass <= 4} {incr pass} {
  set slow_drivers {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                      -group_path_count 1000 -endpoint_path_count 10] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $slow_edge_ns
          && ![dict exists $slow_done $name]} {
        dict set slow_done $name 1
        lappend slow_drivers $name
      }
    }
  }
  if {[llength $slow_drivers] == 0} {
    break
  }
  foreach driver $slow_drivers {
    incr slow_buffers [buffer_long_net $driver "final_${round}_[incr slow_index]"]
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $net_state $name] && [dict get $net_state $name] eq [eco_net_pins $net])} {
      continue
    }
    set box [$net getTermBBox]
    set_load [expr {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] * $wire_cap_per_um}] [get_nets $name]
  }
  puts "ECO final: pass $pass, [llength $slow_drivers] slow drivers on failing paths"
}
puts "ECO final: [dict size $slow_done] slow drivers buffered with $slow_buffers buffers"

repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
report_corners sized

# Hold with the flow's margin. An SRAM clock buffer delays that SRAM's clock
# by one stage, and so asks more hold at its data pins, and sizing for setup
# speeds up short paths too.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_corners "hold"

eco_legalize $block $state
lassign [eco_release_wires $block $state $net_state] changed dirty
puts "ECO final: $changed cells resized or moved, $dirty nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_final_$round.rpt
eco_route 5_4_eco_final_$round

write_db $::env(RESULTS_DIR)/5_4_eco_$round.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco_$round.odb $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco_$round.odb $::env(RESULTS_DIR)/5_route.odb

# Extraction of the result, whose timing eco_check.tcl reads in sessions of
# its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_4_eco_final.spef
foreach corner $::env(CORNERS) {
  write_corner_spef $::env(RESULTS_DIR)/5_4_eco_final.spef \
    [corner_spef_name $::env(RESULTS_DIR)/5_4_eco_final.spef $corner] [dict get $corner_cap_scale $corner]
}
