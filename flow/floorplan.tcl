# ============================================================================
# floorplan.tcl : outline, macros, rows, blockages, pins and taps
# ============================================================================

source flow/common.tcl
set netlist $::env(FLOW_NETLIST)

read_physical_views
read_timing_views
read_verilog $netlist
link_design $design_top
read_constraints
check_constraints $report_dir/floorplan_check_setup.rpt
flow_hook floorplan_read

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um  {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ============================================================================
# Macros by query
# ============================================================================
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

set north_banks [find_macros $bank_master {g_bank*bank_a.u_sram}]
set south_banks [find_macros $bank_master {g_bank*bank_b.u_sram}]
set metric      [find_macros $metric_master {u_metric.u_sram}]
if {[llength $north_banks] != 4 || [llength $south_banks] != 4 || [llength $metric] != 1} {
  error "floorplan: expected 4 + 4 banks and one metric macro, found\
    [llength $north_banks] + [llength $south_banks] and [llength $metric]"
}

set bank_view     [[ord::get_db] findMaster $bank_master]
set metric_view   [[ord::get_db] findMaster $metric_master]
set bank_width    [um [$bank_view getWidth]]
set bank_height   [um [$bank_view getHeight]]
set metric_width  [um [$metric_view getWidth]]
set metric_height [um [$metric_view getHeight]]

# ============================================================================
# Cell area after scan replacement
# ============================================================================
array set twin $scan_twins
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  set name [$master getName]
  if {[info exists twin($name)]} {
    set master [[ord::get_db] findMaster $twin($name)]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ============================================================================
# Outline
# ============================================================================
set site        [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]

proc snap_up   {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

# Smallest lift that puts a top edge just above the macro grid
proc grid_lift {top} {
  set grid $::floor_macro_grid_um
  set over [expr {fmod($top - $::floor_macro_top_offset_um, $grid)}]
  if {$over < 0} { set over [expr {$over + $grid}] }
  if {$over < 1e-6} { return 0.0 }
  return [expr {$grid - $over}]
}

set core_llx $floor_core_space_x_um
set core_lly $floor_core_space_y_um
set core_width [snap_up [expr {2 * $floor_margin_um + 4 * $bank_width \
  + 4 * $floor_gap_um + $metric_width}] $site_width]
set core_urx [expr {$core_llx + $core_width}]

set south_y [expr {$core_lly + $floor_channel_um}]
set south_y [expr {$south_y + [grid_lift [expr {$south_y + $bank_height}]]}]
set band_bottom [expr {$south_y + $bank_height + $floor_halo_um}]

set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [snap_down [expr {$core_llx + $floor_margin_um \
    + $column * ($bank_width + $floor_gap_um)}] $site_width]
}
set metric_x [snap_down [expr {[lindex $column_x 3] + $bank_width + $floor_gap_um}] $site_width]
set east_x   [expr {[lindex $column_x 3] + $bank_width + $floor_halo_um}]
set east_area [expr {($core_urx - $east_x) * ($band_bottom - $core_lly)}]

set target_free [expr {$cell_area / $floor_utilization}]
set band_derived [expr {($target_free - $east_area) / $core_width}]

# Free row area for a band, counting whole rows only, since cut_rows drops
# every row that touches a halo.
proc free_rows {band} {
  global core_lly core_width core_urx east_x band_bottom row_height
  set band_top [expr {$band_bottom + $band}]
  set first    [expr {int(ceil(($band_bottom - $core_lly) / $row_height - 1e-9))}]
  set last     [expr {int(floor(($band_top - $core_lly) / $row_height + 1e-9))}]
  set area [expr {($last - $first) * $row_height * $core_width}]
  set area [expr {$area + $first * $row_height * ($core_urx - $east_x)}]
  return $area
}

# The north row's top edge must land on the macro grid, so the band takes
# the grid step nearest the target utilization.
set grid $floor_macro_grid_um
set fixed [expr {$band_bottom + $floor_halo_um + $bank_height}]
if {$floor_band_um eq "derive"} {
  set step [expr {round(($fixed + $band_derived - $floor_macro_top_offset_um) / $grid)}]
  set best {}
  for {set k [expr {$step - 3}]} {$k <= $step + 3} {incr k} {
    set candidate [expr {$k * $grid + $floor_macro_top_offset_um - $fixed}]
    set miss [expr {abs($cell_area / [free_rows $candidate] - $floor_utilization)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $candidate $miss]
    }
  }
  set band [lindex $best 0]
} else {
  set band [expr {$floor_band_um + [grid_lift [expr {$fixed + $floor_band_um}]]}]
}
set north_y [expr {$band_bottom + $band + $floor_halo_um}]
set band_top [expr {$band_bottom + $band}]
set metric_y [expr {$north_y + [grid_lift [expr {$north_y + $metric_height}]]}]
set north_top [expr {$north_y + $bank_height}]

set core_height [snap_up [expr {$north_top + $floor_channel_um - $core_lly}] $row_height]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $floor_core_space_x_um}]
set die_ury  [expr {$core_ury + $floor_core_space_y_um}]

