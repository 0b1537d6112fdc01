# ============================================================================
# change.tcl : lock miss change as new cells, all layers
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
source eco/misses_all/settings.tcl
source eco/misses/map.tcl

file mkdir $all_out $all_report_dir
read_db $all_start_odb
read_corner_views
set timing_sdc $all_sdc
read_constraints_after_tree
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage_start [clock seconds]
global_route -start_incremental

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "misses_all: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "misses_all: $inst_name/$pin is on no net"
  }
  return [$iterm getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc new_inst {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "misses_all: no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "misses_all: instance $name exists already"
  }
  return [odb::dbInst_create $::block $master $name]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "misses_all: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

set changed {}
proc touch {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return
  }
  if {[lsearch -exact $::changed $net] < 0} {
    lappend ::changed $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "misses_all: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  touch $old
  # The ECO revision holds its clock nets dont_touch
  set held {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held $other
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach other $held {
    $other setDoNotTouch 1
  }
  touch $net
}

# ============================================================================
# Start state
# ============================================================================
# Every cell's master, place and orientation, against which the moved and
# resized cells are reported, and the fill, which is put back after.
set start_cells [dict create]
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr left }
}
if {$left > 0} {
  error "misses_all: $left fill cells were not removed"
}
puts "misses_all: [llength $fill] fill cells taken out"

set anchors [dict create]
foreach {name inst_name} $misses_anchors {
  dict set anchors $name [center [find_inst $inst_name]]
}
set created {}
set new_flops {}

# ============================================================================
# New spare islands
# ============================================================================
# As the base's islands: data and selects on the island's low tie, clears
# on its high tie, gates and ties dont_touch, flops free.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width  [expr {int(20.0 * $dbu)}]

proc place_in_rows {cells x y} {
  set cursor_x [expr {$x - $::row_width / 2}]
  set cursor_y $y
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$cursor_x + $width > $x + $::row_width / 2} {
      set cursor_x [expr {$x - $::row_width / 2}]
      incr cursor_y $::row_height
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    incr cursor_x $width
  }
}

proc tie_spare {inst high low} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    switch -- [$mterm getName] {
      CLK - SCE - SCD {}
      RESET_B - SET_B {
        $iterm connect $high
        touch $high
      }
      default {
        $iterm connect $low
        touch $low
      }
    }
  }
  if {![is_flop $inst]} {
    $inst setDoNotTouch 1
  }
}

set island_report {}
foreach {region anchor_name offset} $all_islands {
  set prefix spare_${region}_0
  lassign [center [find_inst $anchor_name]] x y
  set x [expr {$x + int([lindex $offset 0] * $dbu)}]
  set y [expr {$y + int([lindex $offset 1] * $dbu)}]
  set tie  [new_inst ${prefix}_tie $spare_tie]
  set high [new_net ${prefix}_high]
  set low  [new_net ${prefix}_low]
  [$tie findITerm HI] connect $high
  [$tie findITerm LO] connect $low
  set cells [list $tie]
  foreach {master_name count} [concat $spare_island $all_island_extra] {
    set kind [string map {sky130_fd_sc_hd__ ""} $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [new_inst ${prefix}_${kind}_$index $master_name]
      tie_spare $inst $high $low
      lappend cells $inst
      if {[is_flop $inst]} {
        lappend new_flops $inst
      }
    }
  }
  $tie setDoNotTouch 1
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  place_in_rows $cells $x $y
  lappend created {*}$cells
  lappend island_report [list $prefix $anchor_name $cells]
}

# Stronger buffers beside the tie cell of every east and corner island
set strong {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\w+)_(\d+)_tie$} [$inst getName] -> region number]} continue
  if {$region ni $all_strong_regions} continue
  set prefix spare_${region}_$number
  set low [$block findNet ${prefix}_low]
  set high [$block findNet ${prefix}_high]
  if {$low eq "NULL" || $high eq "NULL"} {
    error "misses_all: island $prefix has no tie nets"
  }
  $low setDoNotTouch 0
  $high setDoNotTouch 0
  set cells {}
  foreach {master_name count} $all_strong_cells {
    set kind [string map {sky130_fd_sc_hd__ ""} $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set cell [new_inst ${prefix}_${kind}_$index $master_name]
      tie_spare $cell $high $low
      lappend cells $cell
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  lassign [center $inst] x y
  place_in_rows $cells $x [expr {$y + $row_height}]
  lappend created {*}$cells
  lappend strong {*}$cells
}
puts "misses_all: [llength $created] spare cells added, [llength $strong] of them strong buffers"

# ============================================================================
# Existing signals
# ============================================================================
# A copy is a net of the same polarity behind buffers and inverter pairs;
# the one whose driver lies nearest the point serves.
proc nearest_copy {net point} {
  set best $net
  set best_distance [distance [center [driver_of $net]] $point]
  set queue [list [list $net 0]]
  set seen [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [$master getName] -> kind]} continue
      foreach pin [[$iterm getInst] getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        set next [$pin getNet]
        if {[lsearch -exact $seen $next] >= 0} continue
        lappend seen $next
        set polarity [expr {$inverted ^ [string match *inv $kind]}]
        if {!$polarity} {
          set gap [distance [center [$iterm getInst]] $point]
          if {$gap < $best_distance} {
            set best $next
            set best_distance $gap
          }
        }
        lappend queue [list $next $polarity]
      }
    }
  }
  return $best
}

