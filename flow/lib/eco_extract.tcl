# ----------------------------------------------------------------------------
# eco_extract.tcl
# Parasitics of the routed database for the ECO stage
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF.

# Round 1 starts from the routed database, round 2 from the result of round 1
set round  $::env(ECO_ROUND)
set routed $::env(RESULTS_DIR)/[expr {$round == 1 ? "5_3_fillcell.odb" : "5_4_eco_[expr {$round - 1}].odb"}]
set spef   $::env(RESULTS_DIR)/5_4_eco_${round}_routed.spef
set rules  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

foreach path [list $routed $rules] {
  if {![file exists $path]} {
    error "ECO extraction: missing $path"
  }
}
file delete -force $spef

read_db $routed
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef

if {![file exists $spef] || [file size $spef] == 0} {
  error "ECO extraction: no SPEF written"
}
puts "ECO extraction: wrote $spef"

# One copy for each corner. Sign-off times the slow corner with max RC and
# the fast corner with min RC, which scale the nominal capacitance by 1.12
# and 0.88; only the SPEF's capacitance unit changes.
source flow/lib/corner_spef.tcl
foreach corner {slow typ fast} {
  write_corner_spef $spef [corner_spef_name $spef $corner] [dict get $corner_cap_scale $corner]
}
