# ============================================================================
# eco.tcl : soft symbols to the east edge on the routed base
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
source flow/antenna.tcl
# The 90 MHz grade names its own settings file, which sources this one.
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
} else {
  source eco/settings.tcl
}

file mkdir $eco_dir $eco_report_dir
read_db $eco_base_odb
read_corner_views
set timing_sdc $eco_sdc
read_constraints_after_tree
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $place_pad_conb_sites -right $place_pad_conb_sites
flow_hook eco_read

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
remove_fillers

# ============================================================================
# Base state
# ============================================================================
# Fill and taps are left out of every count.
proc counted {inst} {
  set name [[$inst getMaster] getName]
  return [expr {![string match *__fill_* $name] && ![string match *tapvpwrvgnd* $name]}]
}
set base [dict create]
foreach inst [$block getInsts] {
  if {[counted $inst]} {
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# ============================================================================
# Clock tree held
# ============================================================================
# Every cell and net from the clock pins down to the register and macro
# clock pins keeps its size, place and wiring.
set clock_cells {}
set clock_nets {}
set queue [lmap name {core_clk axi_aclk ddc_clk} {[$block findBTerm $name] getNet}]
while {[llength $queue] > 0} {
  set next {}
  foreach net $queue {
    if {[lsearch -exact $clock_nets $net] >= 0} continue
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
      set is_gate [string match *dlclkp* [$master getName]]
      set inputs 0
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { incr inputs }
      }
      # Registers end the tree; buffers, inverters and clock gates carry it on
      if {!$is_gate && $inputs != 1} continue
      if {$is_gate && [[$iterm getMTerm] getName] ne "CLK"} continue
      lappend clock_cells $inst
      foreach pin $outputs {
        lappend next [$pin getNet]
      }
    }
  }
  set queue $next
}
set clock_cells [lsort -unique $clock_cells]
set_dont_touch $clock_cells
set_dont_touch $clock_nets
puts [format "eco: %d clock cells and %d clock nets held" [llength $clock_cells] [llength $clock_nets]]

# ============================================================================
# Pins
# ============================================================================
# The order file lists the moved pins by edge. The pins take met3 tracks
# spread evenly over their span, south to north.
set die [$block getDieArea]
set track_layer [[ord::get_db_tech] findLayer $floor_pin_layer_h]
set track_y [[$block findTrackGrid $track_layer] getGridY]
proc nearest_track {y} {
  set best {}
  foreach track $::track_y {
    if {$best eq "" || abs($track - $y) < abs($best - $y)} {
      set best $track
    }
  }
  return $best
}

set moved_pins {}
set file [open $eco_pin_order]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set words [regexp -all -inline {\S+} $line]
  lassign $words edge span
  if {$edge ne "east" || $span ne "symbol_east"} {
    error "eco: $eco_pin_order names $edge $span, where only east symbol_east is planned"
  }
  foreach word [lrange $words 2 end] {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $word -> bus from to]} {
      set step [expr {$from > $to ? -1 : 1}]
      for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend moved_pins "$bus\[$bit\]"
      }
    } else {
      lappend moved_pins $word
    }
  }
}
close $file

set span_low  [expr {[$die yMin] + round($eco_pin_span_low_um * $dbu)}]
set span_high [expr {[$die yMin] + round($eco_pin_span_high_um * $dbu)}]
set pitch [expr {($span_high - $span_low) / double(max(1, [llength $moved_pins] - 1))}]
set pin_x [expr {([$die xMax] - $eco_pin_depth_um * $dbu / 2) / double($dbu)}]
set index 0
set pin_places [dict create]
foreach name $moved_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: $name of $eco_pin_order is no port"
  }
  set y [nearest_track [expr {round($span_low + $index * $pitch)}]]
  place_pin -pin_name $name -layer $floor_pin_layer_h -location [list $pin_x [expr {double($y) / $dbu}]] \
    -pin_size [list $eco_pin_depth_um $eco_pin_width_um]
  dict set pin_places $name $y
  incr index
}
puts "eco: [llength $moved_pins] pins on the east edge"