proc buffer_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {__(buf|clkbuf)_\d+$} [[$driver getMaster] getName]]} {
      return $net
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
}

set nets [dict create]
set reset_roots [dict create]
set signal_points [dict create]
foreach {name query} $misses_signals {
  switch -- [lindex $query 0] {
    pin {
      set net [pin_net [lindex $query 1] [lindex $query 2]]
    }
    net {
      set net [$block findNet [lindex $query 1]]
      if {$net eq "NULL"} {
        error "misses_all: no net [lindex $query 1] for $name"
      }
    }
    copy {
      lassign $query kind inst_name pin anchor
      set net [nearest_copy [pin_net $inst_name $pin] [dict get $anchors $anchor]]
    }
    reset {
      lassign $query kind inst_name pin
      set net [pin_net $inst_name $pin]
      dict set reset_roots $name [buffer_root $net]
    }
    default {
      error "misses_all: signal $name has an unknown query $query"
    }
  }
  dict set nets $name $net
  set driver [driver_of $net]
  if {[lindex $query 0] eq "copy"} {
    dict set signal_points $name [list [dict get $anchors [lindex $query 3]]]
  } elseif {[lindex $query 0] ne "reset" && $driver ne ""} {
    dict set signal_points $name [list [center $driver]]
  }
}
foreach {old new} $misses_splits {
  set points {}
  foreach iterm [[dict get $nets $old] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [center [$iterm getInst]]
    }
  }
  dict set signal_points $new $points
}

# ============================================================================
# Gate list
# ============================================================================
# The function of the metal-only change, each gate now a new cell
set gates {}
proc add_part {part detector} {
  foreach {out kind anchor pins} $part {
    set map [list _X _$detector]
    if {$anchor eq "X"} {
      set anchor $detector
    }
    lappend ::gates [list [string map $map $out] $kind $anchor [string map $map $pins]]
  }
}
foreach detector {t c} {
  add_part $misses_late $detector
}
add_part $misses_carrier_fall c
add_part $misses_register -
foreach detector {t c} {
  add_part $misses_early $detector
}

set users [dict create]
foreach gate $gates {
  lassign $gate out kind anchor pins
  foreach {pin signal} $pins {
    dict lappend users $signal $out
  }
}

# ============================================================================
# New cells and their places
# ============================================================================
# Each gate starts at its anchor and moves, round by round, to the mean
# place of the cells it connects to.
set cells [dict create]
set points [dict create]
foreach gate $gates {
  lassign $gate out kind anchor
  set inst [new_inst $all_prefix$out sky130_fd_sc_hd__$kind]
  dict set cells $out $inst
  dict set points $out [dict get $anchors $anchor]
  lappend created $inst
  if {[is_flop $inst]} {
    lappend new_flops $inst
  }
}

proc gate_points {gate} {
  lassign $gate out kind anchor pins
  set result {}
  foreach {pin signal} $pins {
    if {[dict exists $::points $signal]} {
      lappend result [dict get $::points $signal]
    } elseif {[dict exists $::signal_points $signal]} {
      lappend result {*}[dict get $::signal_points $signal]
    }
  }
  if {[dict exists $::users $out]} {
    foreach user [dict get $::users $out] {
      lappend result [dict get $::points $user]
    }
  }
  if {[dict exists $::signal_points $out]} {
    lappend result {*}[dict get $::signal_points $out]
  }
  return $result
}

