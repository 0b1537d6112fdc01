# ============================================================================
# region_boxes.tcl : unit region boxes along the band
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um  {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ============================================================================
# Band and south-east corner
# ============================================================================
set core [$block getCoreArea]
set region_core_llx [um [$core xMin]]
set region_core_lly [um [$core yMin]]
set region_core_urx [um [$core xMax]]

set north_bottom {}
set south_top    {}
set south_east   {}
set metric_west  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq $metric_master} {
    set metric_west [um [$box xMin]]
  }
  if {[$inst getOrient] eq $floor_south_orient} {
    lappend south_top  [um [$box yMax]]
    lappend south_east [um [$box xMax]]
  } else {
    lappend north_bottom [um [$box yMin]]
  }
}
set region_band_bottom [expr {[tcl::mathfunc::max {*}$south_top] + $floor_halo_um}]
set region_band_top    [expr {[tcl::mathfunc::min {*}$north_bottom] - $floor_halo_um}]
set region_east_x      [expr {$metric_west - $floor_halo_um}]
set region_corner_x    [expr {[tcl::mathfunc::max {*}$south_east] + $floor_halo_um}]

# ============================================================================
# Region boxes
# ============================================================================
# The lanes share the band between axi_regs in the west and the units
# under the metric macro in the east, one equal slot each, in lane order.
# Each box spans the whole band, so the trunk and the gates on its centre
# line lie inside it.
set lane_count 0
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
    set lane_count [expr {max($lane_count, $lane + 1)}]
  }
}
set west_urx  [expr {$region_core_llx + $region_west_um}]
set lane_step [expr {($region_east_x - $west_urx) / double($lane_count)}]

set boxes [dict create]
dict set boxes west   [list $region_core_llx $region_band_bottom $west_urx $region_band_top]
dict set boxes east   [list $region_east_x $region_band_bottom $region_core_urx $region_band_top]
dict set boxes corner [list $region_corner_x $region_core_lly $region_core_urx \
  [expr {$region_band_bottom - $floor_halo_um}]]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  dict set boxes lane_$lane [list [expr {$west_urx + $lane * $lane_step}] $region_band_bottom \
    [expr {$west_urx + ($lane + 1) * $lane_step}] $region_band_top]
}
