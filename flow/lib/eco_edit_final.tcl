# ----------------------------------------------------------------------------
# eco_edit_final.tcl
# Last repair of a functional ECO, by cell sizing on the final
# extraction in a session of its own
# ----------------------------------------------------------------------------

# The repair (eco_edit_repair.tcl) times the nets it changes at their
# half-perimeter load, and the router then reroutes neighbours of the cells it
# places. In r24 the base net of place27312, a buf_1 on the path from
# u_splitter.buffer to g_bank[2]'s A_MEN, went from 95 fF (r22) to 124 fF that
# way, and setup at func slow from +0.0145 to -0.054 ns, after the repair's
# last look. As the base's eco_final stage does, this session loads the
# repair's result with the extraction of its wires alone and repairs setup,
# and SRAM pins near their slew limit, by sizing only; hold is left as the
# repair made it. Sizing makes no new net, so
# every net keeps its extracted wires; a resized cell's nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/corner_spef.tcl
source flow/lib/eco_reroute.tcl

set eco_name  $::env(ECO_NAME)
set eco_title "ECO [string map {_ { }} $eco_name]"

set spef $::env(RESULTS_DIR)/5_5_${eco_name}.spef
# The step runs twice. The second pass loads the first's routed result with
# its extraction, since a net whose pins change loses its extracted wires in
# the timer and the router redraws neighbours of the nets it routes again: in
# r56 the first pass's SRAM pin sizing left +0.056 ns at func slow on its
# estimate and -0.290 ns once routed, at g_bank[2]'s A_ADDR[5].
set pass $::env(ECO_FINAL_PASS)
if {$pass ni {1 2}} {
  error "$::eco_title final: unknown pass '$pass'"
}
set input [expr {$pass == 1 ? "5_6_repair.odb" : "5_7_final_1.odb"}]
foreach path [list $::env(RESULTS_DIR)/$input $spef] {
  if {![file exists $path]} {
    error "$::eco_title final: missing $path"
  }
}

# The setup margin covers the wires that this step draws again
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
    puts [format "$::eco_title final %s %-6s %-5s setup WNS %8.4f ns  hold WNS %8.4f ns" $::env(ECO_FINAL_PASS) \
            $title $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
report_corners before
report_checks -path_delay max -corner slow -format full -fields {cap slew fanout} -digits 3

remove_fillers
global_route -start_incremental
set state [eco_inst_state $block]

# buf_1 stays barred, as in the repair
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
report_corners sized

# SRAM input pins near their slew limit
# The SRAMs' input pins allow 0.5952 ns at slow, where a cell's pins allow
# 2.5 ns. In r53's revision sign-off A_REN of g_bank[1] read 0.6016 ns: its
# driver _185432_, an sg13g2_nor2_1, took a 1.578 ns edge from _169059_,
# another nor2_1 on a 124 fF net round the bank, whose wire the repair's
# routing had lengthened (0.5608 ns and 107 fF in the base). The repair's
# repair_design saw that net before its neighbours were routed again. Each
# SRAM input pin above 90% of the limit has its driver, and the driver of any
# input of it whose edge is above 0.5 ns, sized up by one drive; sizing makes
# no new net, so every net keeps its extracted wires.
set sram_pin_slew_limit 0.5952
set sram_pin_slew_share 0.9
set slow_input_edge     0.5
proc stronger_master {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $drive && [llength [get_lib_cells -quiet */${family}_$next]] > 0} {
      return ${family}_$next
    }
  }
  return ""
}
proc size_up_driver {pin reason} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[string match clk* [$inst getName]]} {
      continue
    }
    set stronger [stronger_master $inst]
    if {$stronger eq ""} {
      error "$::eco_title final: no stronger drive of [[$inst getMaster] getName] for [$inst getName] ($reason)"
    }
    puts [format "$::eco_title final slew: %s (%s, %.3f ns) becomes %s for %s" [get_full_name $driver] \
            [[$inst getMaster] getName] [get_property $driver slew_max] $stronger $reason]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$stronger] 0]
    return 1
  }
  return 0
}
set slew_sized 0
for {set slew_pass 1} {$slew_pass <= 3} {incr slew_pass} {
  set slow_pins {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [$iterm getName /]]
      if {[get_property $pin slew_max] > $sram_pin_slew_share * $sram_pin_slew_limit} {
        lappend slow_pins $pin
      }
    }
  }
  if {[llength $slow_pins] == 0} {
    break
  }
  foreach pin $slow_pins {
    set name [get_full_name $pin]
    puts [format "$::eco_title final slew: %s at %.3f ns, pass %d" $name [get_property $pin slew_max] $slew_pass]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      foreach input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"] {
        if {[get_property $input slew_max] > $slow_input_edge} {
          incr slew_sized [size_up_driver $input "the input [get_full_name $input] of the driver of $name"]
        }
      }
    }
    incr slew_sized [size_up_driver $pin $name]
  }
}
puts "$::eco_title final: $slew_sized drivers sized up for SRAM pin slew"
report_corners "slew"

eco_legalize $block $state
lassign [eco_release_wires $block $state] changed dirty
puts "$::eco_title final: $changed cells resized or moved, $dirty nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco_name}_final_$pass.rpt
eco_route 5_7_${eco_name}_final_$pass

write_db $::env(RESULTS_DIR)/5_7_final_$pass.odb
file copy -force $::env(RESULTS_DIR)/5_7_final_$pass.odb $::env(RESULTS_DIR)/5_route.odb

# Extraction of the result, under the stem that the revision's timing and
# views read
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_5_${eco_name}.spef
foreach corner $::env(CORNERS) {
  write_corner_spef $::env(RESULTS_DIR)/5_5_${eco_name}.spef \
    [corner_spef_name $::env(RESULTS_DIR)/5_5_${eco_name}.spef $corner] [dict get $corner_cap_scale $corner]
}
