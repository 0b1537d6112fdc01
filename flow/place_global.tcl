# ============================================================================
# place_global.tcl : read registers, clock gates and global placement
# ============================================================================

source flow/common.tcl
load_stage 2_scan_replace
read_timing_views
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
flow_hook place_global_read

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($floor_halo_um * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ============================================================================
# Rows and band
# ============================================================================
set north_bottom {}
set south_top    {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq $floor_south_orient} {
    lappend south_top [$box yMax]
  } else {
    lappend north_bottom [$box yMin]
  }
}
set band_bottom [expr {[tcl::mathfunc::max {*}$south_top] + $halo}]
set band_top    [expr {[tcl::mathfunc::min {*}$north_bottom] - $halo}]
set band_centre [expr {($band_bottom + $band_top) / 2}]

# Row segments that hold y, and the fixed cells in them
proc rows_at {y} {
  set found {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      lappend found $row
    }
  }
  return $found
}

# The nearest whole row below (or above) a line, as a y inside that row
proc row_beside {line direction} {
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$direction eq "below" && [$box yMax] <= $line} {
      if {$best eq "" || [$box yMin] > $best} { set best [$box yMin] }
    } elseif {$direction eq "above" && [$box yMin] >= $line} {
      if {$best eq "" || [$box yMin] < $best} { set best [$box yMin] }
    }
  }
  if {$best eq ""} {
    error "place: no row $direction [expr {$line / $::dbu}] um"
  }
  return $best
}

proc occupied {y} {
  set taken {}
  foreach inst [$::block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $taken]
}

# Packs cells, in the order given, into the rows at the y values given,
# each as near its wanted x as the cells before it and the fixed cells
# allow. A cell that would land more than the allowed shift from its place
# goes to the next row.
proc fit {y want width cursor} {
  set x [expr {max($want - $width / 2, $cursor)}]
  set x [expr {(($x + $::site_width - 1) / $::site_width) * $::site_width}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $::taken($y) {
      lassign $span low high
      if {$x < $high && $low < $x + $width} {
        set x [expr {(($high + $::site_width - 1) / $::site_width) * $::site_width}]
        set moved 1
      }
    }
  }
  foreach row [rows_at $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x + $width <= [$box xMax]} {
      return [list $x [$box yMin] [$row getOrient]]
    }
  }
  return {}
}

proc pack_rows {lines cells shift} {
  foreach y $lines {
    set ::taken($y) [occupied $y]
    set cursor($y) -1
  }
  foreach {inst want} $cells {
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y $lines {
      set spot [fit $y $want $width $cursor($y)]
      if {$spot eq ""} continue
      if {$best eq "" || [lindex $spot 0] < [lindex $best 0]} {
        set best [concat $spot $y]
      }
      if {[lindex $spot 0] - $want <= $shift} break
    }
    if {$best eq ""} {
      error "place: no room for [$inst getName] near [expr {$want / $::dbu}] um"
    }
    lassign $best x row_y orient line
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend ::taken($line) [list $x [expr {$x + $width}]]
    set cursor($line) [expr {$x + $width}]
  }
}

# Row lines outward from a first row
proc rows_from {y direction count} {
  set lines [list $y]
  for {set index 1} {$index < $count} {incr index} {
    set box [[lindex [rows_at [lindex $lines end]] 0] getBBox]
    if {$direction eq "below"} {
      lappend lines [row_beside [$box yMin] below]
    } else {
      lappend lines [row_beside [$box yMax] above]
    }
  }
  return $lines
}

