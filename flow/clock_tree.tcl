# ============================================================================
# clock_tree.tcl : core_clk trunk along the band's centre line
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $cts_trunk_inverter]
if {$trunk_master eq "NULL"} {
  error "trunk: no cell $cts_trunk_inverter"
}

# ============================================================================
# Band centre line and core span
# ============================================================================
set halo [expr {round($floor_halo_um * $dbu)}]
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
set trunk_y     [expr {($band_bottom + $band_top) / 2}]

set core      [$block getCoreArea]
set core_llx  [$core xMin]
set core_urx  [$core xMax]
set core_span [expr {$core_urx - $core_llx}]

# ============================================================================
# Trunk cells
# ============================================================================
set clock_port [$block findBTerm core_clk]
set root_net   [$clock_port getNet]
set sinks      [$root_net getITerms]
set reach      [expr {$cts_trunk_repeat_um * $dbu}]

# Each stage is an inverter, and each net records how many it has passed,
# since only nets of even depth carry the clock upright.
set trunk_cells {}
set trunk_depth [dict create]
proc trunk_stage {name x input {master ""}} {
  global block trunk_master trunk_y trunk_cells trunk_depth
  if {$master eq ""} {
    set master $trunk_master
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] $trunk_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # Nets and cells are named apart, so that a SPEF node reads unambiguously.
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend trunk_cells $inst
  set depth [expr {[dict exists $trunk_depth $input] ? [dict get $trunk_depth $input] + 1 : 1}]
  dict set trunk_depth $output $depth
  return $output
}

# Stages spread evenly over a run, the first one at its start, so that
# each stage drives one run's wire and a split node is two inverters side
# by side rather than one driving both branches.
proc trunk_run {name from to input count} {
  for {set step 0} {$step < $count} {incr step} {
    set input [trunk_stage ${name}_[expr {$step + 1}] [expr {$from + ($to - $from) * $step / $count}] $input]
  }
  return $input
}

proc run_stages {length} {
  return [expr {max(1, int(ceil($length / $::reach - 1e-9)))}]
}

# The feed runs east from the pin to the middle of the core, where the
# splits begin, so every tap lies the same wire and stage count from the
# pin. The pin's own driver is weak, so a small inverter takes the clock
# from it. One more feed stage is added where the count would invert the
# taps.
set root_x [expr {$core_llx + $cts_trunk_root_offset_um * $dbu}]
set middle [expr {$core_llx + $core_span / 2}]
set levels [expr {int(round(log($cts_trunk_taps) / log(2)))}]
if {1 << $levels != $cts_trunk_taps} {
  error "trunk: $cts_trunk_taps taps is no power of two"
}
set feed_count [run_stages [expr {$middle - $root_x}]]
set stages [expr {1 + $feed_count}]
for {set level 1} {$level <= $levels} {incr level} {
  incr stages [run_stages [expr {$core_span / double(1 << ($level + 1))}]]
}
incr feed_count [expr {$stages % 2}]

set root_master [[ord::get_db] findMaster $cts_trunk_root_inverter]
set feed [trunk_stage clock_trunk_pin $root_x $root_net $root_master]
set feed [trunk_run clock_trunk_feed $root_x $middle $feed $feed_count]

# Splits: each level halves the span that a node serves. The last level
# gives the taps.
set level_nets [list [list $middle $feed]]
for {set level 1} {$level <= $levels} {incr level} {
  set branch [expr {$core_span / double(1 << ($level + 1))}]
  set parents $level_nets
  set level_nets {}
  set index 0
  foreach pair $parents {
    lassign $pair x net
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $branch}]
      lappend level_nets [list $child_x [trunk_run clock_trunk_split_${level}_$index $x $child_x $net \
        [run_stages $branch]]]
      incr index
    }
  }
}
foreach pair $level_nets {
  if {[dict get $trunk_depth [lindex $pair 1]] % 2} {
    error "trunk: tap [[lindex $pair 1] getName] is inverted"
  }
}