# ============================================================================
# Port buffers beside the new pins
# ============================================================================
set touched_nets {}
set port_buffers {}
foreach name $moved_pins {
  set net [[$block findBTerm $name] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![is_buffer_master [$driver getMaster]]} {
    error "eco: $name is driven by no port buffer"
  }
  set width [[$driver getMaster] getWidth]
  $driver setLocation [expr {[$die xMax] - round($eco_buffer_inset_um * $dbu) - $width}] \
    [dict get $pin_places $name]
  $driver setPlacementStatus PLACED
  lappend port_buffers $driver
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend touched_nets [$iterm getNet]
    }
  }
}

# A buffer that now drives a moved port buffer from far away breaks the
# slew limit on the longer wire, so it takes a stronger size.
set upsize_master [[ord::get_db] findMaster $eco_upsize_cell]
foreach buffer [lrange $port_buffers 0 end] {
  set input_net ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
  }
  if {$input_net eq "" || $input_net eq "NULL"} continue
  foreach iterm [$input_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set source [$iterm getInst]
    if {![is_buffer_master [$source getMaster]] || [$source isDoNotTouch]} continue
    set from [$source getBBox]
    set to   [$buffer getBBox]
    set distance [expr {(abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) / double($dbu)}]
    if {$distance < $eco_upsize_um} continue
    if {[[$source getMaster] getWidth] >= [$upsize_master getWidth]} continue
    puts [format "eco: %s (%s) drives %s over %.0f um, resized to %s" [$source getName] \
      [[$source getMaster] getName] [$buffer getName] $distance $eco_upsize_cell]
    $source swapMaster $upsize_master
    lappend port_buffers $source
    foreach other [$source getITerms] {
      if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
        lappend touched_nets [$other getNet]
      }
    }
  }
}

# Only the moved and resized buffers are legalized
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $port_buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Route the moved nets
# ============================================================================
global_route -start_incremental
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_thread_count $route_detail_threads
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set_thread_count $thread_count

# ============================================================================
# Repair on extracted wires
# ============================================================================
set_thread_count $route_detail_threads
repair_routed
set_thread_count $thread_count
fix_antennas $eco_dir/antenna_check eco_antenna_diode

# ============================================================================
# Fill, checks and changes
# ============================================================================
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {![counted $inst]} continue
  set master [$inst getMaster]
  set name [$inst getName]
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  lassign [dict get $base $name] base_master base_location
  dict unset base $name
  if {$base_master ne [$master getName]} {
    incr resized
  } elseif {$base_location ne [$inst getLocation]} {
    incr moved
  }
}
set removed [dict size $base]
set cells 0
foreach inst [$block getInsts] {
  if {[counted $inst]} {
    incr cells
  }
}
set changed [expr {$added + $resized + $moved + $removed}]
set report [open $eco_report_dir/eco_changes.rpt w]
puts $report "# generated by eco/eco.tcl"
foreach {label value} [list added $added resized $resized moved $moved removed $removed changed $changed \
    "instances, fill and taps excluded" $cells] {
  puts $report [format "%-26s %8d" $label $value]
}
puts $report [format "%-26s %8.2f %%" "changed share" [expr {100.0 * $changed / $cells}]]
close $report
puts "eco: $added added, $resized resized, $moved moved, $removed removed of $cells instances"
if {$changed > $eco_max_changed_share * $cells} {
  error "eco: $changed changed instances, over [expr {100 * $eco_max_changed_share}] % of $cells"
}

# ============================================================================
# Database and parasitics
# ============================================================================
flow_hook eco_done
write_db      $eco_dir/6_final.odb
write_def     $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
foreach {corner rules} [list slow $rcx_slow fast $rcx_fast typical $rcx_typical] {
  extract_parasitics -ext_model_file $rules
  write_spef $eco_dir/6_final_$corner.spef
}
read_spef -corner slow $eco_dir/6_final_slow.spef
read_spef -corner fast $eco_dir/6_final_fast.spef
set report_dir $eco_report_dir
report_corners eco_final
