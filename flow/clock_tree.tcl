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
set south_east   {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq $floor_south_orient} {
    lappend south_top [$box yMax]
    lappend south_east [$box xMax]
  } else {
    lappend north_bottom [$box yMin]
  }
}
set south_east_x [expr {[tcl::mathfunc::max {*}$south_east] / double($dbu)}]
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
proc trunk_stage {name x input {master ""} {y ""}} {
  global block trunk_master trunk_y trunk_cells trunk_depth
  if {$master eq ""} {
    set master $trunk_master
  }
  if {$y eq ""} {
    set y $trunk_y
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] $y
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

# South-east corner
# track_loop fills the corner below the band, up to 0.45 mm from the
# trunk. Its registers get a tap of their own in the corner's middle, so
# that no leaf tree spans both the corner and the band's east end. The
# branch leaves the trunk at the last split, ahead of the east tap's load,
# and three stages spread over its way turn the clock upright again.
set corner_llx [expr {round(($south_east_x + $floor_halo_um) * $dbu)}]
set corner_ury [expr {$band_bottom - $halo}]
set corner_x   [expr {($corner_llx + $core_urx) / 2}]
set corner_y   [expr {([$core yMin] + $corner_ury) / 2}]
lassign [lindex $level_nets end] east_x east_net
set east_driver [lindex [lmap iterm [$east_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
set corner_net [[$east_driver findITerm A] getNet]
set split_x [expr {([[$east_driver getBBox] xMin] + [[$east_driver getBBox] xMax]) / 2}]
for {set stage 0} {$stage < 3} {incr stage} {
  set corner_net [trunk_stage clock_trunk_corner_[expr {$stage + 1}] \
    [expr {$split_x + ($corner_x - $split_x) * $stage / 3}] $corner_net "" \
    [expr {$trunk_y + ($corner_y - $trunk_y) * $stage / 3}]]
}
if {[dict get $trunk_depth $corner_net] % 2} {
  error "trunk: corner tap [$corner_net getName] is inverted"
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

# The corner tap counts as a tap here: a gate hung on it would join the
# corner's leaf tree, escape the balancing and delay the latest tap.
set east_gates {}
set tap_nets [lmap pair $level_nets {lindex $pair 1}]
lappend tap_nets $corner_net
set inner {}
foreach inst $trunk_cells {
  set net [[$inst findITerm Y] getNet]
  if {[dict get $trunk_depth $net] % 2 || [lsearch -exact $tap_nets $net] >= 0} continue
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend inner [list [expr {([$box xMin] + [$box xMax]) / 2}] $net]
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
  } elseif {[$box xMin] >= $corner_llx && [$box yMax] <= $corner_ury} {
    $iterm connect $corner_net
  } else {
    $iterm connect [nearest $level_nets $x]
  }
  incr moved
}

set core_tap_nets [list $corner_net]
foreach pair $level_nets {
  lappend core_tap_nets [lindex $pair 1]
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

  set report [open $cts_report a]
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
    if {[lsearch -exact $::east_gates $inst] >= 0} {
      lappend chain $::cts_east_feeder_inverter
    } else {
      lappend chain $cts_feeder_first_inverter
    }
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

# ============================================================================
# Root delays of the other clocks
# ============================================================================
# axi_aclk is timed synchronously with core_clk, but its tree is short, so
# its registers would clock about 1.7 ns before core_clk's and every
# crossing would need hold buffers. A chain of delay cells at its pin
# brings its mean arrival to core_clk's. The chain is rebuilt with the
# delay per cell that the last round measured.
proc mean_arrival {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "trunk: no register of $clock has an arrival"
  }
  return [average $times]
}

# A chain of delay cells between a net's driver and its loads, rebuilt
# from scratch each time
set delay_chains [dict create]
# masters lists the cells from the net's side to the loads' side.
proc build_chain {name net masters x y} {
  global block delay_chains
  if {[dict exists $delay_chains $name]} {
    set cells [dict get $delay_chains $name]
    set last [lindex $cells end]
    set output [$last findITerm X]
    if {$output eq "NULL"} {
      set output [$last findITerm Y]
    }
    set output [$output getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    foreach cell $cells {
      set chain_output [$cell findITerm X]
      if {$chain_output eq "NULL"} {
        set chain_output [$cell findITerm Y]
      }
      set chain_net [$chain_output getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $chain_net
    }
    dict unset delay_chains $name
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $::trunk_cells [$iterm getInst]] < 0} {
      lappend loads $iterm
    }
  }
  set source $net
  set cells {}
  set index 0
  foreach master $masters {
    incr index
    set cell [odb::dbInst_create $block $master ${name}_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $source
    set source [odb::dbNet_create $block ${name}_delay_${index}_net]
    $source setSigType CLOCK
    set output [$cell findITerm X]
    if {$output eq "NULL"} {
      set output [$cell findITerm Y]
    }
    $output connect $source
    lappend cells $cell
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  if {[llength $cells] > 0} {
    dict set delay_chains $name $cells
  }
}

proc build_root_chain {clock count} {
  global block cts_root_delay_cell
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set x [expr {max([$box xMin], [[$block getCoreArea] xMin])}]
  build_chain ${clock}_root [$port getNet] [lrepeat $count [[ord::get_db] findMaster $cts_root_delay_cell]] \
    $x [$box yMin]
}

proc balance_root {clock target rounds} {
  global cts_root_delay_ns cts_report
  set report [open $cts_report a]
  set count 0
  set step $cts_root_delay_ns
  set bare {}
  for {set round 0} {$round < $rounds} {incr round} {
    set mean [mean_arrival $clock]
    if {$bare eq ""} {
      set bare $mean
    } elseif {$count > 0} {
      set step [expr {($mean - $bare) / $count}]
    }
    set next [expr {max(0, $count + int(round(($target - $mean) / $step)))}]
    puts $report [format "root %s round %d: %d delay cells, mean arrival %.3f ns, target %.3f ns, %.3f ns a cell" \
      $clock $round $count $mean $target $step]
    if {$next == $count} break
    set count $next
    build_root_chain $clock $count
    estimate_parasitics -placement
  }
  close $report
}

# Chain cells, for the stage to keep
proc chain_cells {} {
  set cells {}
  dict for {name chain} $::delay_chains {
    set cells [concat $cells $chain]
  }
  return $cells
}

# ============================================================================
# Tap balancing
# ============================================================================
# The leaf trees below the taps differ by the count and spread of their
# registers, by up to 0.9 ns. Each tap whose registers clock early gets a
# chain ahead of its tree: delay cells, each driving only the next, and a
# strong inverter pair that drives the tree's root net as the trunk did. A
# chain of n - 1 delay cells then adds about D + (n - 1) d, with D the
# pair's delay and d a delay cell's, and each round measures both again: D
# from taps with the pair alone, d from taps with more. The target is the latest tap's bare
# mean arrival and stays put, so that an overshoot is taken back.
proc tap_mean {net} {
  set times {}
  foreach iterm [leaf_pins $net] {
    if {[string match $::cts_gate_pattern [[[$iterm getInst] getMaster] getName]]} continue
    lappend times [pin_arrival [sta_pin $iterm]]
  }
  return [average $times]
}

proc tap_chain_masters {count} {
  global cts_tap_delay_cell cts_tap_driver_cells
  if {$count == 0} {
    return {}
  }
  set db [ord::get_db]
  return [concat [lrepeat [expr {$count - 1}] [$db findMaster $cts_tap_delay_cell]] \
    [lmap master $cts_tap_driver_cells {$db findMaster $master}]]
}

proc tap_count {need driver_ns delay_ns max_count} {
  set best 0
  set miss [expr {abs($need)}]
  for {set count 1} {$count <= $max_count} {incr count} {
    set added [expr {$driver_ns + ($count - 1) * $delay_ns}]
    if {abs($need - $added) < $miss} {
      set miss [expr {abs($need - $added)}]
      set best $count
    }
  }
  return $best
}

proc balance_taps {rounds} {
  global core_tap_nets cts_tap_driver_ns cts_tap_delay_ns cts_tap_max_cells cts_report
  set report [open $cts_report w]
  puts $report "# generated by flow/clock_tree.tcl (tap, gate and root balancing)"
  set count [dict create]
  set bare  [dict create]
  set driver_ns $cts_tap_driver_ns
  set delay_ns  $cts_tap_delay_ns
  foreach net $core_tap_nets {
    dict set count $net 0
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set means [dict create]
    foreach net $core_tap_nets {
      dict set means $net [tap_mean $net]
    }
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
      dict for {net mean} $means {
        dict set bare $net $mean
      }
    } else {
      # Measured cell delays, averaged over the taps that show them
      set drivers {}
      set delays {}
      foreach net $core_tap_nets {
        set now [dict get $count $net]
        set added [expr {[dict get $means $net] - [dict get $bare $net]}]
        if {$now == 1} {
          lappend drivers $added
        }
      }
      if {[llength $drivers] > 0} {
        set driver_ns [average $drivers]
      }
      foreach net $core_tap_nets {
        set now [dict get $count $net]
        set added [expr {[dict get $means $net] - [dict get $bare $net]}]
        if {$now > 1} {
          lappend delays [expr {($added - $driver_ns) / ($now - 1)}]
        }
      }
      if {[llength $delays] > 0} {
        set delay_ns [expr {max(0.05, [average $delays])}]
      }
    }
    set changed 0
    foreach net $core_tap_nets {
      set mean [dict get $means $net]
      set now [dict get $count $net]
      set need [expr {$target - [dict get $bare $net]}]
      set next [tap_count $need $driver_ns $delay_ns $cts_tap_max_cells]
      puts $report [format "tap %s round %d: %d cells, mean arrival %.3f ns, target %.3f ns, buffer %.3f ns, delay cell %.3f ns" \
        [$net getName] $round $now $mean $target $driver_ns $delay_ns]
      if {$next == $now} continue
      set changed 1
      dict set count $net $next
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      set box [$driver getBBox]
      build_chain [$net getName] $net [tap_chain_masters $next] [$box xMax] [$box yMin]
    }
    if {!$changed} break
    estimate_parasitics -placement
  }
  close $report
}

# ============================================================================
# East gates
# ============================================================================
# A gate east of cts_east_gate_x_um lies past the straight trunk, and the
# nearest trunk nets there are the corner branch's. Hung on those while the
# taps are balanced, its spur would delay the corner tap, which sets every
# tap's target. It takes its first feed through an inverter from the
# easternmost net of the straight trunk instead, and every feed starts with
# a larger inverter, which drives the long spur.
if {$cts_east_gate_x_um ne ""} {
  set feed_net ""
  set feed_x -1
  foreach inst $trunk_cells {
    set net [[$inst findITerm Y] getNet]
    if {[dict get $trunk_depth $net] % 2 == 0} continue
    lassign [$inst getLocation] cell_x cell_y
    if {abs($cell_y - $trunk_y) > [[$inst getMaster] getHeight]} continue
    if {$cell_x > $feed_x} {
      set feed_x $cell_x
      set feed_net $net
    }
  }
  foreach inst [$block getInsts] {
    if {![string match $cts_gate_pattern [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 >= round($cts_east_gate_x_um * $dbu)} {
      if {$feed_net eq ""} {
        error "trunk: no inverting trunk net on the band for [$inst getName]"
      }
      lappend east_gates $inst
      feed_gate $inst $feed_net 1 0
    }
  }
  puts "trunk: [llength $east_gates] east gates fed from [$feed_net getName]"
}
