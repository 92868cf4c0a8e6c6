# ----------------------------------------------------------------------------
# views.tcl
# Abstract, timing model and netlist for integration
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# ============================================================================
# Settings
# ============================================================================

set design  $::env(DESIGN_NAME)
set routed  $::env(RESULTS_DIR)/6_final.odb
set rules   $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corners {slow typ fast}

if {![info exists ::env(VIEWS_CORNER)] || $::env(VIEWS_CORNER) ni $corners} {
  error "views: VIEWS_CORNER must be one of $corners"
}
set corner $::env(VIEWS_CORNER)

set views_dir $::env(RESULTS_DIR)/views
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

set lef_file     $views_dir/$design.lef
set netlist_file $views_dir/$design.v
set spef_file    $views_dir/${design}_$corner.spef
set sdc_file     $views_dir/${design}_func_$corner.sdc
set lib_file     $views_dir/${design}_$corner.lib

foreach path [list $routed $rules] {
  if {![file exists $path]} {
    error "views: missing $path"
  }
}

# ============================================================================
# Libraries and layout
# ============================================================================

# One corner a session. With several corners loaded, the model of the fast
# corner takes the clock-to-output of the slow one.
set lib_key "[string toupper $corner]_LIB_FILES"
foreach lib_path $::env($lib_key) {
  log_cmd read_liberty $lib_path
}

log_cmd read_db $routed

# ============================================================================
# Abstract and netlist
# ============================================================================

# Written ahead of extraction, which drops the router's patches from the
# database in memory
log_cmd write_abstract_lef -bloat_occupied_layers $lef_file
log_cmd write_verilog -remove_cells [find_physical_only_masters] $netlist_file

# ============================================================================
# Parasitics
# ============================================================================

define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $rules
log_cmd write_spef $spef_file
log_cmd read_spef $spef_file

# ============================================================================
# Constraints
# ============================================================================

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

# write_timing_model keeps the port drivers of the SDC and adds their delay
# into every arc, where the top's own driver would count it again. OpenSTA
# has no command that removes a driving cell, so the SDC is read with
# set_driving_cell turned into a no-op.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  puts "views: port driver left out for [llength [lindex $args end]] ports"
}
log_cmd read_sdc $::env(DESIGN_SDC)
rename set_driving_cell ""
rename views_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]

# The SDC's set_load is timed wrongly until the SPEF is read again
log_cmd read_spef $spef_file

log_cmd write_sdc -no_timestamp $sdc_file

# ============================================================================
# Timing model
# ============================================================================

report_worst_slack -max
report_worst_slack -min
log_cmd write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

foreach path [list $lef_file $netlist_file $spef_file $sdc_file $lib_file] {
  if {![file exists $path] || [file size $path] == 0} {
    error "views: $path not written"
  }
  puts [format "views: %-60s %12d bytes" $path [file size $path]]
}