proc mean {places fallback} {
  if {[llength $places] == 0} {
    return $fallback
  }
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

for {set round 0} {$round < $all_place_rounds} {incr round} {
  foreach gate $gates {
    lassign $gate out kind anchor
    dict set points $out [mean [gate_points $gate] [dict get $anchors $anchor]]
  }
}

# Tie cells, one for each anchor whose gates hold a constant input
set ties [dict create]
foreach gate $gates {
  lassign $gate out kind anchor pins
  if {"@low" ni $pins || [dict exists $ties $anchor]} continue
  set name [expr {$anchor eq "-" ? "register" : $anchor}]
  set tie [new_inst ${all_prefix}tie_$name $all_tie]
  set low [new_net ${all_prefix}low_$name]
  [$tie findITerm LO] connect $low
  dict set ties $anchor [list $tie $low]
  lappend created $tie
}
dict for {anchor entry} $ties {
  set places {}
  foreach gate $gates {
    lassign $gate out kind gate_anchor pins
    if {$gate_anchor eq $anchor && "@low" in $pins} {
      lappend places [dict get $points $out]
    }
  }
  dict set points tie_$anchor [mean $places [dict get $anchors $anchor]]
}

foreach gate $gates {
  lassign $gate out
  lassign [dict get $points $out] x y
  set inst [dict get $cells $out]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
  $inst setPlacementStatus PLACED
}
dict for {anchor entry} $ties {
  lassign [dict get $points tie_$anchor] x y
  [lindex $entry 0] setLocation $x [expr {$y - $row_height / 2}]
  [lindex $entry 0] setPlacementStatus PLACED
}

# ============================================================================
# Pin access under held wiring
# ============================================================================
# The wiring of release 1.1 stays, so a new cell must not stand under an
# existing li1 or met1 wire or an li1 to met1 or met1 to met2 via: the
# router would find no way onto its pins. A new cell so covered moves to
# the nearest free and open place.
set site [[lindex [$block getRows] 0] getSite]
set row_segments [dict create]
set row_y0 ""
set row_x0 ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$row_y0 eq "" || [$box yMin] < $row_y0} { set row_y0 [$box yMin] }
  if {$row_x0 eq "" || [$box xMin] < $row_x0} { set row_x0 [$box xMin] }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [expr {([$box yMin] - $row_y0) / $row_height}] \
    [list [$box xMin] [$box xMax] [$row getOrient] [$box yMin]]
}
set access_layers {li1 met1}
set access_margin [expr {int(0.27 * $dbu)}]
set access_step   [expr {int(0.05 * $dbu)}]
set access_bin    [expr {int(2.0 * $dbu)}]
set access_rows   20
set access_reach  [expr {int(60 * $dbu)}]

proc row_of {y} {
  return [expr {($y - $::row_y0) / $::row_height}]
}

# Clock nets: those that reach a clock pin, feed a cell of a clock tree or
# come from a clock port
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
    if {[regexp {^(clkbuf_|clock_|axi_aclk_root|ddc_clk_root)} [[$iterm getInst] getName]]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match *clk* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

# The layers of a wire shape among the access layers: a via counts on
# both of its layers.
proc shape_layers {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  } else {
    set layers [list [[$shape getTechLayer] getName]]
  }
  return [lmap layer $layers {expr {$layer in $::access_layers ? $layer : [continue]}}]
}

# Held li1 and met1 shapes by row and bin, each with its layers and
# whether it is a clock net's
proc wire_spans {} {
  set spans [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [lsearch -exact $::changed $net] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set clock [is_clock_net $net]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set layers [shape_layers $shape]
      if {[llength $layers] == 0} continue
      set box [$shape getBox]
      set x_lo [expr {[$box xMin] - $::access_margin}]
      set x_hi [expr {[$box xMax] + $::access_margin}]
      set y_lo [expr {[$box yMin] - $::access_margin}]
      set y_hi [expr {[$box yMax] + $::access_margin}]
      for {set row [row_of $y_lo]} {$row <= [row_of $y_hi]} {incr row} {
        for {set bin [expr {$x_lo / $::access_bin}]} {$bin <= $x_hi / $::access_bin} {incr bin} {
          dict lappend spans "$row,$bin" [list $x_lo $x_hi $y_lo $y_hi $layers $clock \
            [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $spans
}

proc cell_spans {skip} {
  set spans [dict create]
  set site [$::site getWidth]
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $skip $inst] >= 0} continue
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
    set box [$inst getBBox]
    set pad [expr {[$master getName] eq $::spare_tie ? $site : 0}]
    set first [row_of [$box yMin]]
    set last  [row_of [expr {[$box yMax] - 1}]]
    for {set row $first} {$row <= $last} {incr row} {
      dict lappend spans $row [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
  }
  return $spans
}

proc blocked {spans row lo hi} {
  if {![dict exists $spans $row]} {
    return 0
  }
  foreach span [dict get $spans $row] {
    if {[lindex $span 0] < $hi && [lindex $span 1] > $lo} {
      return 1
    }
  }
  return 0
}

# Signal pin boxes of a master, in its own frame
proc pin_boxes {master} {
  if {[dict exists $::pin_box_cache [$master getName]]} {
    return [dict get $::pin_box_cache [$master getName]]
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend pin [list [$geometry xMin] [$geometry xMax] [$geometry yMin] [$geometry yMax] \
          [[$geometry getTechLayer] getName]]
      }
    }
    lappend boxes $pin
  }
  dict set ::pin_box_cache [$master getName] $boxes
  return $boxes
}
set pin_box_cache [dict create]

# A master's pins and obstructions on the access layers, at a place, grown
# by a margin
proc place_box {master box x y orient} {
  lassign $box px_lo px_hi py_lo py_hi
  set width [$master getWidth]
  set height [$master getHeight]
  if {$orient in {MY R180}} {
    lassign [list [expr {$width - $px_hi}] [expr {$width - $px_lo}]] px_lo px_hi
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {$height - $py_hi}] [expr {$height - $py_lo}]] py_lo py_hi
  }
  return [list [expr {$x + $px_lo}] [expr {$x + $px_hi}] [expr {$y + $py_lo}] [expr {$y + $py_hi}]]
}

