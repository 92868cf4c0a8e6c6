# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, SRAM placement, keep-outs and pin edges
# ----------------------------------------------------------------------------

# The flow sources this file twice: ahead of initialize_floorplan, to size the
# outline, and after it, to place the SRAMs and the pins. It runs inside a
# namespace because the flow sources its hooks from within a procedure.

namespace eval floorplan {

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # ============================================================================
  # SRAM plan
  # ============================================================================

  variable halo             10.0
  variable row_gap          20.0
  variable row_start        420.0
  variable island_margin    150.0
  variable filter_channel   140.0
  variable splitter_channel 100.0
  variable utilization      0.53

  # Plan name, master and hierarchy of each group, taken in instance name order
  set sram_groups {
    P {*_512x32_*} {u_filter.*}
    M {*_512x64_*} {u_localizer.*}
    L {*_512x32_*} {u_chainer.*}
    T {*_256x32_*} {g_table*}
    B {*_512x32_*} {g_bank*}
    F {*_256x32_*} {u_formatter.*}
  }

  variable sram {}
  foreach {group master_pattern hier_pattern} $sram_groups {
    set names {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && [string match $master_pattern [$master getName]] \
            && [string match $hier_pattern [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    set index 0
    foreach name [lsort -dictionary $names] {
      set inst [$block findInst $name]
      dict set sram $group$index [list $inst \
        [expr {double([[$inst getMaster] getWidth]) / $dbu}] \
        [expr {double([[$inst getMaster] getHeight]) / $dbu}]]
      incr index
    }
  }

  set expected {P0 P1 P2 P3 M0 M1 L0 T0 T1 B0 B1 B2 B3 F0}
  if {[lsort [dict keys $sram]] ne [lsort $expected] || [llength [find_macros]] != 14} {
    error "SRAM query found [dict keys $sram] of the 14 planned macros"
  }

  # Lower-left corner and orientation of every SRAM in a core of the given size.
  # North row pins face south, south row pins face north, and each island's
  # pairs face each other across its channel.
  proc sram_plan {width height} {
    variable sram
    variable row_gap
    variable row_start
    variable island_margin
    variable filter_channel
    variable splitter_channel
    set plan {}
    set x $row_start
    foreach {north south} {M0 M1 L0 T1 T0 F0} {
      lassign [dict get $sram $north] inst w h
      dict set plan $north [list $x [expr {$height - $h}] R0]
      lassign [dict get $sram $south] inst w_south h_south
      dict set plan $south [list $x 0.0 MX]
      set x [expr {$x + max($w, $w_south) + $row_gap}]
    }

    lassign [dict get $sram P0] inst w h
    set x $island_margin
    foreach {upper lower} {P0 P2 P1 P3} {
      dict set plan $upper [list $x [expr {$height / 2 + $filter_channel / 2}] R0]
      dict set plan $lower [list $x [expr {$height / 2 - $filter_channel / 2 - $h}] MX]
      set x [expr {$x + $w + $row_gap}]
    }

    set x [expr {$width - $island_margin - 2 * $w - $row_gap}]
    foreach {upper lower} {B0 B2 B1 B3} {
      dict set plan $upper [list $x [expr {$height / 2 + $splitter_channel / 2}] R0]
      dict set plan $lower [list $x [expr {$height / 2 - $splitter_channel / 2 - $h}] MX]
      set x [expr {$x + $w + $row_gap}]
    }
    return $plan
  }

  # Blocked area of the plan: each SRAM with its halo, clipped to the core.
  # Neighbours stand two halos apart, so the boxes never overlap.
  proc blocked_area {plan width height} {
    variable sram
    variable halo
    set area 0.0
    dict for {name place} $plan {
      lassign $place x y
      lassign [dict get $sram $name] inst w h
      set x1 [expr {max(0.0, $x - $halo)}]
      set y1 [expr {max(0.0, $y - $halo)}]
      set x2 [expr {min($width, $x + $w + $halo)}]
      set y2 [expr {min($height, $y + $h + $halo)}]
      set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    return $area
  }

  proc snap {value grid} {
    return [expr {floor($value / $grid + 0.5) * $grid}]
  }

  set site_width  0.48
  set track_pitch 0.42
  set row_height  3.78
  set margin_x    [expr {21 * $site_width}]
  set margin_y    [expr {3 * $row_height}]

  if {[llength [$block getRows]] == 0} {

    # ==========================================================================
    # Outline
    # ==========================================================================

    # The plan counts utilization over the core less the SRAMs and their halos,
    # with the cell area of the scan netlist before any buffering.
    remove_buffers
    source flow/lib/scan.tcl

    # Tie cells are copied for every load once the floorplan exists, so each
    # load counts one tie cell.
    set tie_cells [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set copies 1
      if {[$master getName] in $tie_cells} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set copies [expr {max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
          }
        }
      }
      set cell_area [expr {$cell_area + $copies * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    # Core of 2:1 whose free area holds the cells at the planned utilization
    set blocked 0.0
    for {set pass 0} {$pass < 4} {incr pass} {
      set core_area [expr {$blocked + $cell_area / $utilization}]
      set height    [expr {ceil(sqrt($core_area / 2) / $row_height) * $row_height}]
      set width     [expr {ceil(2 * $height / $site_width) * $site_width}]
      set blocked   [blocked_area [sram_plan $width $height] $width $height]
    }

    set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
                            [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
    set ::env(DIE_AREA)  [format "%.2f %.2f %.2f %.2f" 0.0 0.0 \
                            [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
    puts [format "Outline: cells %.0f um2, SRAMs with halos %.0f um2, core %.2f x %.2f um, utilization %.3f" \
            $cell_area $blocked $width $height [expr {$cell_area / ($width * $height - $blocked)}]]

  } else {

    # ==========================================================================
    # SRAMs and keep-outs
    # ==========================================================================

    set core   [$block getCoreArea]
    set core_x [expr {double([$core xMin]) / $dbu}]
    set core_y [expr {double([$core yMin]) / $dbu}]
    set width  [expr {double([$core dx]) / $dbu}]
    set height [expr {double([$core dy]) / $dbu}]

    dict for {name place} [sram_plan $width $height] {
      lassign $place x y orientation
      lassign [dict get $sram $name] inst w h
      set x [snap [expr {$core_x + $x}] $site_width]
      set y [expr {floor(($core_y + $y) / $track_pitch) * $track_pitch}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      $inst setPlacementStatus FIRM
      puts [format "SRAM %s %s at %.2f %.2f %s" $name [$inst getName] $x $y $orientation]
    }

    # Keep-outs
    # Rows end a halo away from every SRAM, so no cell can be placed there.
    # A placement blockage would do the same, but the macro placer then counts
    # the area twice and refuses the floorplan.
    cut_rows -halo_width_x $halo -halo_width_y $halo

    # ==========================================================================
    # Pins
    # ==========================================================================

    proc port_names {patterns} {
      set names {}
      foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
          if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
            break
          }
        }
      }
      return $names
    }

    # The placement stage places the pins by wirelength within these edges,
    # after a first global placement of the cells.
    set_io_pin_constraint -region left:*   -pin_names [port_names {pixel_* rx_clk rx_rst_n}]
    set_io_pin_constraint -region right:*  -pin_names [port_names {vertex_* status_* core_clk core_rst_n}]
    set_io_pin_constraint -region bottom:* -pin_names [port_names {test_mode scan_*}]
  }
}