# ============================================================================
# Read registers
# ============================================================================
# Each dout_q bit sits in the first free row beside its macro's dout0 pin,
# because the macro drives dout after the falling edge and the register
# has half a cycle left.
set register_count 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set wrapper [string map {.u_sram ""} [$macro getName]]
  set box [$macro getBBox]
  if {[$macro getOrient] eq $floor_south_orient} {
    set lines [rows_from [row_beside [expr {[$box yMax] + $halo}] above] above 3]
  } else {
    set lines [rows_from [row_beside [expr {[$box yMin] - $halo}] below] below 3]
  }
  set wanted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "$wrapper.dout_q" $name] != 0} continue
    if {![regexp {dout_q\\?\[(\d+)\\?\]} $name -> bit]} {
      error "place: cannot read the bit of $name"
    }
    set pin [$macro findITerm "dout0\[$bit\]"]
    if {$pin eq "NULL"} {
      error "place: [$macro getName] has no pin dout0\[$bit\]"
    }
    set pin_box [$pin getBBox]
    lappend wanted [list $inst [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  }
  if {[llength $wanted] == 0} {
    error "place: no read register found for [$macro getName]"
  }
  set cells {}
  foreach pair [lsort -integer -index 1 $wanted] {
    lappend cells {*}$pair
  }
  pack_rows $lines $cells [expr {round($place_dout_shift_um * $dbu)}]
  incr register_count [llength $wanted]
}
puts "place: $register_count read registers beside their macros"

# ============================================================================
# Clock gates
# ============================================================================
# The gates sit on the band's centre line under their own column, so the
# trunk along that line reaches each one without a detour.
set column_x {}
foreach macro [$block getInsts] {
  if {[regexp {^g_bank\\?\[(\d+)\\?\]\.bank_a\.u_sram$} [$macro getName] -> column]} {
    set box [$macro getBBox]
    lappend column_x $column [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
array set column_centre $column_x
set lane_count 0
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_gate\.u_cell$} [$inst getName] -> lane]} {
    set lane_count [expr {max($lane_count, $lane + 1)}]
  }
}
# Lane l's gate stands in the middle of its slot, which regions.tcl lays
# out the same way: equal slots between the west region and the metric
# macro's halo.
set metric_west {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] eq $metric_master} {
    set metric_west [[$macro getBBox] xMin]
  }
}
set lanes_west [expr {[[$block getCoreArea] xMin] + round($region_west_um * $dbu)}]
set lane_slot  [expr {($metric_west - $halo - $lanes_west) / double(max($lane_count, 1))}]

set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_bank\\?\[(\d+)\\?\]\.bank_([ab])\.u_gate\.u_cell$} $name -> column bank]} {
    set offset [expr {$bank eq "a" ? -1 : 1}]
    lappend gates [list $inst [expr {$column_centre($column) + $offset * 12 * $site_width}]]
  } elseif {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_gate\.u_cell$} $name -> lane]} {
    lappend gates [list $inst [expr {round($lanes_west + ($lane + 0.5) * $lane_slot)}]]
  } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
    puts "place: clock gate $name belongs to no lane or column, left to the placer"
  }
}
set cells {}
foreach pair [lsort -integer -index 1 $gates] {
  lappend cells {*}$pair
}
pack_rows [rows_from [row_beside $band_centre above] above 2] $cells [expr {round($place_gate_shift_um * $dbu)}]
puts "place: [llength $gates] clock gates on the band's centre line"

# ============================================================================
# Global placement
# ============================================================================
# Each unit is held to its region. The placer keeps new cells of no group
# out of every region, so it leaves the netlist alone, and the regions go
# once it is done: the repair of the next stage buffers the nets for these
# places, and its buffers and the clock tree's stand beside their nets.
set options [list -density $place_density]
if {$place_timing_driven} {
  lappend options -timing_driven
}
if {$place_routability_driven} {
  lappend options -routability_driven
}
source flow/regions.tcl
global_placement {*}$options -keep_resize_below_overflow 0
set member_names [dict map {region insts} $members {lmap inst $insts {$inst getName}}]

foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Legal places, so that the chains are stitched by the cells' final rows
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $place_pad_conb_sites -right $place_pad_conb_sites
legalize

# Share of each unit's cells that stayed in its box
set report [open $report_dir/regions.rpt a]
foreach region [lsort [dict keys $boxes]] {
  lassign [dict get $boxes $region] llx lly urx ury
  set inside 0
  set insts {}
  foreach name [dict get $member_names $region] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  foreach inst $insts {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      incr inside
    }
  }
  puts $report [format "legal: %-8s %6.2f %% of %d cells inside" $region \
    [expr {100.0 * $inside / [llength $insts]}] [llength $insts]]
}
close $report

estimate_parasitics -placement
report_worst_slack -max -digits 3
flow_hook place_global_done
save_stage 3_place_global