proc placed_shapes {master x y orient margin} {
  set result {}
  foreach box [concat [obstruction_boxes $master] {*}[pin_boxes $master]] {
    lassign [place_box $master $box $x $y $orient] x_lo x_hi y_lo y_hi
    lappend result [list [expr {$x_lo - $margin}] [expr {$x_hi + $margin}] \
      [expr {$y_lo - $margin}] [expr {$y_hi + $margin}] [lindex $box 4]]
  }
  return $result
}

# A place is covered where a held clock wire comes within the layer's
# spacing of one of the cell's shapes on its layer, since clock nets
# keep their wiring. A pin is open where one point of it, sampled along its boxes, lies
# clear of every held shape by a via's landing and spacing. A place is
# covered where one of the cell's pins is not open.
proc obstruction_boxes {master} {
  if {[dict exists $::obstruction_cache [$master getName]]} {
    return [dict get $::obstruction_cache [$master getName]]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni $::access_layers} continue
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$box getTechLayer] getName]]
  }
  dict set ::obstruction_cache [$master getName] $boxes
  return $boxes
}
set obstruction_cache [dict create]

proc covered {wires row master x y orient} {
  set height [$master getHeight]
  foreach box [placed_shapes $master $x $y $orient $::displace_margin] {
    lassign $box x_lo x_hi y_lo y_hi layer
    for {set band [row_of $y_lo]} {$band <= [row_of $y_hi]} {incr band} {
      for {set bin [expr {$x_lo / $::access_bin}]} {$bin <= $x_hi / $::access_bin} {incr bin} {
        if {![dict exists $wires "$band,$bin"]} continue
        foreach span [dict get $wires "$band,$bin"] {
          lassign $span - - - - layers clock w_x_lo w_x_hi w_y_lo w_y_hi
          if {$clock && $layer in $layers && $w_x_lo < $x_hi && $w_x_hi > $x_lo && $w_y_lo < $y_hi && $w_y_hi > $y_lo} {
            return 1
          }
        }
      }
    }
  }
  foreach pin [pin_boxes $master] {
    set open 0
    foreach box $pin {
      lassign [place_box $master $box $x $y $orient] x_lo x_hi y_lo y_hi
      set points {}
      if {$x_hi - $x_lo >= $y_hi - $y_lo} {
        set centre [expr {($y_lo + $y_hi) / 2}]
        for {set px $x_lo} {$px <= $x_hi} {incr px $::access_step} {
          lappend points [list $px $centre]
        }
      } else {
        set centre [expr {($x_lo + $x_hi) / 2}]
        for {set py $y_lo} {$py <= $y_hi} {incr py $::access_step} {
          lappend points [list $centre $py]
        }
      }
      foreach point $points {
        lassign $point px py
        set key "[row_of $py],[expr {$px / $::access_bin}]"
        set clear 1
        if {[dict exists $wires $key]} {
          foreach span [dict get $wires $key] {
            lassign $span w_x_lo w_x_hi w_y_lo w_y_hi
            if {$px > $w_x_lo && $px < $w_x_hi && $py > $w_y_lo && $py < $w_y_hi} {
              set clear 0
              break
            }
          }
        }
        if {$clear} {
          set open 1
          break
        }
      }
      if {$open} break
    }
    if {!$open} {
      return 1
    }
  }
  return 0
}

proc segment_of {row x_lo x_hi} {
  if {![dict exists $::row_segments $row]} {
    return ""
  }
  foreach segment [dict get $::row_segments $row] {
    lassign $segment seg_lo seg_hi
    if {$x_lo >= $seg_lo && $x_hi <= $seg_hi} {
      return $segment
    }
  }
  return ""
}

