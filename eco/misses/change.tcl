# ============================================================================
# change.tcl : lock miss change in spare cells, metal only
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
source eco/misses/settings.tcl
source eco/misses/map.tcl

file mkdir $misses_out $misses_report_dir
read_db $misses_start_odb
read_corner_views
set timing_sdc $misses_sdc
read_constraints_after_tree
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "misses: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "misses: $inst_name/$pin is on no net"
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

set anchors [dict create]
foreach {name inst_name} $misses_anchors {
  dict set anchors $name [center [find_inst $inst_name]]
}

# ============================================================================
# Existing signals
# ============================================================================
# A copy is a net of the same polarity behind buffers and inverter pairs;
# the one whose driver lies nearest the anchor serves.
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

# The root of a buffer tree: back through buffers to the first other cell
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
foreach {name query} $misses_signals {
  switch -- [lindex $query 0] {
    pin {
      dict set nets $name [pin_net [lindex $query 1] [lindex $query 2]]
    }
    net {
      set net [$block findNet [lindex $query 1]]
      if {$net eq "NULL"} {
        error "misses: no net [lindex $query 1] for $name"
      }
      dict set nets $name $net
    }
    copy {
      lassign $query kind inst_name pin anchor
      dict set nets $name [nearest_copy [pin_net $inst_name $pin] [dict get $anchors $anchor]]
    }
    reset {
      lassign $query kind inst_name pin
      set net [pin_net $inst_name $pin]
      dict set nets $name $net
      dict set reset_roots $name [buffer_root $net]
    }
    default {
      error "misses: signal $name has an unknown query $query"
    }
  }
}

# ============================================================================
# Gate list
# ============================================================================
# The late gates go first, the timing detector's ahead, since its flag D
# comes latest, then the register, and the detectors' early part last.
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

# ============================================================================
# Spare choice
# ============================================================================
# A free spare has every input on its island's tie nets and no load on its
# output.
proc is_tie {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_.*_(high|low)$} [$net getName]]}]
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {$name in {CLK SCD SCE Q}} continue
    if {[$iterm isInputSignal] && ![is_tie [$iterm getNet]]} { return 0 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

proc island_of {inst} {
  regexp {^(spare_.+_\d+)_.+_\d+$} [$inst getName] -> island
  return $island
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_(\d+)_(.+)_(\d+)$} [$inst getName] -> region number kind index]} continue
  if {![is_free $inst] || "spare_${region}_$number" in $misses_avoid_islands} continue
  if {[$inst getName] in $misses_avoid} continue
  dict lappend free $kind $inst
}