initialize_floorplan -site unithd \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/make_tracks.tcl

# ============================================================================
# Macro placement
# ============================================================================
for {set column 0} {$column < 4} {incr column} {
  place_macro -macro_name [[lindex $north_banks $column] getName] \
    -location [list [lindex $column_x $column] $north_y] -orientation $floor_north_orient -exact
  place_macro -macro_name [[lindex $south_banks $column] getName] \
    -location [list [lindex $column_x $column] $south_y] -orientation $floor_south_orient -exact
}
place_macro -macro_name [$metric getName] \
  -location [list $metric_x $metric_y] -orientation $floor_north_orient -exact

set macros [concat $north_banks $south_banks $metric]
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Rows and taps
# ============================================================================
tapcell -distance $tap_distance_um -tapcell_master $tap_master \
  -halo_width_x $floor_halo_um -halo_width_y $floor_halo_um

# ============================================================================
# Soft blockages
# ============================================================================
# The gaps, margins and channels carry the port-1 tie-offs and the sample
# pins' wires, so the placer keeps logic out of them and their mouths.
set keepouts {}
proc keep_out {name llx lly urx ury} {
  if {$urx - $llx < 0.01 || $ury - $lly < 0.01} {
    return
  }
  create_blockage -region [list $llx $lly $urx $ury] -soft
  lappend ::keepouts [list $name $llx $lly $urx $ury]
}

set north_edges {}
foreach inst [concat $north_banks $metric] {
  set box [$inst getBBox]
  lappend north_edges [list [um [$box xMin]] [um [$box xMax]]]
}
set south_edges {}
foreach inst $south_banks {
  set box [$inst getBBox]
  lappend south_edges [list [um [$box xMin]] [um [$box xMax]]]
}
set metric_box [$metric getBBox]

keep_out north_channel $core_llx $north_top $core_urx $core_ury
keep_out north_west_margin $core_llx $band_top [lindex $north_edges 0 0] $north_top
for {set index 0} {$index < 4} {incr index} {
  keep_out north_gap_$index [lindex $north_edges $index 1] $band_top \
    [lindex $north_edges [expr {$index + 1}] 0] $north_top
}
keep_out north_east_margin [lindex $north_edges 4 1] $band_top $core_urx $north_top
keep_out metric_channel [um [$metric_box xMin]] [um [$metric_box yMax]] \
  [um [$metric_box xMax]] $north_top
keep_out metric_sill [um [$metric_box xMin]] $band_top [um [$metric_box xMax]] \
  [expr {[um [$metric_box yMin]] - $floor_halo_um}]

set south_channel_east [expr {[lindex $south_edges 3 1] + $floor_halo_um}]
keep_out south_channel $core_llx $core_lly $south_channel_east $south_y
keep_out south_west_margin $core_llx $south_y [lindex $south_edges 0 0] $band_bottom
for {set index 0} {$index < 3} {incr index} {
  keep_out south_gap_$index [lindex $south_edges $index 1] $south_y \
    [lindex $south_edges [expr {$index + 1}] 0] $band_bottom
}

# ============================================================================
# Pins
# ============================================================================
proc expand_bus {word} {
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $word -> base from to]} {
    set bits {}
    set step [expr {$from > $to ? -1 : 1}]
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
      lappend bits "$base\[$bit\]"
    }
    return $bits
  }
  return [list $word]
}

array set spans [list \
  sample_gap [list top   [expr {[lindex $north_edges 3 1] + 5}] [expr {[lindex $north_edges 4 0] - 5}]] \
  symbol_end [list bottom [expr {$die_urx - $floor_symbol_span_um + 5}] [expr {$die_urx - 5}]] \
  band       [list left  [expr {$band_bottom + 5}] [expr {$band_top - 5}]] \
]

# A grade that must keep another grade's west pins holds the group to the
# same tracks
if {[info exists floor_band_pin_span_um]} {
  set spans(band) [list left {*}$floor_band_pin_span_um]
}

