# ----------------------------------------------------------------------------
# scan_records.tcl
# Final DEF scan chains in their stitched order
# ----------------------------------------------------------------------------

# execute_dft_plan's records in the database list each chain from scan_out
# back to scan_in (dbScanList add puts each flop at the front), from before
# the tail reorder of scan.tcl and without the flops that a revision stitches
# in. This OpenROAD has no call that removes a record, nor one that gives a new
# record its access pins or scan clock, so the database keeps them and
# 6_final.odb stays as the flow wrote it. This step writes the SCANCHAINS
# section of 6_final.def afresh from the chains traced through the nets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block    [ord::get_db_block]
set flow_def $::env(RESULTS_DIR)/6_final.def

# ============================================================================
# Chain trace
# ============================================================================

# Output pin of a buffer or inverter master, empty for any other
proc stage_output {master} {
  global stage_outputs
  set name [$master getName]
  if {![dict exists $stage_outputs $name]} {
    set output ""
    set cell   [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
          set output [$mterm getName]
        }
      }
    }
    dict set stage_outputs $name $output
  }
  return [dict get $stage_outputs $name]
}
set stage_outputs {}

# Flops in shift order, from scan_in through SCD and Q to scan_out
# Unlike scan_chain_flops of scan.tcl, this passes the buffers and inverters
# that timing repair put on the scan wires.
proc traced_chain {block index} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net      [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops    {}
  while {1} {
    set reached {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} {
        continue
      }
      if {$scan_out in [$net getBTerms]} {
        lappend reached $scan_out
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set output [stage_output [$inst getMaster]]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend reached $inst
        } elseif {$output ne ""} {
          lappend pending [[$inst findITerm $output] getNet]
        }
      }
    }
    if {$reached eq [list $scan_out]} {
      return $flops
    }
    set flop [lindex $reached 0]
    if {[llength $reached] != 1 || $flop eq $scan_out || $flop in $flops} {
      error "Scan records: chain $index reaches [llength $reached] scan inputs or ports after [llength $flops] flops"
    }
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
}

# ============================================================================
# DEF sections
# ============================================================================

# A DEF's text before, inside and after its SCANCHAINS section
proc def_parts {path} {
  set handle [open $path r]
  fconfigure $handle -translation binary
  set text [read $handle]
  close $handle
  set start [string first "\nSCANCHAINS " $text]
  set end   [string first "\nEND SCANCHAINS\n" $text [expr {max($start, 0)}]]
  if {$start < 0 || $end < 0} {
    error "Scan records: $path has no SCANCHAINS section"
  }
  return [list [string range $text 0 $start] \
               [string range $text [expr {$start + 1}] [expr {$end + 14}]] \
               [string range $text [expr {$end + 15}] end]]
}

# Chains of a SCANCHAINS section by name, members as {instance in out}
proc def_chains {section} {
  set chains {}
  set name   ""
  foreach line [split $section "\n"] {
    if {[regexp {^- (\S+)$} $line -> name]} {
      dict set chains $name members {}
      dict set chains $name ordered 0
    } elseif {[regexp {^\+ START PIN (\S+)$} $line -> pin]} {
      dict set chains $name start $pin
    } elseif {$line eq "+ ORDERED"} {
      dict set chains $name ordered 1
    } elseif {$line eq "+ FLOATING"} {
      dict set chains $name ordered 0
    } elseif {[regexp {^  (\S+) \( IN (\S+) \) \( OUT (\S+) \)$} $line -> inst in out]} {
      dict set chains $name members [linsert [dict get $chains $name members] end [list $inst $in $out]]
    } elseif {[regexp {^\+ PARTITION (\S+)$} $line -> partition]} {
      dict set chains $name partition $partition
    } elseif {[regexp {^\+ STOP PIN (\S+) ;$} $line -> pin]} {
      dict set chains $name stop $pin
    } elseif {$line ne "" && ![regexp {^SCANCHAINS \d+ ;$|^END SCANCHAINS$} $line]} {
      error "Scan records: SCANCHAINS line not understood: $line"
    }
  }
  return $chains
}

