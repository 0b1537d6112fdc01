# ============================================================================
# clock_report.tcl : clock insertion delay and skew at one corner
# ============================================================================

# The 90 MHz grade names its own settings file, which sources this one.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "clock_report: $name is not set"
  }
  return $default
}

# Latest rising arrival at each pin, earliest first
proc arrivals {pins clock} {
  set list {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
      error "clock_report: [get_full_name $pin] has no $clock arrival"
    }
    lappend list [list $time $pin]
  }
  return [lsort -real -index 0 $list]
}

proc mean {times} {
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

proc spread_line {label times} {
  if {[llength $times] == 0} {
    return [format "  %-30s %6d" $label 0]
  }
  return [format "  %-30s %6d %8.3f %8.3f %8.3f" $label [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

# Centre of an instance in um
proc centre {inst} {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The cell that drives a sink's clock net, empty for the clock port
proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return {}
  }
  return [get_cells -of_objects $driver]
}

proc sink_line {time pin} {
  set driver [clock_driver $pin]
  if {$driver eq ""} {
    set driver_name "the clock port"
  } else {
    set driver_name "[get_full_name $driver] ([get_property $driver ref_name])"
  }
  return [format "  %8.3f  %-46s %8.1f %7.1f  %s" $time [get_full_name $pin] \
    {*}[centre [$pin instance]] $driver_name]
}

proc check_clock {} {
  global tech_lef cell_lef view_dir bank_master metric_master platform_dir
  global slow_lib typical_lib fast_lib view_slow_suffix view_typical_suffix view_fast_suffix
  global check_async_ports flow_free_ports scan_in_port scan_out_port

  set corner        [setting CLOCK_CORNER slow]
  set def           [setting CLOCK_DEF ""]
  set spef          [setting CLOCK_SPEF none]
  set sdc           [setting CLOCK_SDC constraints/func.sdc]
  set clock         [setting CLOCK_NAME core_clk]
  set other_clocks  [setting CLOCK_OTHERS axi_aclk]
  set max_insertion [setting CLOCK_MAX_INSERTION_NS 3.5]
  set max_skew      [setting CLOCK_MAX_SKEW_NS 0.6]
  set report        [setting CLOCK_REPORT build/flow/reports/clock_report_$corner.rpt]
  set bin_ns        0.05

  # ==========================================================================
  # Views of the corner
  # ==========================================================================
  # One corner alone is loaded, because a session with several corners
  # reports arrivals that mix them.
  set corners [dict create \
    slow    [list $slow_lib    $view_slow_suffix    ss_100C_1v60] \
    typical [list $typical_lib $view_typical_suffix tt_025C_1v80] \
    fast    [list $fast_lib    $view_fast_suffix    ff_n40C_1v95]]
  if {![dict exists $corners $corner]} {
    error "clock_report: corner $corner is not one of [dict keys $corners]"
  }
  lassign [dict get $corners $corner] cell_lib view_suffix condition

  read_lef $tech_lef
  read_lef $cell_lef
  read_liberty $cell_lib
  foreach master [list $bank_master $metric_master] {
    set view $view_dir/$master$view_suffix.lib
    if {![file exists $view]} {
      error "clock_report: $view not found"
    }
    read_lef $view_dir/$master.lef
    read_liberty $view
  }
  foreach file [list $def $sdc] {
    if {![file exists $file]} {
      error "clock_report: $file not found"
    }
  }
  read_def $def

  # ==========================================================================
  # Constraints and wires
  # ==========================================================================
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$spef eq "none"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from the placement"
  } else {
    if {![file exists $spef]} {
      error "clock_report: $spef not found"
    }
    read_spef $spef
    set wires "extracted ($spef)"
  }

  # ==========================================================================
  # Sinks
  # ==========================================================================
  set sinks [all_registers -clock $clock -clock_pins]
  set sink_names [lmap sink $sinks {get_full_name $sink}]
  set macro_cells [get_cells -filter "ref_name == $bank_master || ref_name == $metric_master"]
  if {[llength $macro_cells] != 9} {
    error "clock_report: [llength $macro_cells] macros found, not 9"
  }
  set macro_pins {}
  foreach cell $macro_cells {
    foreach name {clk0 clk1} {
      set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
      if {[llength $pin] != 1} {
        error "clock_report: [get_full_name $cell] has no pin $name"
      }
      lappend macro_pins $pin
      if {[get_full_name $pin] ni $sink_names} {
        lappend sinks $pin
      }
    }
  }

  # Port registers: those that a data port reaches without a register
  # between. Clocks, resets, test and scan ports are left out.
  set skipped [concat $check_async_ports $flow_free_ports]
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ni $skipped && ![string match "$scan_in_port*" $name]} {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![string match "$scan_out_port*" [get_full_name $port]]} {
      lappend data_outputs $port
    }
  }
  set port_cells [concat \
    [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to $data_outputs -startpoints_only -only_cells]]
  set port_cell_names [dict create]
  foreach cell $port_cells {
    dict set port_cell_names [get_full_name $cell] 1
  }

  # ==========================================================================
  # Arrivals
  # ==========================================================================
  # Arrivals under the SDC's derates are kept for reference. The limits
  # hold the tree itself, so they are judged without OCV.
  set derated [arrivals $sinks $clock]
  set sram_cells [get_lib_cells [list */$bank_master */$metric_master]]
  foreach kind {cell_delay net_delay} {
    set_timing_derate -early -$kind 1.0
    set_timing_derate -late  -$kind 1.0
  }
  set_timing_derate -early -cell_delay 1.0 $sram_cells
  set_timing_derate -late  -cell_delay 1.0 $sram_cells

  set nominal [arrivals $sinks $clock]
  set times [lmap pair $nominal {lindex $pair 0}]
  set early      [lindex $nominal 0]
  set late       [lindex $nominal end]
  set insertion  [lindex $late 0]
  set skew       [expr {[lindex $late 0] - [lindex $early 0]}]
  set derated_insertion [lindex $derated end 0]
  set derated_skew      [expr {[lindex $derated end 0] - [lindex $derated 0 0]}]

  set macro_times {}
  set port_times {}
  set units [dict create]
  set drivers [dict create]
  set driver_cells [dict create]
  foreach pair $nominal {
    lassign $pair time pin
    set name [get_full_name $pin]
    if {$pin in $macro_pins} {
      lappend macro_times $time
    }
    if {[dict exists $port_cell_names [get_full_name [$pin instance]]]} {
      lappend port_times $time
    }
    set driver [clock_driver $pin]
    if {$driver ne ""} {
      dict lappend drivers [get_full_name $driver] $time
      dict set driver_cells [get_full_name $driver] $driver
    }
    regsub {\..*$} $name {} unit
    regsub {/.*$} $unit {} unit
    regsub {^spare_.*$} $unit {spare cells} unit
    dict lappend units $unit $time
  }

  set others {}
  foreach other $other_clocks {
    set other_times {}
    set other_port_times {}
    foreach pair [arrivals [all_registers -clock $other -clock_pins] $other] {
      lassign $pair time pin
      lappend other_times $time
      if {[dict exists $port_cell_names [get_full_name [$pin instance]]]} {
        lappend other_port_times $time
      }
    }
    if {[llength $other_times] == 0} {
      error "clock_report: $other has no sinks"
    }
    lappend others $other $other_times $other_port_times
  }

  # ==========================================================================
  # Limits
  # ==========================================================================
  set faults {}
  if {$insertion > $max_insertion} {
    lappend faults [format "insertion delay %.3f ns over %.3f ns at %s" $insertion $max_insertion $corner]
  }
  if {$skew > $max_skew} {
    lappend faults [format "skew %.3f ns over %.3f ns at %s" $skew $max_skew $corner]
  }
  set verdict PASS
  if {[llength $faults] > 0} {
    set verdict FAIL
  }

  # ==========================================================================
  # Report
  # ==========================================================================
  set lines {}
  lappend lines "# generated by scripts/clock_report.tcl"
  lappend lines [format "%-28s %s" layout $def]
  lappend lines [format "%-28s %s" wires $wires]
  lappend lines [format "%-28s %s (%s)" corner $corner $condition]
  lappend lines [format "%-28s %s, late rising arrival from the clock pin" clock $clock]
  lappend lines [format "%-28s %d (%d macro clock pins, %d port registers)" sinks \
    [llength $sinks] [llength $macro_times] [llength $port_times]]
  if {$corner eq "typical"} {
    lappend lines [format "%-28s %s" "SRAM views" "the kit's typical ones"]
  } else {
    lappend lines [format "%-28s %s" "SRAM views" "typical ones scaled to the corner, so macro figures are estimates"]
  }
  lappend lines [format "%-28s %8.3f ns  (limit %.3f)" "insertion delay" $insertion $max_insertion]
  lappend lines [format "%-28s %8.3f ns  (limit %.3f)" "skew" $skew $max_skew]
  lappend lines [format "%-28s %8.3f ns" "earliest sink" [lindex $early 0]]
  lappend lines [format "%-28s %8.3f ns" "insertion with OCV derates" $derated_insertion]
  lappend lines [format "%-28s %8.3f ns" "skew with OCV derates" $derated_skew]

  set count [llength $times]
  set percentiles {}
  foreach share {1 10 50 90 99} {
    set index [expr {int(round($share / 100.0 * ($count - 1)))}]
    lappend percentiles [format "%d%% %.3f" $share [lindex $times $index]]
  }
  lappend lines [format "%-28s %s" percentiles [join $percentiles ", "]]

  lappend lines ""
  lappend lines [format "%-32s %6s %8s %8s %8s" "arrival by group" sinks earliest mean latest]
  lappend lines [spread_line "$clock, every sink" $times]
  lappend lines [spread_line "$clock, macro clock pins" $macro_times]
  lappend lines [spread_line "$clock, port registers" $port_times]
  foreach {other other_times other_port_times} $others {
    lappend lines [spread_line "$other, every sink" $other_times]
    lappend lines [spread_line "$other, port registers" $other_port_times]
  }
  foreach {other other_times other_port_times} $others {
    lappend lines [format "%-28s %+8.3f ns (no limit)" "mean $other against $clock" \
      [expr {[mean $other_times] - [mean $times]}]]
  }

  lappend lines ""
  lappend lines [format "%-32s %6s %8s %8s %8s" "arrival by unit" sinks earliest mean latest]
  foreach unit [lsort [dict keys $units]] {
    lappend lines [spread_line $unit [dict get $units $unit]]
  }

  lappend lines ""
  lappend lines [format "arrivals of %s in %.0f ps bins" $clock [expr {$bin_ns * 1000}]]
  set first_bin [expr {int(floor([lindex $times 0] / $bin_ns))}]
  set last_bin  [expr {int(floor([lindex $times end] / $bin_ns))}]
  set bins [dict create]
  for {set bin $first_bin} {$bin <= $last_bin} {incr bin} {
    dict set bins $bin 0
  }
  foreach time $times {
    dict incr bins [expr {int(floor($time / $bin_ns))}]
  }
  dict for {bin members} $bins {
    lappend lines [format "  %6.3f to %6.3f  %6d  %s" [expr {$bin * $bin_ns}] [expr {($bin + 1) * $bin_ns}] \
      $members [string repeat "#" [expr {int(ceil(40.0 * $members / $count))}]]]
  }

  set ranked {}
  dict for {name driver_times} $drivers {
    lappend ranked [list [mean $driver_times] $name]
  }
  set ranked [lsort -real -index 0 $ranked]
  if {[llength $ranked] > 8} {
    set ranked [concat [lrange $ranked 0 3] [lrange $ranked end-3 end]]
  }
  lappend lines ""
  lappend lines [format "clock drivers at both ends of the spread, of %d" [dict size $drivers]]
  lappend lines [format "  %-30s %-28s %8s %7s %6s %8s %8s %8s" driver cell x_um y_um sinks earliest mean latest]
  foreach pair $ranked {
    set name [lindex $pair 1]
    set driver [dict get $driver_cells $name]
    set driver_times [dict get $drivers $name]
    lappend lines [format "  %-30s %-28s %8.1f %7.1f %6d %8.3f %8.3f %8.3f" $name [get_property $driver ref_name] \
      {*}[centre $driver] [llength $driver_times] [tcl::mathfunc::min {*}$driver_times] [mean $driver_times] \
      [tcl::mathfunc::max {*}$driver_times]]
  }

  set header [format "  %8s  %-46s %8s %7s  %s" arrival sink x_um y_um "clock driver"]
  lappend lines ""
  lappend lines "earliest sinks"
  lappend lines $header
  foreach pair [lrange $nominal 0 5] {
    lappend lines [sink_line {*}$pair]
  }
  lappend lines "latest sinks"
  lappend lines $header
  foreach pair [lrange $nominal end-5 end] {
    lappend lines [sink_line {*}$pair]
  }

  lappend lines ""
  foreach fault $faults {
    lappend lines "fault: $fault"
  }
  lappend lines "clock_report: $verdict at $corner"

  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  return $verdict
}

if {[catch {check_clock} verdict]} {
  puts "clock_report: ERROR $verdict"
  exit 2
}
if {$verdict ne "PASS"} {
  exit 1
}
exit 0
