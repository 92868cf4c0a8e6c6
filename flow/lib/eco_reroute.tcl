# ----------------------------------------------------------------------------
# eco_reroute.tcl
# Legalization and incremental routing of an edit on the routed database
# ----------------------------------------------------------------------------

# Each instance's master and origin, to find the cells that an edit added,
# resized or moved
proc eco_inst_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $state
}

proc eco_inst_changed {state inst} {
  set name [$inst getName]
  return [expr {![dict exists $state $name]
                || [dict get $state $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin]]}]
}

# Legalizes the new and resized cells around the others, which stay put
proc eco_legalize {block state} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![eco_inst_changed $state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Each net's pins, to find the nets whose pins an edit changed
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc eco_net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set state [$net getName] [eco_net_pins $net]
    }
  }
  return $state
}

# Removes the wires of every net on a cell that was added, resized or moved,
# so that the router draws them again; every other wire stays. Given the
# nets' pins from before the edit, a net whose pins changed goes too, and so
# does each net listed in extra_nets. Returns the number of cells and nets.
proc eco_release_wires {block state {net_state {}} {extra_nets {}}} {
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {[eco_inst_changed $state $inst]} {
      dict set changed [$inst getName] 1
    }
  }
  set dirty 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {$name in $extra_nets}]
    if {!$touched && [dict size $net_state] > 0} {
      set touched [expr {![dict exists $net_state $name] || [dict get $net_state $name] ne [eco_net_pins $net]}]
    }
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      incr dirty
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  return [list [dict size $changed] $dirty]
}

# Detailed routing of the released nets, antenna repair and fill
proc eco_route {stem} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  set route_args [concat [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1] $route_args]
  detailed_route {*}$route_args

  # Rerouted nets can break the antenna rule again. The repair places diodes,
  # since in a trial on r14's database two rounds of repair_antennas
  # -jumper_only after detailed routing left the same 23 nets in violation.
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