# ============================================================================
# Sinks onto the taps
# ============================================================================
# Registers and macro clock pins go to the tap nearest in x. A gate goes
# to the nearest upright net inside the trunk, which the tree builder
# leaves alone, and moves once more when the leaves are built.
proc nearest {pairs x} {
  set best {}
  foreach pair $pairs {
    set distance [expr {abs([lindex $pair 0] - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $pair 1]]
    }
  }
  return [lindex $best 1]
}

set tap_nets [lmap pair $level_nets {lindex $pair 1}]
set inner {}
foreach inst $trunk_cells {
  set net [[$inst findITerm Y] getNet]
  if {[dict get $trunk_depth $net] % 2 || [lsearch -exact $tap_nets $net] >= 0} continue
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend inner [list [expr {([$box xMin] + [$box xMax]) / 2}] $net]
  }
}

# A lane's registers may lie far from its column, so its gate is copied
# once for each group of about cts_gate_clone_sinks registers, and each
# copy stands at the middle of its group. The branches then fan out
# locally. Copies share the gate's enable and test inputs.
proc register_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# k-means on the register places, started from points spread along x
proc cluster {points count} {
  set sorted [lsort -integer -index 1 $points]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set point [lindex $sorted [expr {(2 * $group + 1) * [llength $sorted] / (2 * $count)}]]
    lappend centres [lrange $point 1 2]
  }
  for {set round 0} {$round < 12} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance {}
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres {}
    foreach group $members {
      if {[llength $group] == 0} {
        lappend centres {0 0}
        continue
      }
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  return [list $centres $members]
}