set pin_file [open $floor_pin_order]
set placed_pins {}
while {[gets $pin_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  lassign $words edge span
  if {![info exists spans($span)]} {
    error "pins: unknown span $span in $floor_pin_order"
  }
  lassign $spans($span) side low high
  set names {}
  foreach word [lrange $words 2 end] {
    foreach name [expand_bus $word] {
      if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $name of $floor_pin_order is no port of $design_top"
      }
      lappend names $name
    }
  }
  set_io_pin_constraint -pin_names $names -region $side:$low-$high -group -order
  set placed_pins [concat $placed_pins $names]
}
close $pin_file

foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no place in $floor_pin_order"
  }
}
place_pins -hor_layers $floor_pin_layer_h -ver_layers $floor_pin_layer_v \
  -min_distance $floor_pin_min_distance -min_distance_in_tracks -corner_avoidance 0

# ============================================================================
# Power grid
# ============================================================================
source flow/pdn.tcl

# ============================================================================
# Checks and reports
# ============================================================================
# Macros must sit inside the core on the manufacturing grid, in their
# planned orientation, apart by their halos and with top edges on grid.
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal 0
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  set want [expr {[lsearch -exact $south_banks $inst] >= 0 ? $floor_south_orient : $floor_north_orient}]
  set problems {}
  if {[$inst getOrient] ne $want} { lappend problems "orientation [$inst getOrient], not $want" }
  if {[$box xMin] < [dbu $core_llx] || [$box yMin] < [dbu $core_lly] \
      || [$box xMax] > [dbu $core_urx] || [$box yMax] > [dbu $core_ury]} {
    lappend problems "outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend problems "off the manufacturing grid" }
  set over [expr {fmod([um [$box yMax]], $floor_macro_grid_um)}]
  if {$over < 0.8 || $over > 1.5} { lappend problems "top edge [format %.2f $over] um above the macro grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "not fixed" }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set halo [dbu $floor_halo_um]
    if {[$box xMin] < [$other_box xMax] + $halo && [$other_box xMin] < [$box xMax] + $halo
        && [$box yMin] < [$other_box yMax] + $halo && [$other_box yMin] < [$box yMax] + $halo} {
      lappend problems "within its halo of [$other getName]"
    }
  }
  foreach problem $problems {
    puts "macro: $name $problem"
    incr illegal
  }
}
if {$illegal > 0} {
  error "floorplan: $illegal macro placement faults"
}

# Row area outside the soft blockages
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set llx [um [$box xMin]]
  set lly [um [$box yMin]]
  set urx [um [$box xMax]]
  set ury [um [$box yMax]]
  set area [expr {($urx - $llx) * ($ury - $lly)}]
  foreach keepout $keepouts {
    lassign $keepout name kllx klly kurx kury
    set width  [expr {min($urx, $kurx) - max($llx, $kllx)}]
    set height [expr {min($ury, $kury) - max($lly, $klly)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area - $width * $height}]
    }
  }
  set row_area [expr {$row_area + $area}]
}
set utilization [expr {$cell_area / $row_area}]

set report [open $report_dir/floorplan_band.rpt w]
puts $report "# generated by flow/floorplan.tcl"
puts $report [format "%-34s %12.2f um2" "cell area after scan replacement" $cell_area]
puts $report [format "%-34s %12d" "flops replaced" $flop_count]
puts $report [format "%-34s %12.4f" "target utilization" $floor_utilization]
puts $report [format "%-34s %12.2f um2" "free area for the target" $target_free]
puts $report [format "%-34s %12.2f um2" "south-east region" $east_area]
puts $report [format "%-34s %12.2f um" "core width" $core_width]
puts $report [format "%-34s %12.2f um" "band derived" $band_derived]
puts $report [format "%-34s %12s" "band setting" $floor_band_um]
puts $report [format "%-34s %12.2f um" "band on the macro grid" $band]
puts $report [format "%-34s %12.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-34s %12.2f x %.2f um" "die" $die_urx $die_ury]
puts $report [format "%-34s %12.2f um2" "row area outside keep-outs" $row_area]
puts $report [format "%-34s %12.4f" "utilization" $utilization]
close $report
puts [format "floorplan: band %.2f um, core %.2f x %.2f um, utilization %.4f" \
  $band $core_width $core_height $utilization]

check_supplies
check_power_grid -net $pdn_power_net -floorplanning
check_power_grid -net $pdn_ground_net -floorplanning
flow_hook floorplan_done
save_stage 1_floorplan