proc clear_pin_access {cells} {
  set wires [wire_spans]
  set others [cell_spans {}]
  set site [$::site getWidth]
  set moved 0
  foreach inst $cells {
    set box [$inst getBBox]
    set row [row_of [$box yMin]]
    set pad [expr {[[$inst getMaster] getName] eq $::spare_tie ? $site : 0}]
    set master [$inst getMaster]
    if {![covered $wires $row $master [$box xMin] [$box yMin] [$inst getOrient]]} continue
    set width [[$inst getMaster] getWidth]
    set best ""
    for {set step 0} {$step <= $::access_rows} {incr step} {
      set dy [expr {$step * $::row_height}]
      if {$best ne "" && $dy >= $best_cost} break
      foreach candidate [lsort -unique [list [expr {$row - $step}] [expr {$row + $step}]]] {
        for {set offset 0} {$offset <= $::access_reach} {incr offset $site} {
          if {$best ne "" && $dy + $offset >= $best_cost} break
          foreach x [list [expr {[$box xMin] - $offset}] [expr {[$box xMin] + $offset}]] {
            set x [expr {$::row_x0 + (($x - $::row_x0) / $site) * $site}]
            set segment [segment_of $candidate [expr {$x - $pad}] [expr {$x + $width + $pad}]]
            if {$segment eq ""} continue
            if {[covered $wires $candidate $master $x [lindex $segment 3] [lindex $segment 2]]} continue
            if {[blocked $others $candidate [expr {$x - $pad}] [expr {$x + $width + $pad}]]} continue
            set best [list $candidate $x [lindex $segment 2] [lindex $segment 3]]
            set best_cost [expr {$dy + $offset}]
            break
          }
        }
      }
    }
    if {$best eq ""} {
      error "misses_all: no open place for [$inst getName] within reach"
    }
    lassign $best candidate x orient y
    $inst setOrient $orient
    $inst setLocation $x $y
    dict lappend others $candidate [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
    incr moved
  }
  puts "misses_all: $moved new cells moved from under held wiring"
}

# Held nets whose li1 or met1 wiring lies over a new cell's pins or
# obstructions, closer than the layers' spacing, must give way: their
# wires go and they are routed again with the changed nets.
proc displaced_nets {cells} {
  set bins [dict create]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    foreach box [placed_shapes [$inst getMaster] $x $y [$inst getOrient] $::displace_margin] {
      lassign $box x_lo x_hi y_lo y_hi
      for {set bin [expr {$x_lo / $::access_bin}]} {$bin <= $x_hi / $::access_bin} {incr bin} {
        for {set band [row_of $y_lo]} {$band <= [row_of $y_hi]} {incr band} {
          dict lappend bins "$band,$bin" $box
        }
      }
    }
  }
  set result {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [lsearch -exact $::changed $net] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    set hit 0
    set clock [is_clock_net $net]
    while {!$hit && [$iterator next $shape]} {
      set box [$shape getBox]
      foreach area [expr {$clock ? {} : $::release_boxes}] {
        lassign $area x_lo y_lo x_hi y_hi
        if {[$box xMin] < $x_hi && [$box xMax] > $x_lo && [$box yMin] < $y_hi && [$box yMax] > $y_lo} {
          set hit 1
        }
      }
      set layers [shape_layers $shape]
      if {[llength $layers] == 0} continue
      for {set band [row_of [$box yMin]]} {!$hit && $band <= [row_of [$box yMax]]} {incr band} {
        for {set bin [expr {[$box xMin] / $::access_bin}]} {!$hit && $bin <= [$box xMax] / $::access_bin} {incr bin} {
          if {![dict exists $bins "$band,$bin"]} continue
          foreach cell_box [dict get $bins "$band,$bin"] {
            lassign $cell_box x_lo x_hi y_lo y_hi layer
            if {$layer in $layers && [$box xMin] < $x_hi && [$box xMax] > $x_lo && [$box yMin] < $y_hi && [$box yMax] > $y_lo} {
              set hit 1
              break
            }
          }
        }
      }
    }
    if {$hit} {
      if {$clock} {
        error "misses_all: clock net [$net getName] lies over a new cell at [$box xMin] [$box yMin]"
      }
      lappend result $net
    }
  }
  return $result
}
set displace_margin [expr {int(0.17 * $dbu)}]
set release_boxes {}
foreach area $all_release_areas {
  lappend release_boxes [lmap value $area {expr {int($value * $dbu)}}]
}