# ============================================================================
# Flow DEF
# ============================================================================

# The flow's DEF must be this database's apart from the scan chains. As in
# the flow's final report, the DEF goes without the routing obstructions.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
set database_def $::env(OBJECTS_DIR)/6_scan_records_database.def
write_def $database_def

lassign [def_parts $flow_def] flow_head flow_section flow_tail
lassign [def_parts $database_def] database_head database_section database_tail
file delete $database_def
if {$flow_head ne $database_head || $flow_tail ne $database_tail} {
  error "Scan records: $flow_def is not the DEF of 6_final.odb outside its SCANCHAINS section"
}
unset database_head database_tail
set recorded [def_chains $database_section]

# ============================================================================
# New section
# ============================================================================

# Chain names, ports and partitions as execute_dft_plan recorded them
set section "SCANCHAINS [dict size $recorded] ;\n"
set traced  {}
dict for {name record} $recorded {
  if {![regexp {^scan_in\[(\d+)\]$} [dict get $record start] -> index]} {
    error "Scan records: $name starts at [dict get $record start], no scan_in port"
  }
  if {[dict get $record stop] ne "scan_out\[$index\]"} {
    error "Scan records: $name runs from scan_in\[$index\] to [dict get $record stop]"
  }
  foreach member [dict get $record members] {
    if {[lrange $member 1 2] ne {SCD Q}} {
      error "Scan records: $name gives [lindex $member 0] the access pins [lrange $member 1 2], not SCD and Q"
    }
  }

  set flops     [lmap flop [traced_chain $block $index] {$flop getName}]
  set listed    [lmap member [dict get $record members] {lindex $member 0}]
  set unlisted  [llength [lmap flop $flops {if {$flop in $listed} continue; set flop}]]
  set reversed  [expr {[lreverse $listed] eq $flops}]
  dict set traced $name [dict create start scan_in\[$index\] stop scan_out\[$index\] \
                           partition [dict get $record partition] \
                           members [lmap flop $flops {list $flop SCD Q}]]
  puts [format "Scan records: %-8s %5d flops, %4d not in the database's records, which list them %s" \
          $name [llength $flops] $unlisted \
          [expr {$listed eq $flops ? "in shift order" : ($reversed ? "reversed" : "in another order")}]]

  append section "\n- $name\n+ START PIN scan_in\[$index\]\n"
  append section [expr {[llength $flops] > 1 ? "+ ORDERED\n" : "+ FLOATING\n"}]
  foreach flop $flops {
    append section "  $flop ( IN SCD ) ( OUT Q )\n"
  }
  append section "+ PARTITION [dict get $record partition]\n+ STOP PIN scan_out\[$index\] ;\n"
}
append section "\nEND SCANCHAINS"

# ============================================================================
# Write and read back
# ============================================================================

set written_def $flow_def.scan_records
set handle [open $written_def w]
fconfigure $handle -translation binary
puts -nonewline $handle "$flow_head$section$flow_tail"
close $handle

lassign [def_parts $written_def] written_head written_section written_tail
if {$written_head ne $flow_head || $written_tail ne $flow_tail} {
  error "Scan records: $written_def differs from $flow_def outside its SCANCHAINS section"
}
set written [def_chains $written_section]
if {[dict keys $written] ne [dict keys $traced]} {
  error "Scan records: $written_def holds chains [dict keys $written], not [dict keys $traced]"
}
dict for {name chain} $traced {
  foreach key {start stop partition members} {
    if {[dict get $written $name $key] ne [dict get $chain $key]} {
      error "Scan records: $name reads back with another $key"
    }
  }
  if {[llength [dict get $chain members]] > 1 && ![dict get $written $name ordered]} {
    error "Scan records: $name reads back without ORDERED"
  }
}

file rename -force $written_def $flow_def
puts "Scan records: $flow_def holds [dict size $traced] chains in shift order"