# Places of the existing signals: a driver's, or, for a copy, whose driver
# may stand far away, its anchor's. The new nets that take over a split
# net's loads are placed at those loads.
set signal_points [dict create]
foreach {name net} $nets {
  set query [dict get $misses_signals $name]
  set driver [driver_of $net]
  if {[lindex $query 0] eq "copy"} {
    dict set signal_points $name [list [dict get $anchors [lindex $query 3]]]
  } elseif {$driver ne ""} {
    dict set signal_points $name [list [center $driver]]
  } else {
    dict set signal_points $name {}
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
set users [dict create]
foreach gate $gates {
  lassign $gate out kind anchor pins
  foreach {pin signal} $pins {
    dict lappend users $signal $out
  }
}

# Each gate goes to the free spare nearest the mean place of what it
# connects to, within its anchor's islands.
set chosen [dict create]
proc gate_target {gate} {
  lassign $gate out kind anchor pins
  set points {}
  foreach {pin signal} [concat [list Y $out] $pins] {
    if {[dict exists $::chosen $signal] && $signal ne $out} {
      lappend points [center [dict get $::chosen $signal]]
    }
    if {[dict exists $::signal_points $signal]} {
      lappend points {*}[dict get $::signal_points $signal]
    }
  }
  if {[dict exists $::users $out]} {
    foreach user [dict get $::users $out] {
      if {[dict exists $::chosen $user]} {
        lappend points [center [dict get $::chosen $user]]
      }
    }
  }
  if {[llength $points] == 0} {
    return [dict get $::anchors $anchor]
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc allowed {anchor island} {
  foreach pattern [dict get $::misses_anchor_islands $anchor] {
    if {[string match $pattern $island]} {
      return 1
    }
  }
  return 0
}

proc nearest_free {kind point anchor} {
  set best ""
  if {![dict exists $::free $kind]} {
    return ""
  }
  foreach inst [dict get $::free $kind] {
    if {![allowed $anchor [island_of $inst]]} continue
    set gap [distance [center $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  return $best
}

proc take {out kind inst} {
  if {$inst eq ""} {
    error "misses: no free $kind spare for $out"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
  dict set ::chosen $out $inst
}

proc give_back {out kind} {
  dict lappend ::free $kind [dict get $::chosen $out]
  dict unset ::chosen $out
}

set kinds [dict create]
foreach gate $gates {
  dict set kinds [lindex $gate 0] [lindex $gate 1]
}
set fixed {}

# A buffer of an existing signal stands beside that signal's driver
foreach gate $gates {
  lassign $gate out kind anchor pins
  set signal [lindex $pins 1]
  if {$kind ne "buf_2" || ![dict exists $misses_signals $signal]} continue
  take $out $kind [nearest_free $kind [lindex [dict get $signal_points $signal] 0] $anchor]
  lappend fixed $out
}

# The gates on the flag register's D and on the fall take the spares
# nearest the detector.
foreach detector {t c} {
  foreach near $misses_near {
    set member [string map [list _X _$detector] $near]
    if {![dict exists $kinds $member] || $member in $fixed} continue
    set kind [dict get $kinds $member]
    take $member $kind [nearest_free $kind [dict get $anchors $detector] $detector]
    lappend fixed $member
  }
}

# Grouped gates take one island together, the nearest to the detector that
# holds all their kinds.
foreach group $misses_groups {
  foreach detector {t c} {
    set members [string map [list _X _$detector] $group]
    set point [dict get $anchors $detector]
    set by_island [dict create]
    foreach {kind insts} $free {
      foreach inst $insts {
        dict lappend by_island [island_of $inst] $inst
      }
    }
    set best ""
    dict for {island insts} $by_island {
      if {![allowed $detector $island]} continue
      set pick {}
      foreach member $members {
        set kind [dict get $kinds $member]
        foreach inst $insts {
          if {[regexp "_${kind}_\\d+\$" [$inst getName]] && [lsearch -exact $pick $inst] < 0} {
            lappend pick $inst
            break
          }
        }
      }
      if {[llength $pick] != [llength $members]} continue
      set gap [distance [center [lindex $pick 0]] $point]
      if {$best eq "" || $gap < $best_gap} {
        set best $pick
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      error "misses: no island holds the group $members"
    }
    foreach member $members inst $best {
      take $member [dict get $kinds $member] $inst
      lappend fixed $member
    }
  }
}

foreach gate $gates {
  lassign $gate out kind anchor
  if {$out in $fixed} continue
  take $out $kind [nearest_free $kind [gate_target $gate] $anchor]
}

# Later rounds move a gate to a nearer free spare, since the first choice
# saw only part of its neighbours.
for {set round 0} {$round < $misses_place_rounds} {incr round} {
  set moves 0
  foreach gate $gates {
    lassign $gate out kind anchor
    if {$out in $fixed} continue
    set point [gate_target $gate]
    set current [dict get $chosen $out]
    give_back $out $kind
    set best [nearest_free $kind $point $anchor]
    if {[distance [center $best] $point] < [distance [center $current] $point]} {
      incr moves
    } else {
      set best $current
    }
    take $out $kind $best
  }
  puts "misses: placement round $round moved $moves gates"
}

# ============================================================================
# Repeaters
# ============================================================================
# A drive-1 spare with misses_buffer_loads loads or more, spread wider than
# misses_buffer_span_um, gets a buf_2 spare beside it, which drives them.
proc load_places {out} {
  set places {}
  if {[dict exists $::users $out]} {
    foreach user [dict get $::users $out] {
      if {[dict exists $::chosen $user]} {
        lappend places [center [dict get $::chosen $user]]
      }
    }
  }
  if {[dict exists $::signal_points $out]} {
    lappend places {*}[dict get $::signal_points $out]
  }
  return $places
}

set repeaters {}
foreach gate $gates {
  lassign $gate out kind anchor pins
  if {$kind in {buf_2 sdfrtp_1} || ![dict exists $users $out]} continue
  if {[llength [dict get $users $out]] < $misses_buffer_loads} continue
  set places [concat [list [center [dict get $chosen $out]]] [load_places $out]]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span <= $misses_buffer_span_um} continue
  set repeater ${out}_r
  set best [nearest_free buf_2 [center [dict get $chosen $out]] $anchor]
  if {$best eq ""} {
    puts "misses: no buf_2 spare left to repeat $out"
    continue
  }
  take $repeater buf_2 $best
  lappend repeaters [list $repeater buf_2 $anchor [list A $out]]
  puts [format "misses: %s spans %.0f um, repeated by %s" $out $span [$best getName]]
  set moved [dict get $users $out]
  set updated {}
  foreach other $gates {
    lassign $other other_out other_kind other_anchor other_pins
    if {$other_out in $moved} {
      set new_pins {}
      foreach {pin signal} $other_pins {
        lappend new_pins $pin [expr {$signal eq $out ? $repeater : $signal}]
      }
      set other [list $other_out $other_kind $other_anchor $new_pins]
    }
    lappend updated $other
  }
  set gates $updated
  dict set users $repeater $moved
  dict set users $out [list $repeater]
}
lappend gates {*}$repeaters

# ============================================================================
# New nets
# ============================================================================
global_route -start_incremental

# A gate's output is a new net; a flop's output is its own Q net, which
# keeps the scan chain.
set changed {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::changed $net] < 0} {
    lappend ::changed $net
  }
}

set split_targets [dict create]
foreach {old new} $misses_splits {
  dict set split_targets $new $old
}
foreach gate $gates {
  lassign $gate out kind
  set inst [dict get $chosen $out]
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    dict set nets $out [[$inst findITerm Q] getNet]
  } else {
    if {[$block findNet misses_$out] ne "NULL"} {
      error "misses: net misses_$out exists already"
    }
    dict set nets $out [odb::dbNet_create $block misses_$out]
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

# ============================================================================
# Connections
# ============================================================================
proc net_of {signal} {
  if {![dict exists $::nets $signal]} {
    error "misses: unknown signal $signal"
  }
  return [dict get $::nets $signal]
}

# Spare gates and tie nets were kept from repair as dont_touch
dict for {out inst} $chosen {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[is_tie [$iterm getNet]]} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

set report [open $misses_report_dir/spares_used.rpt w]
puts $report "# generated by eco/misses/change.tcl"
puts $report [format "%-12s %-10s %-30s %10s %10s" function kind spare x_um y_um]
foreach gate $gates {
  lassign $gate out kind anchor pins
  set inst [dict get $chosen $out]
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "misses: $kind has no pin $pin"
    }
    set old [$iterm getNet]
    if {$signal eq "@low"} {
      if {![regexp {_low$} [$old getName]]} {
        error "misses: [$inst getName]/$pin is not on its low tie"
      }
      continue
    }
    if {$signal eq "@high"} {
      set high [$block findNet "[island_of $inst]_high"]
      if {$high eq "NULL"} {
        error "misses: no high tie net for [$inst getName]"
      }
      $high setDoNotTouch 0
      touch $old
      touch $high
      $iterm disconnect
      $iterm connect $high
      continue
    }
    set net [net_of $signal]
    if {[dict exists $reset_roots $signal]} {
      set net [nearest_copy [dict get $reset_roots $signal] [center $inst]]
    }
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect [net_of $out]
      }
    }
  }
  lassign [center $inst] x y
  puts $report [format "%-12s %-10s %-30s %10.2f %10.2f" $out $kind [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

# Every changed net has one driver, and every net but a tie net a load
foreach net $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
    if {[$iterm isInputSignal]} { incr loads }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1 || ($loads == 0 && ![is_tie $net])} {
    error "misses: net [$net getName] has $drivers drivers and $loads loads"
  }
}

set file [open $misses_report_dir/nets_changed.txt w]
foreach net $changed {
  puts $file [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $file
puts "misses: [llength $gates] spares used, [llength $changed] nets changed"
write_def $misses_out/6_0_patched.def

# ============================================================================
# Global route
# ============================================================================
global_route -end_incremental
write_guides $misses_out/6_0_changed.guide

# ============================================================================
# Held wiring
# ============================================================================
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
puts "misses: [llength $held] nets held as special wiring"

# ============================================================================
# Route the changed nets
# ============================================================================
set_thread_count $route_detail_threads
lassign [split $route_signal_layers -] bottom_layer top_layer
# A new wire cannot get a diode, so antennas are mended by metal bridges.
detailed_route -output_drc $misses_report_dir/route_drc.rpt -or_seed $misses_route_seed -bridge_antennas \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set_thread_count $thread_count

set markers 0
if {[file exists $misses_report_dir/route_drc.rpt]} {
  set file [open $misses_report_dir/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "misses: $markers router DRC markers"
if {$markers > 0} {
  error "misses: the changed nets left $markers router DRC markers"
}

# The held wiring is dropped again, since only the changed nets' routes are
# taken into the patched database.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $misses_out/6_0_routed.def
puts "misses: [expr {[clock seconds] - $stage_start}] s"