set gate_moves {}
set clone_index 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![string match $cts_gate_pattern [$master getName]]} continue
  if {$cts_gate_clone_sinks == 0 || ![string match $cts_gate_copy_pattern [$inst getName]]} continue
  set points [register_points [[$inst findITerm GCLK] getNet]]
  set count [expr {max(1, int(round([llength $points] / double($cts_gate_clone_sinks))))}]
  lassign [cluster $points $count] centres members

  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "CLK"} {
      lappend inputs [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  for {set group 0} {$group < $count} {incr group} {
    if {[llength [lindex $members $group]] == 0} continue
    lassign [lindex $centres $group] x y
    if {$group == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $master clock_gate_copy_$clone_index]
      foreach {pin net} $inputs {
        [$gate findITerm $pin] connect $net
      }
      [$gate findITerm CLK] connect $root_net
      set output [odb::dbNet_create $block clock_gate_copy_${clone_index}_net]
      $output setSigType CLOCK
      [$gate findITerm GCLK] connect $output
      foreach point [lindex $members $group] {
        set pin [lindex $point 0]
        $pin disconnect
        $pin connect $output
      }
      lappend sinks [$gate findITerm CLK]
      incr clone_index
    }
    $gate setPlacementStatus PLACED
    $gate setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    lappend gate_moves [format "%s with %d registers at %.1f %.1f um" [$gate getName] \
      [llength [lindex $members $group]] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}

set gated_nets {}
set moved 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  $iterm disconnect
  if {[string match $cts_gate_pattern [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
    $iterm connect [nearest $inner $x]
  } else {
    $iterm connect [nearest $level_nets $x]
  }
  incr moved
}

set core_tap_nets {}
foreach pair $level_nets {
  lappend core_tap_nets [lindex $pair 1]
}
foreach move $gate_moves {
  puts "trunk: gate $move"
}
puts [format "trunk: %d cells on y %.2f um, %d taps, %d sinks moved, %d gates" \
  [llength $trunk_cells] [expr {double($trunk_y) / $dbu}] [llength $core_tap_nets] $moved [llength $gated_nets]]

# ============================================================================
# Gate balancing
# ============================================================================
# The tree builder does not balance a gated branch against the free ones.
# Once the leaves stand, each gate takes its clock from a trunk net within
# reach, through an inverter on the trunk and more inverters and delay
# cells beside the gate, whichever puts the middle of its registers' spread
# nearest the middle of the free registers' spread. The inverter count
# keeps the clock upright.
# An inverted net carries the clock's rising edge as a fall.
proc pin_arrival {pin {inverted 0}} {
  return [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock pins at the end of a net, through the tree's buffers and
# inverters: any cell with one signal input and one output
proc repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    switch -- [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
}

proc leaf_pins {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    if {[repeater [[$iterm getInst] getMaster]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} {
          set leaves [concat $leaves [leaf_pins [$out getNet]]]
        }
      }
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

proc net_span {net skip} {
  set xs {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# One round: each gate's branch is measured from the trunk net it now
# hangs on, so a later round corrects what an earlier one foretold wrongly.
set gate_feed [dict create]
set feeder_count 0
# The last round takes, for each gate, the feed whose measured result lay
# nearest the target, since a foretold one can miss by a few tenths.
set gate_history [dict create]
proc balance_gates {round last} {
  global block dbu trunk_cells trunk_depth core_tap_nets cts_gate_pattern cts_gate_reach_um
  global cts_report cts_feeder_inverter cts_feeder_first_inverter cts_feed_delay_cell gate_feed
  global cts_feed_first_ns cts_feed_spur_ns_per_mm cts_feed_stage_ns cts_feed_delay_ns cts_feed_delays
  global gate_history

  set free {}
  foreach net $core_tap_nets {
    foreach iterm [leaf_pins $net] {
      if {[string match $cts_gate_pattern [[[$iterm getInst] getMaster] getName]]} continue
      lappend free [pin_arrival [sta_pin $iterm]]
    }
  }
  set target [expr {([tcl::mathfunc::min {*}$free] + [tcl::mathfunc::max {*}$free]) / 2}]

  set trunk {}
  foreach inst $trunk_cells {
    set net [[$inst findITerm Y] getNet]
    set depth [dict get $trunk_depth $net]
    lappend trunk [list $net [pin_arrival [sta_pin [$inst findITerm Y]] [expr {$depth % 2}]] $depth]
  }
  set trunk_nets [lmap entry $trunk {lindex $entry 0}]

  set report [open $cts_report [expr {$round == 0 ? "w" : "a"}]]
  if {$round == 0} {
    puts $report "# generated by flow/clock_tree.tcl (gate balancing)"
    foreach move $::gate_moves {
      puts $report "gate: $move"
    }
  }
  puts $report [format "round %d: free registers %d, arrival %.3f to %.3f ns, target %.3f ns" \
    $round [llength $free] [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] $target]
  puts $report [format "%-40s %8s %8s %8s %3s %3s  %s" gate branch now aim inv delay net]

  set reach [expr {round($cts_gate_reach_um * $dbu)}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $cts_gate_pattern [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach inst $gates {
    set clock_pin [$inst findITerm CLK]
    if {[dict exists $gate_feed $inst]} {
      lassign [dict get $gate_feed $inst] current stages_now delays_now feeders
    } else {
      set current [$clock_pin getNet]
      if {[lsearch -exact $trunk_nets $current] < 0} continue
      set stages_now 0
      set delays_now 0
      set feeders {}
    }
    set leaves {}
    foreach iterm [leaf_pins [[$inst findITerm GCLK] getNet]] {
      lappend leaves [pin_arrival [sta_pin $iterm]]
    }
    if {[llength $leaves] == 0} continue
    set now [expr {([tcl::mathfunc::min {*}$leaves] + [tcl::mathfunc::max {*}$leaves]) / 2}]
    set branch [expr {$now - [pin_arrival [sta_pin $clock_pin]]}]
    dict set gate_history $inst [list $current $stages_now $delays_now] $now
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]

    set best {}
    set options {}
    foreach entry $trunk {
      lassign $entry net net_arrival depth
      lassign [net_span $net $inst] low high
      if {$x < $low - $reach || $x > $high + $reach} continue
      set tap_x [expr {min(max($x, $low), $high)}]
      set spur [expr {(abs($x - $tap_x) + abs([$box yMin] - $::trunk_y)) / double($dbu) / 1000.0}]
      foreach inverters [expr {$depth % 2 ? {1 3} : {2}}] {
        for {set delays 0} {$delays <= $cts_feed_delays} {incr delays} {
          if {$net eq $current && $inverters == $stages_now && $delays == $delays_now} {
            set aim $now
          } else {
            set aim [expr {$net_arrival + $cts_feed_first_ns + $spur * $cts_feed_spur_ns_per_mm \
              + ($inverters - 1) * $cts_feed_stage_ns + $delays * $cts_feed_delay_ns + $branch}]
          }
          set miss [expr {abs($aim - $target)}]
          lappend options [format "%s+%d+%d:%.2f" [$net getName] $inverters $delays $aim]
          if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $net $inverters $delays $aim]
          }
        }
      }
    }
    if {$best eq ""} {
      error "trunk: no trunk net within $cts_gate_reach_um um of [$inst getName]"
    }
    if {$last} {
      set best {}
      dict for {feed measured} [dict get $gate_history $inst] {
        set miss [expr {abs($measured - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss {*}$feed $measured]
        }
      }
    }
    lassign $best miss net stages delays aim
    puts $report [format "%-40s %8.3f %8.3f %8.3f %3d %3d  %s" [$inst getName] $branch $now $aim \
      $stages $delays [$net getName]]
    puts $report "    options [join $options]"
    if {$net eq $current && $stages == $stages_now && $delays == $delays_now} continue

    feed_gate $inst $net $stages $delays
  }
  close $report
}


# Feeder cells of every gate, for the stage to keep
proc gate_feeders {} {
  set cells {}
  dict for {gate feed} $::gate_feed {
    set cells [concat $cells [lindex $feed 3]]
  }
  return $cells
}

# Rebuilds a gate's feed: from the trunk net, an inverter on the trunk
# where it passes nearest, so that the trunk carries one small input and
# not the wire to the gate, then the delay cells and the other inverters
# beside the gate.
proc feed_gate {inst net stages delays} {
  global block gate_feed core_tap_nets trunk_y
  global cts_feeder_inverter cts_feeder_first_inverter cts_feed_delay_cell
  set clock_pin [$inst findITerm CLK]
  set current [$clock_pin getNet]
  set feeders {}
  if {[dict exists $gate_feed $inst]} {
    lassign [dict get $gate_feed $inst] current - - feeders
  }

  # The old feed comes out first. The inner trunk nets are dont_touch,
  # which bars their pins from moving.
  $current setDoNotTouch 0
  $net setDoNotTouch 0
  $clock_pin disconnect
  foreach feeder $feeders {
    foreach pin [$feeder getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    odb::dbInst_destroy $feeder
    odb::dbNet_destroy $output
  }

  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [net_span $net $inst] low high
  set tap_x [expr {min(max($x, $low), $high)}]
  set chain {}
  if {$stages > 0} {
    lappend chain $cts_feeder_first_inverter
  }
  for {set delay 0} {$delay < $delays} {incr delay} {
    lappend chain $cts_feed_delay_cell
  }
  for {set stage 1} {$stage < $stages} {incr stage} {
    lappend chain $cts_feeder_inverter
  }
  set source $net
  set feeders {}
  foreach master $chain {
    set name clock_gate_feed_[incr ::feeder_count]
    set feeder [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {[llength $feeders] == 0} {
      $feeder setLocation $tap_x $trunk_y
    } else {
      $feeder setLocation [$box xMin] [$box yMin]
    }
    $feeder setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach pin [$feeder getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $source
      } elseif {[$pin isOutputSignal]} {
        $pin connect $output
      }
    }
    set source $output
    lappend feeders $feeder
  }
  $clock_pin connect $source
  foreach held [list $current $net] {
    if {[lsearch -exact $core_tap_nets $held] < 0} {
      $held setDoNotTouch 1
    }
  }
  dict set gate_feed $inst [list $net $stages $delays $feeders]
}