# ============================================================================
# Legal places
# ============================================================================
# Every release 1.1 cell is locked, so that only the new cells move.
proc lock_start_cells {} {
  set ::start_status [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} continue
    if {[lindex [dict get $::start_cells [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
    dict set ::start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {} {
  dict for {name status} $::start_status {
    [$::block findInst $name] setPlacementStatus $status
  }
}

global_connect
set_placement_padding -masters $spare_tie -left $place_pad_conb_sites -right $place_pad_conb_sites
lock_start_cells
legalize
unlock_start_cells
clear_pin_access $created

# ============================================================================
# Connections
# ============================================================================
proc net_of {signal} {
  if {![dict exists $::nets $signal]} {
    error "misses_all: unknown signal $signal"
  }
  return [dict get $::nets $signal]
}

foreach gate $gates {
  lassign $gate out kind
  set inst [dict get $cells $out]
  dict set nets $out [new_net $all_prefix${out}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [dict get $nets $out]
    }
  }
  touch [dict get $nets $out]
}

# Split nets give their loads to the new logic's output
foreach {old new} $misses_splits {
  set from [dict get $nets $old]
  set to [dict get $nets $new]
  touch $from
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

foreach gate $gates {
  lassign $gate out kind anchor pins
  set inst [dict get $cells $out]
  foreach {pin signal} $pins {
    if {$signal eq "@low"} {
      set net [lindex [dict get $ties $anchor] 1]
    } elseif {[dict exists $reset_roots $signal]} {
      set net [nearest_copy [dict get $reset_roots $signal] [center $inst]]
    } else {
      set net [net_of $signal]
    }
    connect $inst $pin $net
  }
}

# ============================================================================
# Clock leaves
# ============================================================================
# Each new flop joins the free core_clk leaf with the nearest sink, at
# most all_leaf_new_max new flops on one leaf. The flops nearest a leaf
# choose first.
set leaves {}
foreach net [$block getNets] {
  if {![string match $all_leaf_pattern [$net getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [center [$iterm getInst]]
    }
  }
  if {[llength $sinks] > 0} {
    lappend leaves [list $net $sinks]
  }
}
if {[llength $leaves] == 0} {
  error "misses_all: no core_clk leaf matches $all_leaf_pattern"
}

proc leaf_choices {flop} {
  set point [center $flop]
  set choices {}
  foreach entry $::leaves {
    lassign $entry net sinks
    set gap ""
    foreach sink $sinks {
      set sink_gap [distance $sink $point]
      if {$gap eq "" || $sink_gap < $gap} {
        set gap $sink_gap
      }
    }
    lappend choices [list $gap $net]
  }
  return [lsort -integer -index 0 $choices]
}

set leaf_use [dict create]
set leaf_of [dict create]
set leaf_report {}
set order {}
foreach flop $new_flops {
  set choices [leaf_choices $flop]
  lappend order [list [lindex $choices 0 0] [$flop getName] $flop $choices]
}
foreach entry [lsort -integer -index 0 [lsort -index 1 $order]] {
  lassign $entry nearest name flop choices
  set best ""
  foreach choice $choices {
    lassign $choice gap net
    if {[dict exists $leaf_use $net] && [dict get $leaf_use $net] >= $all_leaf_new_max} continue
    set best $net
    set best_gap $gap
    break
  }
  dict incr leaf_use $best
  dict set leaf_of $flop $best
  connect $flop CLK $best
  lappend leaf_report [list $name [$best getName] [expr {double($best_gap) / $dbu}] \
    [expr {double($nearest) / $dbu}]]
}

# ============================================================================
# Scan chains
# ============================================================================
# Each new flop goes into the core_clk chain ahead of the chain flop
# nearest to it: it takes that flop's scan input and scan enable, and
# drives its scan input.
set chain_clock [dict create]
set chain_order [dict create]
set file [open $all_chains_in]
set section -1
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+)\s+(\S+)\s+(\d+)\s} $line -> index clock count]} {
    dict set chain_clock $index $clock
    continue
  }
  if {[regexp {^# chain (\d+) order} $line -> index]} {
    set section $index
    continue
  }
  set fields [regexp -inline -all {\S+} $line]
  if {$section >= 0 && [llength $fields] == 5 && [lindex $fields 0] == $section} {
    dict lappend chain_order $section [lindex $fields 2]
  }
}
close $file
if {[dict size $chain_order] != [dict size $chain_clock]} {
  error "misses_all: $all_chains_in lists [dict size $chain_clock] chains and the order of [dict size $chain_order]"
}

set chain_members {}
dict for {index order} $chain_order {
  if {[dict get $chain_clock $index] ne "core_clk"} continue
  foreach name $order {
    lappend chain_members [list $index [find_inst $name]]
  }
}

set scan_report {}
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set point [center $flop]
  set leaf [dict get $leaf_of $flop]
  set best ""
  foreach same {1 0} {
    foreach entry $chain_members {
      lassign $entry index member
      if {$same && [[$member findITerm CLK] getNet] ne $leaf} continue
      set gap [distance [center $member] $point]
      if {$best eq "" || $gap < $best_gap} {
        set best $entry
        set best_gap $gap
      }
    }
    if {$best ne ""} break
  }
  lassign $best index next
  set scan_in [[$next findITerm SCD] getNet]
  set enable [[$next findITerm SCE] getNet]
  set out [[$flop findITerm Q] getNet]
  if {$out eq "NULL"} {
    set out [new_net $all_prefix[string map {. _ $ _ \\ "" [ _ ] _} [$flop getName]]_q]
    [$flop findITerm Q] connect $out
    touch $out
  }
  connect $flop SCD $scan_in
  connect $flop SCE $enable
  connect $next SCD $out
  set order [dict get $chain_order $index]
  set position [lsearch -exact $order [$next getName]]
  dict set chain_order $index [linsert $order $position [$flop getName]]
  lappend chain_members [list $index $flop]
  lappend scan_report [list [$flop getName] $index [$next getName]]
}

proc write_chains {path} {
  set file [open $path w]
  puts $file "# generated by eco/misses_all/change.tcl"
  puts $file "# chain  clock     flops  head -> tail"
  dict for {index order} $::chain_order {
    puts $file [format "chain %-3d %-9s %6d  %s -> %s" $index [dict get $::chain_clock $index] \
      [llength $order] [lindex $order 0] [lindex $order end]]
  }
  dict for {index order} $::chain_order {
    puts $file ""
    puts $file "# chain $index order: position, flop, x and y in um"
    set position 0
    foreach name $order {
      set box [[find_inst $name] getBBox]
      puts $file [format "%d %6d %s %.2f %.2f" $index $position $name \
        [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
      incr position
    }
  }
  close $file
}

# ============================================================================
# Repair of the changed nets
# ============================================================================
# Every other net and every cell that drives none of the changed nets is
# dont_touch for the repair, so that only the changed nets are buffered
# and only their drivers resized.
set touched_before [dict create]
foreach inst [$block getInsts] {
  dict set touched_before $inst [$inst isDoNotTouch]
}
foreach net [$block getNets] {
  dict set touched_before $net [$net isDoNotTouch]
}
# Release 1.1 flops stay as they are, since a new size would change their
# clock leaf's load.
set free_insts [dict create]
set start_drivers {}
foreach net $changed {
  set driver [driver_of $net]
  if {$driver eq "" || [string match *clk* [[$driver getMaster] getName]]} continue
  if {[dict exists $start_cells [$driver getName]]} {
    if {[is_flop $driver]} continue
    lappend start_drivers [list $driver $net]
  }
  dict set free_insts $driver 1
}
foreach inst [$block getInsts] {
  if {![dict exists $free_insts $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact $changed $net] < 0 || [is_clock_net $net]} {
    $net setDoNotTouch 1
  }
}
foreach {region anchor offset} $all_islands {
  foreach suffix {high low} {
    [$block findNet spare_${region}_0_$suffix] setDoNotTouch 1
  }
}

set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $all_report_dir/electrical_before_repair.rpt

# The checks of each changed net that a release 1.1 cell drives, which a
# resize or a buffer of that cell must answer
set driver_checks [dict create]
set report [open $all_report_dir/drivers_before_repair.rpt w]
puts $report "# generated by eco/misses_all/change.tcl"
foreach entry $start_drivers {
  lassign $entry driver net
  tee -variable text -quiet [list report_check_types -max_slew -max_capacitance -net [get_nets [$net getName]]]
  puts $report "driver [$driver getName] ([[$driver getMaster] getName]), net [$net getName]"
  puts $report $text
  dict append driver_checks [$driver getName] $text
}
close $report
repair_design -slew_margin $all_slew_margin -cap_margin $all_cap_margin

dict for {object flag} $touched_before {
  $object setDoNotTouch $flag
}
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend created $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
lock_start_cells
legalize
unlock_start_cells
clear_pin_access $created

# ============================================================================
# Moved and resized release 1.1 cells
# ============================================================================
set changed_cells {}
set report [open $all_report_dir/cells_changed.rpt w]
puts $report "# generated by eco/misses_all/change.tcl"
puts $report [format "%-8s %-48s %-26s %-26s" change cell start new]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master location orient
  set now [[$inst getMaster] getName]
  if {$master ne $now} {
    puts $report [format "%-8s %-48s %-26s %-26s" resized $name $master $now]
    if {[dict exists $driver_checks $name]} {
      foreach line [split [dict get $driver_checks $name] \n] {
        puts $report "  $line"
      }
    }
    lappend changed_cells $inst
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    puts $report [format "%-8s %-48s %-26s %-26s" moved $name "$location $orient" "[$inst getLocation] [$inst getOrient]"]
    lappend changed_cells $inst
  }
}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    puts $report [format "%-8s %-48s" removed $name]
  }
}
close $report
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
}

