# ============================================================================
# regions.tcl : placement regions of the units along the band
# ============================================================================

source flow/region_boxes.tcl

# A bank wrapper's own registers join the lane region under its macro's
# middle, beside the read registers.
set column_region [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^g_bank\\?\[(\d+)\\?\]\.bank_a\.u_sram$} [$inst getName] -> column]} continue
  set box [$inst getBBox]
  set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict for {region area} $boxes {
    lassign $area llx lly urx ury
    if {[string match lane_* $region] && $middle >= $llx && $middle < $urx} {
      dict set column_region $column $region
    }
  }
}

# ============================================================================
# Members by name
# ============================================================================
# Only registers and instantiated cells keep their unit's name in the flat
# netlist. Each unit's group is seeded with them, and the logic is added
# below from their input cones.
proc region_of {name} {
  global region_patterns
  foreach {pattern region width} $region_patterns {
    if {[regexp -- $pattern $name -> index]} {
      if {$region eq "column"} {
        set column [expr {($index / $width) % [dict size $::column_region]}]
        return [dict get $::column_region $column]
      }
      if {$index ne ""} {
        set index [expr {$index / $width}]
      }
      return [string map [list @ $index] $region]
    }
  }
  return ""
}

# The core reset synchronizer and its test bypass stand in the middle
# lane, so that the reset tree reaches both ends of the band in half its
# length; in shift mode the bypass carries the pin's reset straight into
# that tree.
set middle_lane lane_[expr {$lane_count / 2}]

# The register file of axi_regs is in the core domain and stands with its
# readers and status sources at the east end, so that only the AXI
# channel's few words cross the band, not every setting and status field.
# Each unit's pattern, the region with @ for the lane, and the bits that
# one lane takes of the captured index, or column for a bank's column. The replay bus's broadcast stages
# are flat vectors, eight bits a lane for the samples.
set region_patterns {
  {^g_lane\\?\[(\d+)\\?\]\.u_lane\.}                    lane_@  1
  {^u_search_ctrl\.lane_freq\\?\[(\d+)\\?\]}              lane_@  32
  {^u_search_ctrl\.lane_en\\?\[(\d+)\\?\]}                lane_@  1
  {^u_capture_ctrl\.ram_addr\\?\[(\d+)\\?\]}              column  9
  {^u_capture_ctrl\.ram_(?:csb|web|gate_en)\\?\[(\d+)\\?\]}  column  1
  {^u_replay_bus\.lane_(?:valid|first|last)\\?\[(\d+)\\?\]}  lane_@  1
  {^u_replay_bus\.lane_(?:i|q)\\?\[(\d+)\\?\]}             lane_@  8
  {^g_bank\\?\[(\d+)\\?\]\.}                          column  1
  {^u_track_loop\.()}                                  corner  1
  {^u_axi_regs\.u_channel\.()}                         west    1
  {^u_axi_regs\.u_registers\.()}                       east    1
  {^u_axi_rst\.()}                                     west    1
  {^u_search_ctrl\.()}                                 east    1
  {^u_sample_cdc\.()}                                  east    1
  {^u_capture_ctrl\.()}                                east    1
  {^u_ddc_rst\.()}                                     east    1
}
lappend region_patterns {^u_core_rst\.()} $middle_lane 1

# Fixed cells (the read registers and the clock gates) stay where they are.
set members [dict create]
set member_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set region [region_of [$inst getName]]
  if {$region eq ""} continue
  dict lappend members $region $inst
  dict set member_of $inst $region
}

# The soft-symbol registers drive the south pins through buffers at most.
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    switch -- [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}
foreach bterm [$block getBTerms] {
  if {![string match sym_* [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver isFixed]} break
    if {![dict exists $member_of $driver]} {
      dict lappend members corner $driver
      dict set member_of $driver corner
    }
    if {![is_repeater [$driver getMaster]]} break
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}

# ============================================================================
# Logic by input cone
# ============================================================================
# A cell without a unit name joins the unit whose registers its output
# reaches alone. Cells that feed several units, and the nets of clocks,
# resets and scan, stay free for the placer.
proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK CLK_N GATE GATE_N}} { return 1 }
  }
  return 0
}

