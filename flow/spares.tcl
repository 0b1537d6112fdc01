# ============================================================================
# spares.tcl : spare cell islands for metal-only changes
# ============================================================================

source flow/common.tcl
load_stage 3_place_global
source flow/region_boxes.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on port $name"
  }
  return [$bterm getNet]
}

set clock_net  [port_net $spare_clock_port]
set enable_net [port_net $scan_enable_port]

# ============================================================================
# Island centres
# ============================================================================
set islands {}
foreach {region columns rows} $spare_grid {
  if {![dict exists $boxes $region]} {
    error "spares: no region $region"
  }
  lassign [dict get $boxes $region] llx lly urx ury
  set number 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {$rows == 1} {
        set share [expr {$column % 2 ? 0.75 : 0.25}]
      } else {
        set share [expr {($row + 0.5) / $rows}]
      }
      set x [expr {$llx + ($column + 0.5) * ($urx - $llx) / $columns}]
      set y [expr {$lly + $share * ($ury - $lly)}]
      lappend islands [list $region $number $x $y]
      incr number
    }
  }
}

# Islands beside anchor cells (the 90 MHz grade: each lock detector and the
# register file), each centred at an offset in um from its anchor's place
# after global placement. None in the 75 MHz grade's settings.
foreach name {spare_anchor_islands spare_anchor_extra spare_strong_regions spare_strong_cells} {
  if {![info exists $name]} {
    set $name {}
  }
}
if {![info exists spare_anchor_limit_um]} {
  set spare_anchor_limit_um 50.0
}
set anchors [dict create]
foreach {region anchor_name offset} $spare_anchor_islands {
  set anchor [$block findInst $anchor_name]
  if {$anchor eq "NULL"} {
    error "spares: no anchor cell $anchor_name"
  }
  set box [$anchor getBBox]
  set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] + [lindex $offset 0]}]
  set y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] + [lindex $offset 1]}]
  lappend islands [list $region 0 $x $y]
  dict set anchors $region $anchor
}

# ============================================================================
# Cells and ties
# ============================================================================
# Every input is tied: data and selects low, resets and sets inactive high.
# The flops take core_clk and scan_en now and their scan input when the
# chains are stitched. Gates, tie cells and tie nets are dont_touch, so
# that repair leaves them alone. The flops stay free, because the tree
# builder stops on a dont_touch sink.
proc spare_inst {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  return [odb::dbInst_create $::block $master $name]
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width  [dbu $spare_row_um]
set created {}

foreach island $islands {
  lassign $island region number x y
  set prefix spare_${region}_$number

  set tie  [spare_inst ${prefix}_tie $spare_tie]
  set high [odb::dbNet_create $block ${prefix}_high]
  set low  [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm HI] connect $high
  [$tie findITerm LO] connect $low
  set cells [list $tie]

  # Anchor islands take the extra cells, and islands of the strong regions
  # a stronger buffer kit, beside the base kit
  set kit $spare_island
  if {[dict exists $anchors $region]} {
    set kit [concat $kit $spare_anchor_extra]
  }
  if {$region in $spare_strong_regions} {
    set kit [concat $kit $spare_strong_cells]
  }
  foreach {master_name count} $kit {
    set kind [string map {sky130_fd_sc_hd__ ""} $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [spare_inst ${prefix}_${kind}_$index $master_name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        switch -- [$mterm getName] {
          CLK             { $iterm connect $clock_net }
          SCE             { $iterm connect $enable_net }
          SCD             {}
          RESET_B - SET_B { $iterm connect $high }
          default         { $iterm connect $low }
        }
      }
      lappend cells $inst
    }
  }

  foreach inst $cells {
    if {![is_flop $inst]} {
      $inst setDoNotTouch 1
    }
  }
  $high setDoNotTouch 1
  $low  setDoNotTouch 1

  # Rows of the island's width above its centre, legalized below
  set cursor_x [expr {[dbu $x] - $row_width / 2}]
  set cursor_y [dbu $y]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$cursor_x + $width > [dbu $x] + $row_width / 2} {
      set cursor_x [expr {[dbu $x] - $row_width / 2}]
      incr cursor_y $row_height
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    incr cursor_x $width
  }
  lappend created {*}[lmap inst $cells {list $inst $region $number}]
}

global_connect
check_supplies

# ============================================================================
# Legal placement
# ============================================================================
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $place_pad_conb_sites -right $place_pad_conb_sites
legalize
check_placement -verbose

# Every cell of an anchor island must lie within the limit of its anchor,
# in Manhattan distance between the cells' centres
proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set anchor_lines {}
set far {}
dict for {region anchor} $anchors {
  lassign [centre_um $anchor] ax ay
  set farthest 0.0
  foreach entry $created {
    lassign $entry inst entry_region
    if {$entry_region ne $region} continue
    lassign [centre_um $inst] cx cy
    set distance [expr {abs($cx - $ax) + abs($cy - $ay)}]
    if {$distance > $farthest} {
      set farthest $distance
    }
  }
  lappend anchor_lines [format "anchor island spare_%s_0: %s, farthest cell %.1f um" \
    $region [$anchor getName] $farthest]
  if {$farthest > $spare_anchor_limit_um} {
    lappend far spare_${region}_0
  }
}

# ============================================================================
# Report
# ============================================================================
# Utilization counts the cells over the row area outside the macros, as the
# floorplan does, once without the spares and once with them.
set spare_area 0.0
set report [open $spare_report w]
puts $report "# generated by flow/spares.tcl"
puts $report [format "%-32s %-28s %-8s %9s %9s" name master region x y]
foreach entry $created {
  lassign $entry inst region number
  set master [$inst getMaster]
  set box [$inst getBBox]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  puts $report [format "%-32s %-28s %-8s %9.2f %9.2f" [$inst getName] [$master getName] $region \
    [um [$box xMin]] [um [$box yMin]]]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set base_area [expr {$cell_area - $spare_area}]
puts $report [format "spares: %d cells in %d islands, %.0f um2" [llength $created] [llength $islands] $spare_area]
puts $report [format "cell area without spares %.0f um2, with spares %.0f um2, rows %.0f um2" \
  $base_area $cell_area $row_area]
puts $report [format "row utilization without spares %.4f, with spares %.4f" \
  [expr {$base_area / $row_area}] [expr {$cell_area / $row_area}]]
foreach line $anchor_lines {
  puts $report $line
}
close $report
if {[llength $far]} {
  error "spares: islands beyond $spare_anchor_limit_um um of their anchor: [join $far {, }]"
}
puts [format "spares: %d cells in %d islands, %.0f um2, see %s" [llength $created] [llength $islands] \
  $spare_area $spare_report]

save_stage 3_spares