# ============================================================================
# Fill
# ============================================================================
# Fill that no new, moved or resized cell covers goes back under its own
# name; the gaps beside the new cells get new fill.
set taken [dict create]
foreach inst [concat $created $changed_cells] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
foreach entry $fill {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
filler_placement -prefix ${all_prefix}fill_ $fill_cells
set added_fill 0
foreach inst [$block getInsts] {
  if {[string match ${all_prefix}fill_* [$inst getName]]} { incr added_fill }
}
puts "misses_all: fill $restored restored, $dropped removed, $added_fill added"
global_connect
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
write_chains $all_report_dir/scan_chains.rpt

set report [open $all_report_dir/cells_added.rpt w]
puts $report "# generated by eco/misses_all/change.tcl"
puts $report [format "%-40s %-28s %10s %10s" cell master x_um y_um]
foreach inst $created {
  lassign [center $inst] x y
  puts $report [format "%-40s %-28s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

set report [open $all_report_dir/islands.rpt w]
puts $report "# generated by eco/misses_all/change.tcl"
puts $report [format "%-20s %-52s %6s %12s" island anchor cells farthest_um]
foreach entry $island_report {
  lassign $entry prefix anchor_name members
  set anchor_point [center [find_inst $anchor_name]]
  set farthest 0.0
  foreach inst $members {
    lassign [center $inst] x y
    lassign $anchor_point ax ay
    set gap [expr {(abs($x - $ax) + abs($y - $ay)) / double($dbu)}]
    set farthest [expr {max($farthest, $gap)}]
  }
  puts $report [format "%-20s %-52s %6d %12.1f" $prefix $anchor_name [llength $members] $farthest]
  if {$farthest > $all_island_limit_um} {
    lappend far "$prefix [format %.1f $farthest] um from $anchor_name"
  }
}
close $report
if {[info exists far]} {
  error "misses_all: islands beyond $all_island_limit_um um: [join $far {, }]"
}

set report [open $all_report_dir/flops_added.rpt w]
puts $report "# generated by eco/misses_all/change.tcl"
puts $report [format "%-40s %-44s %8s %8s %6s %8s %s" flop leaf sink_um nearest chain position next]
set scan_of [dict create]
foreach entry $scan_report {
  dict set scan_of [lindex $entry 0] [lrange $entry 1 end]
}
foreach entry [lsort -index 0 $leaf_report] {
  lassign $entry flop net gap nearest
  lassign [dict get $scan_of $flop] index next
  set position [lsearch -exact [dict get $chain_order $index] $flop]
  puts $report [format "%-40s %-44s %8.1f %8.1f %6d %8d %s" $flop $net $gap $nearest $index $position $next]
}
close $report

# Every changed net has one driver, and every net but a tie net a load
foreach net $changed {
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  if {$drivers != 1 || ($loads == 0 && ![regexp {_(high|low)(_\w+)?$} [$net getName]])} {
    error "misses_all: net [$net getName] has $drivers drivers and $loads loads"
  }
}
puts "misses_all: [llength $created] cells added, [llength $changed_cells] release 1.1 cells moved or resized"

# ============================================================================
# Route the changed nets
# ============================================================================
set displaced [displaced_nets [concat $created $changed_cells]]
set file [open $all_report_dir/nets_displaced.txt w]
puts $file "# generated by eco/misses_all/change.tcl"
foreach net $displaced {
  puts $file [$net getName]
  touch $net
}
close $file
puts "misses_all: [llength $displaced] held nets give way to new cells"

set file [open $all_report_dir/nets_changed.txt w]
foreach net $changed {
  puts $file [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $file
puts "misses_all: [llength $changed] nets changed"

# The router leaves dont_touch nets alone, and the tie nets are such
foreach net $changed {
  $net setDoNotTouch 0
}
write_def $all_out/6_0_patched.def
global_route -end_incremental
write_guides $all_out/6_0_changed.guide

# Every other net becomes special, with its shapes as fixed special wires,
# so that the router neither moves nor rips it up.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "misses_all: [llength $held] nets held as special wiring"

# A round that leaves markers is routed again with the next seed, from
# the same guides.
set_thread_count $route_detail_threads
lassign [split $route_signal_layers -] bottom_layer top_layer
for {set round 0} {$round < $all_route_rounds} {incr round} {
  file delete -force $all_report_dir/route_drc.rpt
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $all_report_dir/route_drc.rpt -or_seed [expr {$all_route_seed + $round}] \
    -bridge_antennas -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set markers 0
  if {[file exists $all_report_dir/route_drc.rpt]} {
    set file [open $all_report_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  puts "misses_all: route round $round, seed [expr {$all_route_seed + $round}], $markers router DRC markers"
  if {$markers == 0} break
}
set_thread_count $thread_count
if {$markers > 0} {
  error "misses_all: the changed nets left $markers router DRC markers"
}

foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $all_out/6_0_routed.def
puts "misses_all: [expr {[clock seconds] - $stage_start}] s"
