# ============================================================================
# antenna.tcl : diodes at the pins that sign-off's antenna check flags
# ============================================================================
# The router's own antenna check passes a wire that reaches an SRAM pin on
# met4 from a met3 jog, which sign-off's check fails. The routed layout is
# checked as sign-off reads it, and each flagged pin gets a diode beside it
# with its net routed again. Sourced by the antenna stage and the ECO.

# Pins in violation, as {net instance pin} from the check's report
proc antenna_faults {stem round} {
  set def $stem.def
  set report ${stem}_round_$round.rpt
  write_def $def
  file delete $report
  set status [catch {exec env ANTENNA_DEF=$def ANTENNA_REPORT=$report \
    $::env(OPENROAD) -no_splash -exit scripts/antenna_check.tcl} output]
  puts $output
  if {$status || ![regexp {antenna_check: (\d+) nets in violation} $output -> count]} {
    error "antenna: the antenna check did not run"
  }
  set faults {}
  if {$count == 0} {
    return $faults
  }
  set file [open $report]
  set net ""
  set pin ""
  foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne ""} {
      set fault [list $net {*}[split [string map {\\ ""} $pin] /]]
      if {$fault ni $faults} {
        lappend faults $fault
      }
    }
  }
  close $file
  if {[llength $faults] == 0} {
    error "antenna: $count nets in violation, but no pin read from $report"
  }
  return $faults
}

# Checks and mends in rounds. The stem names the check's DEF and reports,
# and the prefix the new diodes.
set antenna_diode_count 0
proc fix_antennas {stem {prefix antenna_pin_diode}} {
  global antenna_fix_rounds antenna_diode route_detail_threads route_signal_layers thread_count
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set faults {}
  for {set round 1} {$round <= $antenna_fix_rounds} {incr round} {
    set faults [antenna_faults $stem $round]
    puts "antenna: round $round, [llength $faults] pins in violation"
    if {[llength $faults] == 0} break

    # A diode at each flagged pin; the placed cells stay where they are
    global_route -start_incremental
    set moved {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend moved $inst
      }
    }
    set nets {}
    foreach fault $faults {
      lassign $fault net_name inst_name pin_name
      set net  [$block findNet $net_name]
      set inst [$block findInst $inst_name]
      if {$net eq "NULL" || $inst eq "NULL"} {
        error "antenna: $net_name or $inst_name not found"
      }
      set box [[$inst findITerm $pin_name] getBBox]
      set diode [odb::dbInst_create $block $diode_master ${prefix}_[incr ::antenna_diode_count]]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend nets $net
      puts "antenna: diode [$diode getName] on $net_name for $inst_name/$pin_name"
    }
    global_connect
    detailed_placement
    foreach inst $moved {
      $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set_thread_count $route_detail_threads
    lassign [split $route_signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set_thread_count $thread_count
  }
  if {[llength $faults] > 0} {
    error "antenna: [llength $faults] pins still in violation after $antenna_fix_rounds rounds"
  }
  return $::antenna_diode_count
}
