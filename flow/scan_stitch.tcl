# ============================================================================
# scan_stitch.tcl : eight chains by clock domain and location
# ============================================================================

source flow/common.tcl
load_stage 3_spares

set db    [ord::get_db]
set block [ord::get_db_block]
array set twin $scan_twins
set scan_masters {}
foreach {flop scan_flop} $scan_twins {
  lappend scan_masters $scan_flop
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName].$pin.scan"]
    $iterm connect $net
  }
  return $net
}

# The cell output or input port that drives a net
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst]]
    }
  }
  return [list none {}]
}

# Single-input cells pass a clock or a value on unchanged for this purpose.
proc through {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# ============================================================================
# Clock domain of each flop
# ============================================================================
array set root_of {}
proc clock_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  lassign [driver $net] kind source
  set root unknown
  if {$kind eq "port"} {
    set root $source
  } elseif {$kind eq "cell"} {
    set master [[$source getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set root [clock_root [[$source findITerm CLK] getNet]]
    } elseif {[llength [through $source]] == 1} {
      set root [clock_root [[lindex [through $source] 0] getNet]]
    }
  }
  set ::root_of($net) $root
  return $root
}

set flops {}
array set domain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $scan_masters $master] < 0} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    error "scan: $master of [$inst getName] has no CLK pin"
  }
  set domain($inst) [clock_root [$clock getNet]]
  lappend flops $inst
}

# A first synchronizer stage, or any flop fed from a port or from another
# domain, must not end a chain: its output would reach scan_out unsynchronized.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    lassign [driver $net] kind source
    if {$kind eq "port"} {
      return 1
    }
    if {$kind ne "cell"} {
      return 0
    }
    if {[info exists ::domain($source)]} {
      return [expr {$::domain($source) ne $::domain($inst)}]
    }
    set inputs [through $source]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# ============================================================================
# Chains by location
# ============================================================================
# Each chain runs east along the lower half of its slice and back west along
# the upper half, so that its head and tail both sit near the west pins.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts} {
  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[centre $inst]]
  }
  set points [lsort -integer -index 2 $points]
  set half [expr {[llength $points] / 2}]
  set outward [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set inward  [lsort -integer -decreasing -index 1 [lrange $points $half end]]
  set order {}
  foreach point [concat $outward $inward] {
    lappend order [lindex $point 0]
  }
  return $order
}

set chains {}
foreach {clock count} $scan_chains {
  set members {}
  foreach inst $flops {
    if {$domain($inst) eq $clock} {
      lappend members [list $inst {*}[centre $inst]]
    }
  }
  if {[llength $members] < $count} {
    error "scan: $clock has [llength $members] flops for $count chains"
  }
  set members [lsort -integer -index 2 $members]
  set total [llength $members]
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last  [expr {($slice + 1) * $total / $count - 1}]
    set insts {}
    foreach member [lrange $members $first $last] {
      lappend insts [lindex $member 0]
    }
    set order [serpentine $insts]
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && [first_stage [lindex $order $tail]]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "scan: every flop of a $clock chain is a first stage"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
    lappend chains [list $clock $order]
  }
}

set others {}
foreach inst $flops {
  if {[lsearch -exact [dict keys $scan_chains] $domain($inst)] < 0} {
    lappend others "[$inst getName] ($domain($inst))"
  }
}
if {[llength $others] > 0} {
  error "scan: [llength $others] flops of no chain's clock, such as [lindex $others 0]"
}

# ============================================================================
# Stitching
# ============================================================================
set test_net [port_net $scan_test_port]
set gate_master [$db findMaster $scan_out_gate]

set index 0
foreach chain $chains {
  lassign $chain clock order
  set source [port_net "$scan_in_port\[$index\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $source
    set source [pin_net $inst Q]
  }

  # The RTL ties scan_out low; that driver gives way to the chain's gate.
  set out_port [$block findBTerm "$scan_out_port\[$index\]"]
  set out_net  [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "$scan_out_port\[$index\]"]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan: $scan_out_port\[$index\] also feeds [[$iterm getInst] getName]"
    }
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $test_net
  [$gate findITerm X] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr index
}

global_connect
check_supplies

# ============================================================================
# Report
# ============================================================================
set report [open $scan_report w]
puts $report "# generated by flow/scan_stitch.tcl"
puts $report "# chain  clock     flops  head -> tail"
set index 0
foreach chain $chains {
  lassign $chain clock order
  puts $report [format "chain %-3d %-9s %6d  %s -> %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
set index 0
foreach chain $chains {
  lassign $chain clock order
  puts $report ""
  puts $report "# chain $index order: position, flop, x and y in um"
  set position 0
  foreach inst $order {
    lassign [centre $inst] x y
    puts $report [format "%d %6d %s %.2f %.2f" $index $position [$inst getName] \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    incr position
  }
  incr index
}
close $report
puts "scan: [llength $flops] flops in [llength $chains] chains, order in $scan_report"

# ============================================================================
# Constraints on the stitched netlist
# ============================================================================
read_timing_views
read_constraints
check_constraints $report_dir/scan_check_setup.rpt
flow_hook scan_done
save_stage 4_scan