# The replay bus's first stage takes one sample from every bank's read
# word. Its select tree stays out of the cones, so that the tree's cells
# join their banks' columns by their neighbours below, and one sample, not
# all eight words, runs along the band to the first lane.
set cone_skip {^u_replay_bus\.lane_(?:i|q)\\?\[[0-7]\\?\]}

set reached [dict create]
dict for {region insts} $members {
  set queue {}
  foreach inst $insts {
    if {[regexp -- $cone_skip [$inst getName]]} continue
    lappend queue $inst
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getITermCount] > $region_cone_fanout} continue
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} continue
          set driver [$other getInst]
          if {[dict exists $seen $driver] || [dict exists $member_of $driver]} continue
          if {[$driver isFixed] || [is_sequential $driver]} continue
          dict set seen $driver 1
          dict lappend reached $driver $region
          lappend next $driver
        }
      }
    }
    set queue $next
  }
}
set shared {}
dict for {inst regions} $reached {
  if {[llength $regions] == 1} {
    dict lappend members [lindex $regions 0] $inst
    dict set member_of $inst [lindex $regions 0]
  } else {
    lappend shared $inst
  }
}

# ============================================================================
# Remaining cells by their neighbours
# ============================================================================
# The placer keeps free cells out of every region, and the regions cover
# the band and the south-east corner, so each remaining cell joins the
# region that most of its neighbours are in: the cells shared by several
# cones, tie cells and the buffers of wide nets.
set free {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $member_of $inst]} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  lappend free $inst
}
# Wide nets such as a select line vote only where a cell has no other
# neighbour, so that they do not pull a whole select tree to one unit.
proc neighbour_votes {inst max_pins} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$max_pins > 0 && [$net getITermCount] > $max_pins} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $::member_of $neighbour]} {
        dict incr votes [dict get $::member_of $neighbour]
      }
    }
  }
  return $votes
}
for {set round 0} {$round < 8 && [llength $free] > 0} {incr round} {
  set left {}
  set joined {}
  foreach inst $free {
    set votes [neighbour_votes $inst $region_cone_fanout]
    if {[dict size $votes] == 0} {
      set votes [neighbour_votes $inst 0]
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
    lappend joined $inst [lindex $ranked 0]
  }
  foreach {inst region} $joined {
    dict lappend members $region $inst
    dict set member_of $inst $region
  }
  set free $left
}

set report [open $report_dir/regions.rpt w]
puts $report "# generated by flow/regions.tcl"
puts $report [format "%-8s %9s %9s %9s %9s %7s %11s %11s %7s" region llx lly urx ury cells \
  "area um2" "box um2" density]
foreach region [lsort [dict keys $boxes]] {
  if {![dict exists $members $region]} {
    error "regions: no cell found for region $region"
  }
  lassign [dict get $boxes $region] llx lly urx ury
  set snapped [list [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]]
  set db_region [odb::dbRegion_create $block $region]
  $db_region setRegionType $region_type
  odb::dbBox_create $db_region {*}$snapped
  set group [odb::dbGroup_create $db_region $region]
  set area 0.0
  foreach inst [dict get $members $region] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set box_area [expr {($urx - $llx) * ($ury - $lly)}]
  set density [expr {$area / $box_area}]
  puts $report [format "%-8s %9.2f %9.2f %9.2f %9.2f %7d %11.0f %11.0f %7.3f" $region $llx $lly $urx $ury \
    [llength [dict get $members $region]] $area $box_area $density]
  if {$density > $region_max_density} {
    close $report
    error [format "regions: %s holds %.0f um2 in %.0f um2, over %.2f" $region $area $box_area $region_max_density]
  }
}
puts $report "cells in the cones of several regions: [llength $shared]"
puts $report "cells joined to no region: [llength $free]"
close $report
puts "regions: [dict size $boxes] regions, [llength $free] cells in none, see $report_dir/regions.rpt"
